source flow/top/setup.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef $::env(TILE_VIEWS)/qdc_tile.lef
read_verilog $build/base/synth.v
link_design qdc_top
source flow/top/constraints.tcl

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {int(round($microns * $::units))}]
}

proc microns {dbu} {
  return [expr {double($dbu) / $::units}]
}

# Outline: eight column pitches wide and one pitch tall, with port strips along the long edges.
set pitch 180.0
set columns 8
set strip 5.0
set margin 1.08
set die_width [expr {$columns * $pitch}]
set die_height $pitch
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set core [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]

proc row_edge {y} {
  set first [microns [[$::block getCoreArea] yMin]]
  return [expr {$first + round(($y - $first) / $::row_height) * $::row_height}]
}

source flow/top/macros.tcl

# The tap pass cuts the rows again, with the same halo, which keeps the rows under the SRAMs.
cut_rows -halo_width_x 0.5 -halo_width_y 0.5

# Placement regions. The lower band runs under the tiles from the south strip, and every column
# has its own SRAM's 10 um channel, full height, beside it.
set south_top [row_edge $strip]
set north_bottom [row_edge [expr {$die_height - $strip}]]
set band_top [expr {$tile_y - 0.5}]
set tile_top [expr {$tile_y + $tile_height + 0.5}]
set core_top [microns [$core yMax]]
set core_right [microns [$core xMax]]
set places {}
set dma_top [row_edge [expr {$south_top + 15.0}]]
for {set column 0} {$column < $columns} {incr column} {
  set channel_left [expr {$tile_right($column) + 0.5}]
  set channel_right [expr {$ram_left($column) - 0.5}]
  set lower [list [list [expr {$channel_right - 60.0}] $south_top $channel_right $band_top]]
  if {$column == $columns - 1} {
    # the corner nearest the east ports belongs to the readout's output stage
    set lower [list [list [expr {$channel_right - 60.0}] $south_top [expr {$channel_right - 30.0}] $band_top] \
      [list [expr {$channel_right - 30.0}] [expr {$dma_top + 0.5}] $channel_right $band_top]]
  }
  dict set places column$column [concat $lower [list \
    [list $channel_left $band_top $channel_right $north_bottom] \
    [list [expr {$channel_right - 30.0}] $tile_top $channel_right $north_bottom]]]
}

# The shared units: sequencer, termination detector and BIST under tile 4 east of SRAM 3, register
# port and crossings at the west end, readout at the east end under tile 7.
set centre_left [expr {$ram_right(3) + 0.5}]
dict set places centre [list [list $centre_left $south_top [expr {$centre_left + 95.0}] $band_top]]
dict set places west [list [list [microns [$core xMin]] $south_top 90.0 $band_top]]
set east_left [expr {7 * $pitch + 5.0}]
dict set places east [list [list $east_left $south_top [expr {$east_left + 85.0}] $band_top]]

# The readout's output stage, every register that e_dma_ready reaches, stands in the corner beside
# the east ports, west of SRAM 7, so that the ready input has a short way to them.
set dma_right [expr {$ram_left(7) - 0.5}]
dict set places dma [list [list [expr {$dma_right - 30.0}] $south_top $dma_right $dma_top]]

# Each half's flag group and the command repeaters of its two far tiles sit between the centre and
# those tiles, so that no one-cycle wire is much over 300 um. The near tiles' repeaters stay free.
dict set places group_west [list [list 400.0 $south_top 440.0 $band_top]]
dict set places group_east [list [list 1060.0 $south_top 1100.0 $band_top]]

# Units by instance name; the first pattern that matches decides. The link registers of the
# termination detector go to the edge that they serve, its relays and the reset copies stay free.
set unit_places {
  {^g_group\[0\]\.(u_tile_flags|u_cmd_fanout\.g_tile\[[01]\])\.} group_west
  {^g_group\[1\]\.(u_tile_flags|u_cmd_fanout\.g_tile\[[23]\])\.} group_east
  {^u_term_detect\.(e_term_out|east_input)} east
  {^u_term_detect\.(w_term_out|west_input)} west
  {^u_term_detect\.(east_relay|west_relay)} free
  {^u_term_detect\.} centre
  {^u_sequencer\.} centre
  {^u_bist\.} centre
  {^u_reg_port\.} west
  {^u_reset\.(u_reg_sync|u_core_at_reg_sync|reg_tree_rst_n)} west
  {^u_readout\.(e_dma_|done|credit_return|read_pointer|stored|buffer_empty|one_stored)} dma
  {^u_readout\.} east
}
for {set column 0} {$column < $columns} {incr column} {
  lappend unit_places "^g_column\\\[$column\\\]\\.u_sram_port\\." column$column
}

set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach {pattern place} $unit_places {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      if {$place ne "free"} {
        dict lappend members $place $inst
      }
      break
    }
  }
}

dict for {name boxes} $places {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  if {[dict exists $members $name]} {
    foreach inst [dict get $members $name] {
      $group addInst $inst
      incr count
    }
  }
  set first [lindex $boxes 0]
  puts [format "region %s: %d boxes, first x %.2f to %.2f, y %.2f to %.2f, %d cells" $name [llength $boxes] \
    [lindex $first 0] [lindex $first 2] [lindex $first 1] [lindex $first 3] $count]
}

# port strips, for the port buffers alone
foreach name {north_ports south_ports} low [list $north_bottom [microns [$core yMin]]] \
    high [list $core_top $south_top] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] [dbu $low] [$core xMax] [dbu $high]
  odb::dbGroup_create $region $name
  puts [format "strip %s: y %.2f to %.2f" $name $low $high]
}

# taps, grid and pins
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.5 -halo_width_y 0.5
source flow/top/taps.tcl
source flow/top/pdn.tcl
source flow/top/pins.tcl

# scan flops
source flow/scan/swap_flops.tcl
global_connect
write_db $build/2_1_floorplan.odb
write_def $build/floorplan.def

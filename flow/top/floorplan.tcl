source flow/top/setup.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $build/fakeram7_2048x39.lef
read_lef $::env(TILE_LEF)
read_verilog $build/synth.v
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
set pitch 140.0
set columns 8
set strip 5.0
set channel 10.0
set margin 1.08
set die_width [expr {$columns * $pitch}]
set die_height $pitch
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set core [$block getCoreArea]

source flow/top/macros.tcl

# Rows: cut around the macros, and none in the channel between the SRAM rows, which is for wires.
cut_rows -halo_width_x 0.5 -halo_width_y 0.5
set channel_low [dbu [expr {$row_y(lower) + $ram_short}]]
set channel_high [dbu $row_y(upper)]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $channel_low && [$box yMin] < $channel_high} {
    odb::dbRow_destroy $row
  }
}

# Gaps of each SRAM row, west to east
foreach row {upper lower} first {0 1} {
  set edges [list [$core xMin]]
  for {set column $first} {$column < $columns} {incr column 2} {
    set box [[dict get $rams $column] getBBox]
    lappend edges [expr {[$box xMin] - [dbu 0.5]}] [expr {[$box xMax] + [dbu 0.5]}]
  }
  lappend edges [$core xMax]
  set gaps($row) {}
  foreach {low high} $edges {
    if {$high - $low > [dbu 5.0]} {
      lappend gaps($row) [list $low [dbu $row_y($row)] $high [dbu [expr {$row_y($row) + $ram_short}]]]
    }
  }
}

# Each column's SRAM port sits in the gap of the other row under or over its SRAM, facing its pins.
set places {}
dict for {column inst} $rams {
  set other [expr {$column % 2 == 0 ? "lower" : "upper"}]
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach gap $gaps($other) {
    if {[lindex $gap 0] <= $centre && $centre <= [lindex $gap 2]} {
      dict set places column$column $gap
    }
  }
}

# The shared units: sequencer, termination detector and BIST in the lower gap nearest the middle,
# register port and crossings at the west end of the lower row, readout at the east end of the upper.
set middle [expr {[dbu $die_width] / 2}]
set best {}
foreach gap $gaps(lower) {
  set distance [expr {abs(([lindex $gap 0] + [lindex $gap 2]) / 2 - $middle)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $gap
    set best_distance $distance
  }
}
dict set places centre $best
dict set places west [lindex $gaps(lower) 0]
dict set places east [lindex $gaps(upper) end]

# Units by instance name; the first pattern that matches decides. The link registers of the
# termination detector go to the edge that they serve, its relays and the reset copies stay free.
set unit_places {
  {^u_term_detect\.(e_term_out|east_input)} east
  {^u_term_detect\.(w_term_out|west_input)} west
  {^u_term_detect\.(east_relay|west_relay)} free
  {^u_term_detect\.} centre
  {^u_sequencer\.} centre
  {^u_bist\.} centre
  {^u_reg_port\.} west
  {^u_reset\.(u_reg_sync|u_core_at_reg_sync|reg_tree_rst_n)} west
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

# one region for each gap, named after the units that share it
set sharing {}
dict for {place box} $places {
  dict lappend sharing $box $place
}
dict for {box names} $sharing {
  set name [join $names _]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach place $names {
    if {[dict exists $members $place]} {
      foreach inst [dict get $members $place] {
        $group addInst $inst
        incr count
      }
    }
  }
  puts [format "region %s: x %.2f to %.2f, y %.2f to %.2f, %d cells" $name \
    [microns [lindex $box 0]] [microns [lindex $box 2]] [microns [lindex $box 1]] [microns [lindex $box 3]] $count]
}

# port strips, for the port buffers alone
foreach name {north_ports south_ports} low [list [dbu [expr {$die_height - $strip}]] [$core yMin]] \
    high [list [$core yMax] [dbu $strip]] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$core xMin] $low [$core xMax] $high
  odb::dbGroup_create $region $name
}

# taps, grid and pins
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
source flow/top/pdn.tcl
source flow/top/pins.tcl

# scan flops
source flow/scan/swap_flops.tcl
global_connect
write_db $build/2_1_floorplan.odb
write_def $build/floorplan.def

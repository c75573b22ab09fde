source flow/tile/setup.tcl
read_verilog $build/synth.v
link_design qdc_tile
source flow/tile/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Outline: the width is the column pitch less the channel and the SRAM. The height is the row
# count nearest 62 percent utilization, with every flop already counted as its scan twin, so
# that a few cells more or less in the RTL leave the top's outline as it is.
set tile_width 140.0
set utilization 0.62
set margin 1.08

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set sites [expr {int(($tile_width - 2 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set rows [expr {round($cell_area / $utilization / $core_width / $row_height)}]
set core_height [expr {$rows * $row_height}]
set tile_height [expr {$core_height + 2 * $margin}]
set core_left [expr {round(($tile_width - $core_width) / 2 / $site_width) * $site_width}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list $core_left $margin [expr {$core_left + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

puts [format "tile outline %.2f x %.2f um, core %.3f x %.3f um, %d rows" \
  $tile_width $tile_height $core_width $core_height $rows]
puts [format "cell area with scan flops %.1f um2, utilization %.1f%%" \
  $cell_area [expr {100 * $cell_area / $core_width / $core_height}]]

# taps, grid and pins
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
source flow/tile/pdn.tcl
source flow/tile/pins.tcl

# The root gate stands in the first row just inside the clock pin, with its enable register
# beside it. Both are fixed before placement, so the enable's logic gathers around them.
set clock_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set first_row [lindex [lsort -integer -index 1 [lmap row [$block getRows] { list $row [[$row getBBox] yMin] }]] 0 0]
set row_y [[$first_row getBBox] yMin]
set site_dbu [$site getWidth]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getBBox] yMin] == $row_y} {
    lappend taken [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}

# the register is given the width of its scan twin, which takes its place after the swap
set right_edge [expr {$clock_x + [[[$block findInst u_clocks.u_root_gate.u_icg] getMaster] getWidth] / 2}]
foreach {name master} [list u_clocks.u_root_gate.u_icg [[$block findInst u_clocks.u_root_gate.u_icg] getMaster] \
                          {u_clocks.root_enable$_SDFF_PP1_} [$db findMaster SDFHx1_ASAP7_75t_R]] {
  set inst [$block findInst $name]
  set width [$master getWidth]
  set core_left [[$block getCoreArea] xMin]
  set x [expr {$core_left + ($right_edge - $width - $core_left) / $site_dbu * $site_dbu}]
  foreach span [lsort -integer -decreasing -index 0 $taken] {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
      set x [expr {[lindex $span 0] - $width}]
    }
  }
  $inst setOrient [$first_row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  lappend taken [list $x [expr {$x + $width}]]
  set right_edge $x
  puts [format "%s at %.3f %.3f" $name [expr {double($x) / $units}] [expr {double($row_y) / $units}]]
}
write_db $build/2_1_floorplan.odb

source flow/scan/swap_flops.tcl
global_connect
write_db $build/2_2_scan_swap.odb
write_def $build/floorplan.def

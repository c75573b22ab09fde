source flow/tile/setup.tcl
read_verilog $build/synth.v
link_design qdc_tile
source flow/tile/constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Outline: the width is the column pitch less the 10 um channel, and the height gives
# 62 percent utilization with every flop already counted as its scan twin.
set tile_width 130.0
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
set rows [expr {int(ceil($cell_area / $utilization / $core_width / $row_height))}]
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
write_db $build/2_1_floorplan.odb

source flow/scan/swap_flops.tcl
global_connect
write_db $build/2_2_scan_swap.odb
write_def $build/floorplan.def

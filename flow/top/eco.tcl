source flow/top/setup.tcl
read_db $build/5_2_detail_route.odb
set ::clock_tree_built 1
source flow/top/constraints.tcl
source flow/top/groups.tcl
set_propagated_clock [all_clocks]
source flow/top/route_layers.tcl

proc routed_slack {name} {
  extract_for_timing $name
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts "routed"
  report_corners
  return [list $setup $hold]
}

# Routed timing by extraction. The database is written before every extraction, which drops the
# router's patches from the session.
write_db $build/5_3_eco.odb
routed_slack 5_2_detail_route

# Clock alignment on the routed layout, since the trunk's long wires come out tens of ps off their
# estimate and differ from run to run: the trunk's halves against each other, then the top's
# registers against the tiles' registers. Each delay cell is routed and extracted before the next
# step; a change of size is timed on the wires as they stand and routed at the end.
source flow/top/clock_balance.tcl
set tile_latency [tile_latency [file join $::env(TILE_VIEWS) qdc_tile_slow.lib]]
proc clock_round {} {
  settle_groups
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::build/5_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
  write_db $::build/5_3_eco.odb
  extract_for_timing 5_3_clock
  global_route -start_incremental
}
set trunk_cells {}
global_route -start_incremental
set delays [balance_trunk clock_round list]
set aligned [align_register_tree $tile_latency clock_round]
# 80 ps at the slow corner is about 54 ps at the typical one, where the clock-pin slew bound is 60 ps
set slew_fixes [repair_clock_pin_slew 80.0 clock_round]
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
clock_round
global_route -end_incremental
puts [format "clock alignment: %d trunk delay cells, %d alignment cells, %d slew repairs, tile pins %s ps, registers %.1f ps, aim %.1f ps" \
  $delays $aligned $slew_fixes [lmap pin [tile_clock_pins] { format %.1f [get_property $pin arrival_max_rise] }] \
  [trunk_mean [top_register_pins]] [expr {[trunk_mean [tile_clock_pins]] + $tile_latency}]]
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Timing repair on the routed layout, where setup or hold still fails, on the routed database; only
# the nets that it touched are routed again.
lassign [routed_slack 5_3_clock] setup hold
if {$setup < 0 || $hold < 0} {
  global_route -start_incremental
  if {$hold < 0} {
    repair_timing -hold -hold_margin 2 {*}$hold_options
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin 3
  }
  settle_groups
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/5_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  write_db $build/5_3_eco.odb
  routed_slack 5_3_eco
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

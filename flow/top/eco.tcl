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

# Routed timing by extraction. Where setup or hold still fails, the repair runs on the routed
# database and only the nets that it touched are routed again. The database is written before
# every extraction, which drops the router's patches from the session.
write_db $build/5_3_eco.odb
lassign [routed_slack 5_2_detail_route] setup hold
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

source flow/top/setup.tcl
read_db $build/4_2_cts_repair.odb
set ::clock_tree_built 1
source flow/top/constraints.tcl
source flow/top/groups.tcl
set_propagated_clock [all_clocks]
source flow/top/route_layers.tcl

global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "global route, before repair"
report_corners

# repair on the global routes, rerouting only what it touched
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 2 {*}$hold_options
settle_groups
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt

estimate_parasitics -global_routing
report_design_area
puts "global route, after repair"
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end > $build/groute_paths_end.rpt
write_db $build/5_1_global_route.odb

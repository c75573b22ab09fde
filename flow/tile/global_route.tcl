source flow/tile/setup.tcl
read_db $build/4_1_cts.odb
set ::clock_tree_built 1
source flow/tile/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6
tool_hook global_route

# M2 and M3 lose a share to pin access and the rails' vias, M5 to the edge pins and straps
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.2

set started [clock seconds]
global_route -congestion_report_file $build/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_done global_route $started

# repair on the global routes, then the touched nets are routed again
set started [clock seconds]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_repair.rpt
estimate_parasitics -global_routing
stage_done repair $started
write_guides $build/route.guide
write_db $build/5_1_grt.odb

report_design_area
report_checks -path_delay max -scene slow -group_path_count 10 -format full_clock_expanded -digits 1 > $build/grt_setup.txt
report_checks -path_delay min -scene fast -group_path_count 10 -format full_clock_expanded -digits 1 > $build/grt_hold.txt

source flow/tile/setup.tcl
read_db $build/3_4_detailed.odb
source flow/tile/constraints.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# balanced tree with a bound on skew, so that port registers behind 0, 1 or 2 gates stay
# near the mean arrival
set started [clock seconds]
set tree_skew_limit 35
set tree_options {}
tool_hook cts
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_done tree $started

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
source flow/tile/constraints.tcl
estimate_parasitics -placement

# Setup at slow, where repair may also take a cell's low-threshold twin, then hold at all corners.
set started [clock seconds]
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
estimate_parasitics -placement
stage_done repair $started
write_db $build/4_1_cts.odb

report_design_area
source scripts/clock_report.tcl
clock_report core_clk -exclude {scan_en} -file $build/cts_clock.txt
report_checks -path_delay max -scene slow -group_path_count 10 -format full_clock_expanded -digits 1 > $build/cts_setup.txt
report_checks -path_delay min -scene fast -group_path_count 10 -format full_clock_expanded -digits 1 > $build/cts_hold.txt

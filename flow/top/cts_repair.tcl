source flow/top/setup.tcl
read_db $build/4_1_cts.odb

# port budgets follow the tree once it is built
set ::clock_tree_built 1
source flow/top/constraints.tcl
source flow/top/groups.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "before repair"
report_corners
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 2 {*}$hold_options
settle_groups
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
puts "after repair"
report_corners
source scripts/clock_report.tcl
clock_report core_clk -exclude {scan_en} -pins {tiles {g_column*.u_tile/core_clk} srams {g_column*.u_sram_port.u_sram.u_ram/clk}} \
  -file $build/cts_clock_report.txt
report_checks -path_delay max -group_path_count 10 -format end > $build/cts_paths_end.rpt
write_db $build/4_2_cts_repair.odb
write_def $build/cts.def

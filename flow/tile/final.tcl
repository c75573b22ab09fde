source flow/tile/setup.tcl
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
source flow/tile/constraints.tcl
set_propagated_clock [all_clocks]
tool_hook final

# every free site takes a filler, and the new cells join the supply
set started [clock seconds]
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

extracted_wires $build/final.spef
stage_done final $started

report_design_area
report_checks -path_delay max -scene slow -group_path_count 10 -format full_clock_expanded -digits 1 > $build/final_setup.txt
report_checks -path_delay min -scene fast -group_path_count 10 -format full_clock_expanded -digits 1 > $build/final_hold.txt
source scripts/clock_report.tcl
clock_report core_clk -exclude {scan_en} -file $build/final_clock.txt
drt::check_drc -output_file $build/final_drc.rpt

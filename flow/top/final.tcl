source flow/top/setup.tcl
source flow/top/low_vt.tcl
read_low_vt_views
read_db $build/5_4_function_eco.odb
set ::clock_tree_built 1
source flow/top/constraints.tcl
set_propagated_clock [all_clocks]

# fill every free site, with no decap beside the wires
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement

write_db $build/6_final.odb
write_def $build/final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_R} $build/final.v

# reports on the extracted wires, after the database is written
extract_for_timing 6_final
puts "final"
report_corners
write_endpoint_slacks $build/endpoint_slacks.txt
source scripts/clock_report.tcl
clock_report core_clk -exclude {scan_en} -pins {tiles {g_column*.u_tile/core_clk} srams {g_column*.u_sram_port.u_sram.u_ram/clk}} \
  -file $build/clock_report.txt
report_design_area

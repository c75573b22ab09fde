source flow/tile/setup.tcl
read_db $build/2_2_scan_swap.odb
source flow/tile/constraints.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# global placement, timing driven
set started [clock seconds]
global_placement -timing_driven -density 0.70
estimate_parasitics -placement
stage_done global $started
write_db $build/3_1_global.odb

# Scan chains by location. The scan ports share the south edge with the other pins to top
# logic, so each chain runs out and back and ends on the flop nearest its scan_out pin.
set started [clock seconds]
set scan_loops 1
source flow/scan/stitch_chains.tcl
stage_done stitch $started
write_db $build/3_2_scan_stitch.odb

# a buffer on every switching port, then electrical repair
set started [clock seconds]
buffer_ports
repair_design
estimate_parasitics -placement
stage_done repair_design $started
write_db $build/3_3_repair_design.odb

# legal placement and setup repair
set started [clock seconds]
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement
stage_done detailed $started
write_db $build/3_4_detailed.odb
write_def $build/placed.def

# reports
report_design_area
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $build/placed_setup.txt
report_tns -digits 1
report_wns -digits 1

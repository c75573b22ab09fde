source flow/tile/setup.tcl
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
source flow/tile/constraints.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M6 -clock M4-M6
read_guides $build/route.guide
tool_hook detail_route

# Signal wires start on M2, as in the platform's own flow. Router wires on M1 over a cell's
# pin broke the rule that M1 has exactly the width of the V0 beneath it (V0.M1.AUX.3).
set started [clock seconds]
detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
write_db $build/5_2_route.odb

extracted_wires $build/route.spef
stage_done detail_route $started
report_checks -path_delay max -scene slow -group_path_count 10 -format full_clock_expanded -digits 1 > $build/route_setup.txt
report_checks -path_delay min -scene fast -group_path_count 10 -format full_clock_expanded -digits 1 > $build/route_hold.txt

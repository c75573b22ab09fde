source flow/top/setup.tcl
read_db $build/5_1_global_route.odb
set ::clock_tree_built 1
source flow/top/constraints.tcl
set_propagated_clock [all_clocks]
source flow/top/route_layers.tcl

detailed_route -output_drc $build/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas
write_db $build/5_2_detail_route.odb

source flow/top/setup.tcl
read_db $build/3_1_port_buffers.odb
source flow/top/constraints.tcl

global_placement -timing_driven -density 0.6

# scan chains by location
source flow/top/scan.tcl
write_db $build/3_2_global_place.odb

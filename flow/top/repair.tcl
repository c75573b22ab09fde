source flow/top/setup.tcl
read_db $build/3_2_global_place.odb
source flow/top/constraints.tcl

estimate_parasitics -placement
repair_design
repair_timing -setup
write_db $build/3_3_repair.odb

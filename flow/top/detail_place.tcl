source flow/top/setup.tcl
read_db $build/3_3_repair.odb
source flow/top/constraints.tcl
source flow/top/groups.tcl

settle_groups
detailed_placement
optimize_mirroring
check_placement

# report at the slow corner, wires from the placement
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $build/placed_paths_end.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $build/placed_paths.rpt

write_db $build/3_4_detail_place.odb
write_def $build/placed.def

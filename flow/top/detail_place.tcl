source flow/top/setup.tcl
read_db $build/3_3_repair.odb
source flow/top/constraints.tcl

# Placement kept every unit inside its region, so a grouped cell outside it is a buffer that repair
# gave the group of its driver, and it leaves the group. A cell that stands in a region joins it,
# or the legalizer would push it out by up to hundreds of um.
set block [ord::get_db_block]

proc region_at {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

set left 0
set joined 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set region [region_at $block {*}[$inst getLocation]]
  set group [$inst getGroup]
  if {$group ne "NULL" && ($region eq "NULL" || [$region getName] ne [$group getName])} {
    $group removeInst $inst
    set group NULL
    incr left
  }
  if {$group eq "NULL" && $region ne "NULL"} {
    [$block findGroup [$region getName]] addInst $inst
    incr joined
  }
}
puts "repair cells: $left left the group of their driver, $joined joined the region that they stand in"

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

# Placement kept every unit inside its region, so a grouped cell outside it is a buffer that repair
# gave the group of its driver, and it leaves the group. A cell that stands in a region joins it,
# or the legalizer would push it out by up to hundreds of um.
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

proc settle_groups {} {
  set block [ord::get_db_block]
  set left 0
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [$inst getPlacementStatus] eq "FIRM"} {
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
}

# The strongest clock buffers draw the most current of any cell, and the static drop of run
# top-route-6 peaked at the clock root, 5 um of rail from the nearest M5 pair. Each is moved along
# its row until it sits under the nearest M5 strap of VDD that spans its row, and the cells around
# it make room in the next legalization. Returns the cells that were held, now free to move.
proc clock_drivers_under_straps {{pattern {^BUFx(1[0-9]|2[0-9])}}} {
  set block [ord::get_db_block]
  set core_x [[$block getCoreArea] xMin]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  set straps {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$box getDX]} {
        continue
      }
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
  if {![llength $straps]} {
    error "clock_drivers_under_straps: no M5 strap of VDD"
  }

  set moved {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp $pattern [$master getName]]} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
        break
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set centre [expr {$x + $width / 2}]
    set best {}
    foreach strap $straps {
      lassign $strap strap_x low high
      if {$y < $low || $y + [$master getHeight] > $high} {
        continue
      }
      set distance [expr {abs($strap_x - $centre)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $strap_x]
      }
    }
    if {$best eq "" || [lindex $best 0] < $site_width} {
      continue
    }
    set new_x [expr {[lindex $best 1] - $width / 2}]
    set new_x [expr {$core_x + round(double($new_x - $core_x) / $site_width) * $site_width}]
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
      lappend moved $inst
    }
    $inst setPlacementStatus PLACED
    $inst setLocation $new_x $y
  }
  return $moved
}

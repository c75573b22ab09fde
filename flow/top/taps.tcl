# The tap pass leaves rows under 14 um beside a macro without a tap, which the channel rows
# between tiles and SRAMs are. Each row that has none gets one at its west end.
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found} {
    continue
  }
  set tap [odb::dbInst_create $block $tap_master short_row_tap_$added]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus FIXED
  incr added
}
puts "taps: $added added in rows that the tap pass left without one"

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pin_layer [[ord::get_db_tech] findLayer M5]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

# free M5 tracks along the long edges, clear of the corners and of the M5 straps
set corner_keepout [expr {int(2.0 * $units)}]
set pitch [lindex [[$block findTrackGrid $pin_layer] getGridX] 1]
set pitch [expr {$pitch - [lindex [[$block findTrackGrid $pin_layer] getGridX] 0]}]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $pin_layer} {
        lappend straps [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
      }
    }
  }
}
set tracks {}
foreach x [[$block findTrackGrid $pin_layer] getGridX] {
  if {$x < $corner_keepout || $x > $die_width - $corner_keepout} {
    continue
  }
  set clear 1
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    lappend tracks $x
  }
}

proc bit_ports {pattern first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names [format {%s[%d]} $pattern $bit]
  }
  return $names
}

proc sorted_ports {pattern} {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  return [lsort -dictionary $names]
}

# A lane's flit pins in order (valid, side, data, credit). Lanes 0 to 3 run south on the
# sb ports and lanes 4 to 7 north on the nb ports, both edges in the same order.
proc lane_ports {edge lane} {
  set port [format {%s_%s} $edge [expr {$lane < 4 ? "sb" : "nb"}]]
  set bit [expr {$lane % 4}]
  return [concat [bit_ports ${port}_valid $bit 1] [bit_ports ${port}_side [expr {8 * $bit}] 8] \
            [bit_ports ${port}_data [expr {64 * $bit}] 64] [bit_ports ${port}_credit $bit 1]]
}

proc snapshot_ports {edge} {
  return [concat [sorted_ports ${edge}_snap_valid] [sorted_ports ${edge}_snap_data*] [sorted_ports ${edge}_snap_ready]]
}

set groups(n) {}
set groups(s) {}
foreach edge {n s} {
  for {set lane 0} {$lane < 8} {incr lane} {
    lappend groups($edge) [lane_ports $edge $lane]
  }
  lappend groups($edge) [snapshot_ports $edge]
}

# Every other signal port except the clock goes to top logic, reset or scan. They stand east
# of the south snapshot port, near the snapshot writer.
set edge_ports [dict create core_clk 1]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set edge_ports [$bterm getName] 1
  }
}
foreach name [concat {*}$groups(n) {*}$groups(s)] {
  dict set edge_ports $name 1
}
set top_ports {}
foreach name [sorted_ports *] {
  if {![dict exists $edge_ports $name]} {
    lappend top_ports $name
  }
}
lappend groups(s) $top_ports

# Every group takes every stride-th free track, and the free tracks left over become gaps
# between the groups, so that north and south pins of a lane stand at the same x.
set pin_count [llength [concat {*}$groups(s)]]
set stride [expr {[llength $tracks] / $pin_count}]
set span 0
foreach group $groups(s) {
  incr span [expr {$stride * ([llength $group] - 1) + 1}]
}
set gap [expr {([llength $tracks] - $span) / ([llength $groups(s)] + 1)}]

set used {}
foreach edge {s n} {
  set y [expr {$edge eq "s" ? 0 : $die_height}]
  set cursor $gap
  foreach group $groups($edge) {
    foreach name $group {
      set x [lindex $tracks $cursor]
      place_pin -pin_name $name -layer M5 -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -force_to_die_boundary
      dict set used $cursor 1
      incr cursor $stride
    }
    incr cursor [expr {$gap + 1 - $stride}]
  }
}

# clock pin on the free track nearest the middle of the south edge
set best ""
for {set index 0} {$index < [llength $tracks]} {incr index} {
  if {[dict exists $used $index]} {
    continue
  }
  set distance [expr {abs([lindex $tracks $index] - $die_width / 2)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $index
    set best_distance $distance
  }
}
place_pin -pin_name core_clk -layer M5 -location [list [expr {double([lindex $tracks $best]) / $units}] 0] \
  -force_to_die_boundary

puts [format "pins: %d on the south edge, %d on the north, every %d free M5 tracks, groups %d tracks apart" \
  [expr {$pin_count + 1}] [llength [concat {*}$groups(n)]] $stride $gap]

# usage: the layout tool on flow/top/bump_sources.tcl, after the floorplan; prints the [power] sources
source flow/top/setup.tcl
read_db $build/2_1_floorplan.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]

# Bumps stand on a 50 um checkerboard, VDD and VSS alternating, and each feeds the M9 straps of
# its net that lie under its 16 um pad, at the height of the bump.
set bump_pitch 50.0
set pad 16.0
foreach net_name {VDD VSS} {
  set points($net_name) {}
}
# as many whole pitches as the outline holds, the array centred on it so that no pad overhangs
set columns [expr {int([$die xMax] / $units / $bump_pitch)}]
set rows [expr {int([$die yMax] / $units / $bump_pitch)}]
set first_x [expr {([$die xMax] / $units - $columns * $bump_pitch + $bump_pitch) / 2}]
set first_y [expr {([$die yMax] / $units - $rows * $bump_pitch + $bump_pitch) / 2}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $m9 || [$box isVia]} {
          continue
        }
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        if {abs($centre - $x) <= $pad / 2 && [$box yMin] <= $y * $units && $y * $units <= [$box yMax]} {
          # the pad meets the strap over its whole height, taken as points 4 um apart
          foreach step {-6.0 -2.0 2.0 6.0} {
            lappend points($net_name) [format {["M9", %.3f, %.1f]} $centre [expr {$y + $step}]]
          }
        }
      }
    }
  }
}
foreach net_name {VDD VSS} {
  puts "sources.$net_name = \[[join $points($net_name) {, }]\]"
}

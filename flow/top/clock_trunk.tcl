# Tile clock trunk: a balanced binary tree from the centre of the south edge to the eight tile clock
# pins, with branch buffers at the centre, the quarter and the eighth points. It runs along the
# rows under the SRAMs, which are free of macros over the whole width, and every branch is the
# mirror image of its sibling, so the tiles differ only by the few sites that legalization moves
# a cell.
set trunk_cell BUFx16f_ASAP7_75t_R
set repeat_length 150.0
set trunk_y [row_edge 5.4]

proc site_x {x} {
  set first [microns [[$::block getCoreArea] xMin]]
  return [expr {$first + round(($x - $first) / $::site_width) * $::site_width}]
}

proc trunk_buffer {name x y net} {
  set inst [odb::dbInst_create $::block [$::db findMaster $::trunk_cell] $name]
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create $::block ${name}_out]
  $out setSigType CLOCK
  [$inst findITerm Y] connect $out
  $inst setLocation [dbu [site_x $x]] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $out
}

# repeaters along an L-shaped run, east-west first, no run longer than repeat_length
proc trunk_run {name net x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil($length / $::repeat_length - 1e-6)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - abs($x1 - $x0))}]
      set y [row_edge $y]
    }
    set net [trunk_buffer ${name}_$index $x $y $net]
  }
  return $net
}

# tile clock pins, west to east
set trunk_cells {}
set leaves {}
dict for {column tile} $tiles {
  set box [[$tile findITerm core_clk] getBBox]
  lappend leaves [list [$tile findITerm core_clk] [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [$box yMin]]]
}
set leaves [lsort -real -index 1 $leaves]

# branch points from the leaves upwards, each midway between its two children
set levels [list [lmap leaf $leaves { lindex $leaf 1 }]]
while {[llength [lindex $levels end]] > 1} {
  set points {}
  foreach {left right} [lindex $levels end] {
    lappend points [expr {($left + $right) / 2}]
  }
  lappend levels $points
}
set root_x [lindex $levels end 0]

proc branch {level index net} {
  global levels leaves trunk_y
  set x [lindex $levels $level $index]
  set name clock_trunk_${level}_$index
  set out [trunk_buffer $name $x $trunk_y $net]
  if {$level == 1} {
    # eighth point: down each side and up to the tile pin, with a leaf buffer just below it
    foreach child [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
      lassign [lindex $leaves $child] iterm pin_x pin_y
      set leaf_y [row_edge [expr {$pin_y - 1.5}]]
      set run [trunk_run ${name}_to_$child $out $x $trunk_y $pin_x $leaf_y]
      set leaf [trunk_buffer clock_leaf_$child $pin_x $leaf_y $run]
      $iterm disconnect
      $iterm connect $leaf
    }
    return
  }
  foreach child [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
    set child_x [lindex $levels [expr {$level - 1}] $child]
    set run [trunk_run ${name}_to_$child $out $x $trunk_y $child_x $trunk_y]
    branch [expr {$level - 1}] $child $run
  }
}
branch [expr {[llength $levels] - 1}] 0 $trunk_source
puts [format "clock trunk: %d cells, root at x = %.3f, branch points %s" [llength $trunk_cells] $root_x \
  [lmap level [lrange $levels 1 end] { lmap x $level { format %.1f $x } }]]

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc remove_dead_driver {net} {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] > 0 || [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    return
  }
  set driver [[lindex $iterms 0] getInst]
  if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs [lmap pin [$driver getITerms] {
      if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
      set pin
    }]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set inputs [list [$driver findITerm CLK]]
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# A chain whose last flop is a synchronizer's first stage would carry its metastable
# output to a port, so such a flop moves ahead of the nearest ordinary one.
proc first_stage {inst} {
  return [regexp {(^|\.)meta(\[[0-9]+\])?(\$|$)} [$inst getName]]
}

# a buffer between a chain port and its net, placed inside the core beside the pin
proc port_buffer {block master net bterm name} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $net

  set core [$block getCoreArea]
  set inset [expr {int(6.0 * [$block getDbUnitsPerMicron])}]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc snake {flops column_width {order -increasing}} {
  set keyed [lmap flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    list $inst $column [expr {$column % 2 ? -$y : $y}]
  }]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $order $keyed]
  return [lmap flop $keyed { lindex $flop 0 }]
}

proc nearest_flop {flops bterm} {
  set box [$bterm getBBox]
  set best -1
  set index 0
  foreach flop $flops {
    lassign $flop inst x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {![first_stage $inst] && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Chains by clock domain: each clock port takes its own scan_in bits. Without a list, as in the
# tile, every scan_in bit serves the one clock and the flops are not traced.
set chain_limit 2000
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
if {![info exists scan_domains]} {
  set bits {}
  for {set bit 0} {$bit < [llength [get_ports scan_in*]]} {incr bit} {
    lappend bits $bit
  }
  set scan_domains [dict create {} $bits]
}
set domain_flops [dict map {clock bits} $scan_domains { list }]
set traced [expr {![dict exists $scan_domains {}]}]
foreach inst $scan_flops {
  set clock {}
  if {$traced} {
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_domains $clock]} {
      error "scan stitch: [$inst getName] is clocked from '$clock', which has no chain"
    }
  }
  lassign [$inst getLocation] x y
  dict lappend domain_flops $clock [list $inst $x $y]
}

# The flops of a domain are divided by place alone, in vertical bands from west to east, and
# each band is walked up and down in columns of 4 um. Where the chain ports share one edge
# (scan_loops), the bands are horizontal instead, and each chain runs out along the upper half
# of its band and back along the lower half, so that both of its ends stand near the ports.
set column_width [expr {int(4.0 * $units)}]
dict for {clock bits} $scan_domains {
  set flops [dict get $domain_flops $clock]
  set chains [llength $bits]
  set flop_count [llength $flops]
  if {$flop_count > $chains * $chain_limit} {
    error "scan stitch: $flop_count flops need more than $chains chains of $chain_limit"
  }

  # with loops, each chain ends on the flop nearest its scan_out pin, to keep the port path short
  set ends {}
  if {[info exists scan_loops]} {
    foreach bit $bits {
      set index [nearest_flop $flops [$block findBTerm [format {scan_out[%d]} $bit]]]
      dict set ends $bit [lindex $flops $index 0]
      set flops [lreplace $flops $index $index]
    }
  }

  set flops [lsort -integer -index [expr {[info exists scan_loops] ? 2 : 1}] $flops]
  set flop_count [llength $flops]
  set per_chain [expr {($flop_count + $chains - 1) / $chains}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    if {[info exists scan_loops]} {
      set half [expr {[llength $band] / 2}]
      set ordered [concat [snake [lrange $band $half end] $column_width] \
                     [snake [lrange $band 0 [expr {$half - 1}]] $column_width -decreasing]]
    } else {
      set ordered [snake $band $column_width]
    }

    set bit [lindex $bits $chain]
    if {[dict exists $ends $bit]} {
      lappend ordered [dict get $ends $bit]
    }
    if {[first_stage [lindex $ordered end]]} {
      set last [expr {[llength $ordered] - 1}]
      while {$last >= 0 && [first_stage [lindex $ordered $last]]} {
        incr last -1
      }
      if {$last < 0} {
        error "scan stitch: chain $bit holds synchronizer first stages alone"
      }
      set ordered [concat [lreplace $ordered $last $last] [list [lindex $ordered $last]]]
    }

    set scan_in [$block findBTerm [format {scan_in[%d]} $bit]]
    set scan_out [$block findBTerm [format {scan_out[%d]} $bit]]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [format {scan_in_%d} $bit]]
      $scan_in connect $net
    }
    if {[info exists scan_port_buffer]} {
      set net [port_buffer $block [$db findMaster $scan_port_buffer] $net $scan_in [format {scan_in_buffer_%d} $bit]]
    }
    foreach inst $ordered {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [format {%s_scan} [$inst getName]]]
        [$inst findITerm QN] connect $net
      }
    }

    # scan_out is tied low in the RTL: the tie and the buffers that now drive nothing go
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      remove_dead_driver $old
    }
    if {[info exists scan_port_buffer]} {
      set net [port_buffer $block [$db findMaster $scan_port_buffer] $net $scan_out [format {scan_out_buffer_%d} $bit]]
    }
    $scan_out connect $net
    puts [format "scan chain %d: %d flops%s" $bit [llength $ordered] \
      [expr {$clock eq "" ? "" : " on $clock"}]]
  }
}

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

# Each scan_in bit starts a chain of at most 2,000 flops. The tile has one clock domain, so
# the flops are divided by place alone, in vertical bands from west to east, and each band
# is walked up and down in columns of 4 um.
set chain_limit 2000
set column_width [expr {int(4.0 * $units)}]
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend scan_flops [list $inst $x $y]
  }
}
set chains [llength [get_ports scan_in*]]
set flop_count [llength $scan_flops]
if {$flop_count > $chains * $chain_limit} {
  error "scan stitch: $flop_count flops need more than $chains chains of $chain_limit"
}

set scan_flops [lsort -integer -index 1 $scan_flops]
set per_chain [expr {($flop_count + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $scan_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set ordered [lmap flop $band {
    lassign $flop inst x y
    set column [expr {$x / $column_width}]
    list $inst $column [expr {$column % 2 ? -$y : $y}]
  }]
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]

  set scan_in [$block findBTerm [format {scan_in[%d]} $chain]]
  set scan_out [$block findBTerm [format {scan_out[%d]} $chain]]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [format {scan_in_%d} $chain]]
    $scan_in connect $net
  }
  foreach flop $ordered {
    set inst [lindex $flop 0]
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
  $scan_out connect $net
  puts [format "scan chain %d: %d flops" $chain [llength $ordered]]
}

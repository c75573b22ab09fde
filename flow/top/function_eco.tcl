source flow/top/setup.tcl
read_db $build/5_3_eco.odb
set ::clock_tree_built 1
source flow/top/constraints.tcl
source flow/top/groups.tcl
set_propagated_clock [all_clocks]
source flow/top/route_layers.tcl

set db [ord::get_db]
set block [ord::get_db_block]

proc find_cell {name master} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "function ECO: no cell $name"
  }
  if {![string match $master [[$inst getMaster] getName]]} {
    error "function ECO: $name is a [[$inst getMaster] getName], not a $master"
  }
  return $inst
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# the register or port behind a net, past buffers and inverter pairs
proc source_of {net} {
  set inverted 0
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list [$bterm getName] $inverted]
      }
      error "function ECO: no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [pin_net $inst A]
    } elseif {[string match INV* $master]} {
      set net [pin_net $inst A]
      set inverted [expr {!$inverted}]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inverted]
    }
  }
}

proc expect_source {inst pin expected inverted} {
  set found [source_of [pin_net $inst $pin]]
  if {$found ne [list $expected $inverted]} {
    error "function ECO: [$inst getName]/$pin comes from $found, not [list $expected $inverted]"
  }
}

# The cells that the mend changes, by their names in the routed database, each with the sources of
# its inputs checked. The acknowledge is AO32(reset, local access, not waiting, reset, done), and
# the read data's select is AND2(acknowledge seen, read).
set acknowledge [find_cell {u_reg_port.w_reg_ack$_DFF_P_} *]
set ack_gate [find_cell _19540_ AO32*]
set access [find_cell _15580_ OA211*]
set old_done [find_cell _19539_ OA22*]
set select [find_cell _16168_ AND2*]
set read_gate [find_cell u_reg_port.u_read_data_clock_gate.u_icg ICG*]
set old_enable [find_cell _13576_ OR2*]
if {[pin_net $acknowledge D] ne [pin_net $ack_gate Y]} {
  error "function ECO: _19540_ does not drive the acknowledge"
}
set acknowledge_seen_sync {u_reg_port.u_acknowledge_sync.q$_DFF_P_/QN}
set core_out_of_reset_sync {u_reset.u_core_at_reg_sync.q$_DFF_P_/QN}
expect_source $access A2 $core_out_of_reset_sync 0
expect_source $access B w_reg_req 0
expect_source $access C {u_reg_port.w_reg_ack$_DFF_P_/QN} 0
expect_source $old_done A1 {u_reg_port.waiting$_DFFE_PP_/QN} 1
expect_source $old_done B1 $acknowledge_seen_sync 1
expect_source $select A $acknowledge_seen_sync 1
expect_source $old_enable A {u_reg_port.returned$_DFF_P_/QN} 1
expect_source $old_enable B {u_reset.core_rst_n_west$_DFF_P_/QN} 0
if {[pin_net $read_gate ENA] ne [pin_net $old_enable Y]} {
  error "function ECO: _13576_ does not drive the read data gate"
}

# every net whose pins change is routed again
set touched {}
proc touch {net} {
  if {[lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}
proc rewire {inst pin net} {
  touch [pin_net $inst $pin]
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  touch $net
}
proc new_gate {master name beside inputs} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm Y] connect $net
  dict for {pin source} $inputs {
    [$inst findITerm $pin] connect $source
    touch $source
  }
  touch $net
  $inst setLocation {*}[$beside getLocation]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $net
}
proc remove_gate {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      touch $net
    }
  }
  odb::dbInst_destroy $inst
}

global_route -start_incremental
set added {}

# A core-domain access is acknowledged by the core alone and only while the port sees the core out of
# reset: done = waiting and acknowledge seen and core out of reset; a local access is one to a
# reg-domain register. The read data is taken on the same terms.
set seen_net [new_gate NOR2x1_ASAP7_75t_R eco_acknowledge_seen $select [dict create \
  A [pin_net [find_cell {u_reg_port.u_acknowledge_sync.q$_DFF_P_} *] QN] \
  B [pin_net [find_cell {u_reset.u_core_at_reg_sync.q$_DFF_P_} *] QN]]]
set local_net [new_gate AND3x1_ASAP7_75t_R eco_local_access $ack_gate \
  [dict create A [pin_net $access A1] B [pin_net $access B] C [pin_net $access C]]]
set done_net [new_gate AND2x2_ASAP7_75t_R eco_access_done $ack_gate \
  [dict create A [pin_net $old_done A1] B $seen_net]]
rewire $select A $seen_net
rewire $ack_gate A2 $local_net
rewire $ack_gate B2 $done_net
remove_gate $old_done

# the read data gate opens for a returned word alone
rewire $read_gate ENA [pin_net $old_enable A]
remove_gate $old_enable

# nets left without a pin go; the rest lose their wires and are routed again
set routed 0
foreach net $touched {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr routed
}

# only the new cells move
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
settle_groups
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $build/5_4_function_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
puts [format "function ECO: %d cells added, 2 removed, %d nets routed again" [llength $added] $routed]
write_db $build/5_4_function_eco.odb

# The SRAM's setup and hold times take their 10% here, and a path that misses is repaired on the
# routed database.
proc routed_slack {name} {
  extract_for_timing $name
  puts "routed"
  report_corners
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}
lassign [routed_slack 5_4_function_eco] setup hold
if {$setup < 0 || $hold < 0} {
  global_route -start_incremental
  if {$hold < 0} {
    repair_timing -hold -hold_margin 2 {*}$hold_options
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin 3
  }
  settle_groups
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/5_4_function_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  write_db $build/5_4_function_eco.odb
  routed_slack 5_4_function_eco
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

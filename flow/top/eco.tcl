source flow/top/setup.tcl
read_db $build/5_2_detail_route.odb
set ::clock_tree_built 1
source flow/top/constraints.tcl
source flow/top/groups.tcl
set_propagated_clock [all_clocks]
source flow/top/route_layers.tcl

proc routed_slack {name} {
  extract_for_timing $name
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts "routed"
  report_corners
  return [list $setup $hold]
}

# Routed timing by extraction. The database is written before every extraction, which drops the
# router's patches from the session.
write_db $build/5_3_eco.odb
routed_slack 5_2_detail_route

# Clock alignment on the routed layout, since the trunk's long wires come out tens of ps off their
# estimate and differ from run to run: the trunk's halves against each other, then the top's
# registers against the tiles' registers. Each delay cell is routed and extracted before the next
# step; a change of size is timed on the wires as they stand and routed at the end.
source flow/top/clock_balance.tcl
set tile_latency [tile_latency [file join $::env(TILE_VIEWS) qdc_tile_slow.lib]]
proc clock_round {} {
  settle_groups
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::build/5_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
  write_db $::build/5_3_eco.odb
  extract_for_timing 5_3_clock
  global_route -start_incremental
}
set trunk_cells {}
global_route -start_incremental
set delays [balance_trunk clock_round list]
set aligned [align_register_tree $tile_latency clock_round]
# 80 ps at the slow corner is about 54 ps at the typical one, where the clock-pin slew bound is 60 ps
set slew_fixes [repair_clock_pin_slew 80.0 clock_round]
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}
clock_round
global_route -end_incremental
puts [format "clock alignment: %d trunk delay cells, %d alignment cells, %d slew repairs, tile pins %s ps, registers %.1f ps, aim %.1f ps" \
  $delays $aligned $slew_fixes [lmap pin [tile_clock_pins] { format %.1f [get_property $pin arrival_max_rise] }] \
  [trunk_mean [top_register_pins]] [expr {[trunk_mean [tile_clock_pins]] + $tile_latency}]]
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# Timing repair on the routed layout, where setup or hold still fails, on the routed database; only
# the nets that it touched are routed again.
lassign [routed_slack 5_3_clock] setup hold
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
  detailed_route -output_drc $build/5_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  write_db $build/5_3_eco.odb
  routed_slack 5_3_eco
}
# An input's hold buffer stands ahead of its port buffer and so delays every branch of the input,
# while at FF only the short branches need it. Where a missed path runs from an input port through a
# hold buffer and then the port buffer, and its own branch has hold to spare, that branch takes a
# buffer of its own on the port's net, ahead of the hold buffer: e_dma_ready's branch into the
# readout's output gate had 48 ps of hold in hand at FF, and its other three 3 to 5 ps (run
# top-route-19). The other branches keep their buffers and wires.
proc port_branches_ahead_of_hold_buffers {hold_in_hand} {
  set block [ord::get_db_block]
  set moved {}
  set branches {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pins {}
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {$name ne [lindex $pins end]} {
        lappend pins $name
      }
    }
    if {[llength $pins] < 6 || [get_ports -quiet [lindex $pins 0]] eq ""} {
      continue
    }
    lassign [lrange $pins 1 5] hold_in hold_out buffer_in buffer_out load
    if {![regexp {^(.*)/A$} $hold_in -> hold_name] || ![regexp {^(.*)/A$} $buffer_in -> buffer_name]
        || ![regexp {^(.*)/([^/]+)$} $load -> load_name load_pin] || [get_pins -quiet $load] eq ""} {
      continue
    }
    set hold [$block findInst $hold_name]
    set buffer [$block findInst $buffer_name]
    if {$hold eq "NULL" || $buffer eq "NULL" || ![string match hold* $hold_name]
        || ![string match BUF* [[$hold getMaster] getName]] || ![string match BUF* [[$buffer getMaster] getName]]
        || [get_property [get_pins $load] slack_min] < $hold_in_hand} {
      continue
    }
    set port [lindex $pins 0]
    if {![dict exists $branches $port]} {
      dict set branches $port [list $hold $buffer $load_name $load_pin]
    }
  }
  # one branch a port, chosen before any change; the new buffer stands where the port buffer stands
  dict for {port branch} $branches {
    lassign $branch hold buffer load_name load_pin
    set port_net [[$hold findITerm A] getNet]
    set buffer_net [[$buffer findITerm Y] getNet]
    set iterm [[$block findInst $load_name] findITerm $load_pin]
    lassign [$buffer getLocation] x y
    set units [[$block getTech] getDbUnitsPerMicron]
    foreach net [list $port_net $buffer_net] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    $iterm disconnect
    $iterm connect $port_net
    insert_buffer -buffer_cell [[$buffer getMaster] getName] -load_pins [list $load_name/$load_pin] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name port_branch -net_name port_branch
    lappend moved $port
  }
  return $moved
}

# The last setup misses take the low-threshold twins of the cells on their paths. A clock gate whose
# enable misses takes its twin first, since the enable's own setup time is the gate's: about 57 ps
# at SS for ICGx1 in RVT and 41 in LVT. A twin has the cell's footprint and pins, so no wire changes.
# The repair's threshold swaps and sizing do the rest; a new size moves pins, so the nets that the
# repair touched are routed again, and hold is timed again after.
lassign [routed_slack 5_3_vt] setup hold
if {$setup < 0} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  source flow/top/low_vt.tcl
  read_low_vt_views
  set gates 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "ENA"} {
      continue
    }
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {[regsub {_R$} [[$inst getMaster] getName] _L twin]} {
      $inst swapMaster [$db findMaster $twin]
      incr gates
    }
  }
  set before [sta::worst_slack_cmd max]
  global_route -start_incremental
  set moved [port_branches_ahead_of_hold_buffers 20.0]
  tool_hook eco_vt
  repair_timing -setup -setup_margin 5 -sequence {vt_swap size} -skip_last_gasp
  # where twins and sizes are not enough, the repair may buffer and restructure too, and price a near
  # miss higher
  if {[sta::worst_slack_cmd max] < 0.005e-9} {
    repair_timing -setup -setup_margin 5
  }
  set after [sta::worst_slack_cmd max]
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin 2 {*}$hold_options
  }
  settle_groups
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build/5_3_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  puts [format "low-threshold twins: %d clock gates; branches ahead of the hold buffers of {%s}; setup %.1f ps after the gates, %.1f ps after the repair" \
    $gates [join $moved] [expr {$before * 1e12}] [expr {$after * 1e12}]]
  write_db $build/5_3_eco.odb
  routed_slack 5_3_vt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

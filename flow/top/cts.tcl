source flow/top/setup.tcl
read_db $build/3_4_detail_place.odb
source flow/top/constraints.tcl
source flow/top/groups.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($units)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]

proc dbu {microns} {
  return [expr {int(round($microns * $::units))}]
}

proc microns {dbu} {
  return [expr {double($dbu) / $::units}]
}

proc row_edge {y} {
  set first [microns [[$::block getCoreArea] yMin]]
  return [expr {$first + round(($y - $first) / $::row_height) * $::row_height}]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# tiles by column, west to east
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qdc_tile"} {
    dict set tiles [expr {int([lindex [$inst getLocation] 0] / [dbu 180.0])}] $inst
  }
}
set tiles [lsort -integer -stride 2 -index 0 $tiles]

# The SRAM clock pins come off their gates while the trees are built, so that the tree builder
# puts them on no macro tree of their own, and are joined to the register tree afterwards. Each
# gate moves beside its SRAM's clock pin, near the top of the pin edge, and takes the ICGx4 size,
# since the smallest gate is too weak for the macro's clock pin.
set ram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    lappend ram_clocks $iterm $net
    $iterm disconnect
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
        $gate swapMaster [$db findMaster ICGx4_ASAP7_75t_R]
        set pin [$iterm getBBox]
        $gate setLocation [expr {[$pin xMin] - [dbu 1.5] - [[$gate getMaster] getWidth]}] \
          [dbu [row_edge [microns [$pin yMin]]]]
      }
    }
  }
}

# The register trees first, on core_clk and reg_clk with the tiles off the clock net, so that
# the tree builder balances the gated branches against the rest.
set port_net [[$block findBTerm core_clk] getNet]
foreach {column tile} $tiles {
  [$tile findITerm core_clk] disconnect
}
set tree_options {}
tool_hook cts
clock_tree_synthesis {*}$tree_options
set register_roots [lmap iterm [$port_net getITerms] { set iterm }]

# then the tile trunk from the same port
set trunk_source $port_net
source flow/top/clock_trunk.tcl
settle_groups
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance: the top's registers see their clock when the tiles' registers do, at the tile pin plus
# the tile's own latency from its slow view, taken midway between its early and late clock tree
# path at a 20 ps edge, as the port budgets take a register's latency.
proc quoted_after {text key at} {
  set start [expr {[string first $key $text $at] + [string length $key]}]
  return [split [string range $text $start [expr {[string first "\"" $text $start] - 1}]] ,]
}

proc tile_latency {file} {
  set view [open $file]
  set text [read $view]
  close $view
  set clock [string first {pin("core_clk")} $text]
  set total 0.0
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text $clock]
    if {$clock < 0 || $at < 0} {
      error "no ${kind}_clock_tree_path on core_clk in $file"
    }
    set at [expr {[string first cell_rise( $text $at] + 10}]
    set template [string range $text $at [expr {[string first ) $text $at] - 1}]]
    set values [quoted_after $text {values("} $at]
    set slews [quoted_after $text {index_1("} [string first "lu_table_template($template)" $text]]
    set best 0
    for {set index 1} {$index < [llength $slews]} {incr index} {
      if {abs([lindex $slews $index] - 20.0) < abs([lindex $slews $best] - 20.0)} {
        set best $index
      }
    }
    set total [expr {$total + [lindex $values $best]}]
  }
  return [expr {$total / 2}]
}
set tile_latency [tile_latency [file join $::env(TILE_VIEWS) qdc_tile_slow.lib]]

set tile_pins {}
foreach {column tile} $tiles {
  lappend tile_pins [get_pins [$tile getName]/core_clk]
}
set register_pins {}
foreach pin [all_registers -clock_pins -rise_clock core_clk] {
  if {![[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
    lappend register_pins $pin
  }
}

# Delay cells ahead of the root of whichever is early, one at a time, until the registers meet
# the tiles' own registers within 8 ps, or until one more cell would overshoot.
set delay_cell BUFx4_ASAP7_75t_R
set added 0
set last_gap {}
for {set step 0} {$step < 40} {incr step} {
  set gap [expr {[mean_arrival $tile_pins] + $tile_latency - [mean_arrival $register_pins]}]
  puts [format "clock balance: registers %.1f ps before the tiles' registers" $gap]
  if {abs($gap) < 8.0 || ($last_gap ne "" && $gap * $last_gap < 0)} {
    break
  }
  set last_gap $gap
  if {$gap > 0} {
    set loads [lmap iterm $register_roots { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
  } else {
    set loads [get_pins clock_trunk_3_0/A]
  }
  insert_buffer -buffer_cell $delay_cell -load_pins $loads -load_pins_on_diff_nets \
    -location [list [site_x [expr {$root_x + 12.0}]] [row_edge 5.94]] -buffer_name clock_delay_$step -net_name clock_delay_$step
  incr added
  settle_groups
  detailed_placement
  estimate_parasitics -placement
}
puts [format "clock balance: %d delay cells, tile pins %.1f ps, tile latency %.1f ps, registers %.1f ps" $added \
  [mean_arrival $tile_pins] $tile_latency [mean_arrival $register_pins]]

foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
if {$added} {
  set_dont_touch [get_cells clock_delay_*]
}

# SRAM clock pins back on their gates, which are sinks of the register tree
foreach {iterm net} $ram_clocks {
  $iterm connect $net
}
settle_groups
detailed_placement
estimate_parasitics -placement

# The tree builder balances the gated branches only coarsely, to about 100 ps. Each clock gate's
# registers, and each SRAM behind its gate, are brought to the tiles' registers one at a time:
# a late gate takes its clock one buffer higher up the tree, an early one gets a delay cell.
proc driver_of {net} {
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return NULL
}

proc gate_behind {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Entries to trim: each gate's clock pin with the registers behind it, and each register that
# hangs on the tree with no gate, alone.
set trims {}
foreach pin [concat $register_pins [get_pins g_column*.u_sram_port.u_sram.u_ram/clk]] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
  set gate [gate_behind $iterm]
  if {$gate ne ""} {
    dict lappend trims [$gate getName]/CLK $pin
  } elseif {[string match BUF* [[[driver_of [$iterm getNet]] getMaster] getName]]} {
    dict lappend trims [$inst getName]/CLK $pin
  }
}

# the net one level up the tree with the same polarity, or NULL
proc net_above {net} {
  set polarity 0
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver isDoNotTouch]} {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      set polarity [expr {!$polarity}]
    } elseif {![string match BUF* $master]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
    if {!$polarity} {
      return $net
    }
  }
}

set aim [expr {[mean_arrival $tile_pins] + $tile_latency}]
set trim_cell BUFx2_ASAP7_75t_R
set moved 0
set trimmed 0
for {set pass 0} {$pass < 2} {incr pass} {
  dict for {name sinks} $trims {
    lassign [split $name /] inst_name pin_name
    set inst [$block findInst $inst_name]
    set clock [$inst findITerm $pin_name]
    for {set step 0} {$step < 3} {incr step} {
      set gap [expr {$aim - [mean_arrival $sinks]}]
      if {abs($gap) < 10.0} {
        break
      }
      if {$gap < 0} {
        # a move that would overshoot by more than it gains is left out
        set net [net_above [$clock getNet]]
        if {$net eq "NULL"} {
          break
        }
        set driver [driver_of $net]
        set gain [expr {[get_property [get_pins $name] arrival_max_rise] - [get_property [get_pins [$driver getName]/Y] arrival_max_rise]}]
        if {$gain > -$gap + 10.0} {
          break
        }
        $clock disconnect
        $clock connect $net
        incr moved
      } elseif {$gap < 15.0} {
        break
      } else {
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell $trim_cell -load_pins [get_pins $name] \
          -location [list [microns $x] [microns $y]] -buffer_name clock_trim_$trimmed -net_name clock_trim_$trimmed
        incr trimmed
      }
      settle_groups
      detailed_placement
      estimate_parasitics -placement
    }
  }
  set means [lmap {name sinks} $trims { mean_arrival $sinks }]
  puts [format "clock trims, pass %d: means %.1f to %.1f ps, aim %.1f ps" $pass \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $aim]
}
puts "clock trims: [dict size $trims] gates and registers, $moved moves up the tree, $trimmed delay cells"

estimate_parasitics -placement
set ram_arrivals [lmap pin [get_pins g_column*.u_sram_port.u_sram.u_ram/clk] { format %.1f [get_property $pin arrival_max_rise] }]
puts "SRAM clock pins: $ram_arrivals ps, aim [format %.1f $aim] ps"
check_placement

report_clock_skew
set arrivals [lmap pin $tile_pins { format %.1f [get_property $pin arrival_max_rise] }]
puts "tile clock pins, west to east: $arrivals ps"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/4_1_cts.odb

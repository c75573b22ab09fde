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

# Midway between the early and late arrival at the slow corner, as the port budgets count a
# register's clock. The constraints derate every cell and net of the tree by 5% each way, so that is
# the late arrival over 1.05. The tile's own latency, from its view, is taken midway as well.
set late_derate 1.05
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise] / $::late_derate}]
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
source flow/top/clock_balance.tcl
set added [balance_trunk {settle_groups; detailed_placement; estimate_parasitics -placement}]
puts "trunk balance: $added delay cells, tile pins [lmap {column tile} $tiles { format %.1f [get_property [get_pins [$tile getName]/core_clk] arrival_max_rise] }] ps"

# Balance: the top's registers see their clock when the tiles' registers do, at the tile pin plus
# the tile's own latency from its slow view, taken midway between its early and late clock tree
# path at a 20 ps edge, as the port budgets take a register's latency.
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
set trims [clock_trim_entries [concat $register_pins [get_pins g_column*.u_sram_port.u_sram.u_ram/clk]]]

# Nets of the ungated core_clk register tree that a late entry may take its clock from: driven by a
# buffer of that tree, not by the tile trunk or a delay cell, with only buffers between them and the
# clock port, so that no gate and no other clock lies above them.
proc ungated_tree_nets {} {
  set port_net [[$::block findBTerm core_clk] getNet]
  set result {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $port_net} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]
        || [regexp {^clock_(trunk|leaf|delay)} [$driver getName]]} {
      continue
    }
    set up $net
    while {$up ne "NULL" && $up ne $port_net} {
      set above [driver_of $up]
      if {$above eq "NULL" || ![string match BUF* [[$above getMaster] getName]]} {
        set up NULL
        break
      }
      set up [[$above findITerm A] getNet]
    }
    if {$up eq $port_net} {
      lappend result $net
    }
  }
  return $result
}

# A late entry whose next buffer up would overshoot takes its clock from the tree net, within 80 um,
# whose arrival comes nearest to what it needs; each try is timed and kept only if it gains.
proc branch_earlier {name sinks} {
  set clock_pin [get_pins $name]
  lassign [split $name /] inst_name pin_name
  set inst [$::block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]
  set gap [expr {$::aim - [mean_arrival $sinks]}]
  set want [expr {[get_property $clock_pin arrival_max_rise] + $gap}]
  lassign [$inst getLocation] x y
  set options {}
  foreach net $::candidates {
    if {$net eq $old_net} {
      continue
    }
    set driver [driver_of $net]
    lassign [$driver getLocation] dx dy
    set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($::units)}]
    if {$distance > 80.0} {
      continue
    }
    # about 0.1 ps a um of wire, as a first guess that the timing below measures
    set expect [expr {[get_property [get_pins [$driver getName]/Y] arrival_max_rise] + 0.1 * $distance + 3.0}]
    lappend options [list [expr {abs($expect - $want)}] $net]
  }
  foreach option [lrange [lsort -real -index 0 $options] 0 2] {
    set net [lindex $option 1]
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set new_gap [expr {$::aim - [mean_arrival $sinks]}]
    if {abs($new_gap) < abs($gap) - 3.0} {
      # a buffer left without loads goes
      if {[llength [$old_net getITerms]] == 1} {
        set orphan [driver_of $old_net]
        if {$orphan ne "NULL" && ![$orphan isDoNotTouch]} {
          set ::candidates [lsearch -all -inline -not -exact $::candidates $old_net]
          odb::dbInst_destroy $orphan
          odb::dbNet_destroy $old_net
        }
      }
      return 1
    }
    $iterm disconnect
    $iterm connect $old_net
  }
  estimate_parasitics -placement
  return 0
}

set aim [expr {[mean_arrival $tile_pins] + $tile_latency}]
set trim_cell BUFx2_ASAP7_75t_R
set branched 0
set candidates [ungated_tree_nets]
puts "clock trims: [llength $candidates] nets of the ungated register tree to branch from"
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
        set gain 0.0
        if {$net ne "NULL"} {
          set driver [driver_of $net]
          set gain [expr {[get_property [get_pins $name] arrival_max_rise] - [get_property [get_pins [$driver getName]/Y] arrival_max_rise]}]
        }
        if {$net eq "NULL" || $gain > -$gap + 10.0} {
          if {![branch_earlier $name $sinks]} {
            break
          }
          incr branched
        } else {
          $clock disconnect
          $clock connect $net
          incr moved
        }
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
puts "clock trims: [dict size $trims] gates and registers, $moved moves up the tree, $branched branches from earlier nets, $trimmed delay cells"

# strong clock buffers under the supply straps
source flow/top/clock_supply.tcl
set held [clock_drivers_under_straps]
settle_groups
detailed_placement
foreach inst $held {
  $inst setPlacementStatus FIRM
}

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

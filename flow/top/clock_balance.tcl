# Tile trunk balance. The trunk's two halves at each branch buffer are evened out by delay cells
# ahead of the early half, from the root down, until the tiles below them meet within the step of
# one cell. Sourced after the trunk is built, and again on the routed layout with extracted wires.
set trunk_delay_cell BUFx2_ASAP7_75t_R

# tile clock pins that a trunk net reaches through buffers
proc tiles_below {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set next [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$next getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        continue
      }
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
  return $found
}

# Midway between the early and late arrival at the slow corner, as the port budgets count a
# register's clock, so that the tiles' pins and the tile's own latency from its view are taken alike.
# The constraints derate every cell and net of the tree by 5% each way: midway is the late arrival
# over 1.05.
set late_derate 1.05
proc trunk_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise] / $::late_derate}]
  }
  return [expr {$total / [llength $pins]}]
}

# Returns the number of delay cells added. refresh is the command that brings the timing up to date
# after each cell, size_refresh the one after a change of size, by default the same.
proc balance_trunk {refresh {size_refresh ""}} {
  if {$size_refresh eq ""} {
    set size_refresh $refresh
  }
  set block [ord::get_db_block]
  set added 0
  set branches {}
  foreach inst [$block getInsts] {
    if {[regexp {^clock_trunk_(\d+)_(\d+)$} [$inst getName]  -> level index]} {
      lappend branches [list $level $index $inst]
    }
  }
  foreach branch [lsort -integer -decreasing -index 0 $branches] {
    set inst [lindex $branch 2]
    for {set step 0} {$step < 4} {incr step} {
      set halves {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set first [$iterm getInst]
        lappend halves [list $first [trunk_mean [tiles_below [[$first findITerm Y] getNet]]]]
      }
      if {[llength $halves] != 2} {
        error "trunk branch [$inst getName] has [llength $halves] halves"
      }
      lassign [lsort -real -index 1 $halves] early late
      set gap [expr {[lindex $late 1] - [lindex $early 1]}]
      puts [format "trunk balance: %s, halves %.1f ps apart" [$inst getName] $gap]
      if {$gap < 4.0} {
        break
      }
      set first [lindex $early 0]
      # on the routed layout the trunk is held; it is freed for the change and held again
      set held [$first isDoNotTouch]
      if {$held} {
        unset_dont_touch [get_cells [$first getName]]
      }
      if {$gap < 15.0} {
        # Under about half the step of a delay cell, the early half's first buffer takes the size
        # that brings the halves nearest. Above it a delay cell goes in, and an overshoot is sized
        # back on the other half in the next step: resizing alone left the routed halves of run
        # top-route-12 25.6 ps apart.
        set sizes [list [[$first getMaster] getName] BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
          BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx4_ASAP7_75t_R]
        set best [lindex $sizes 0]
        set best_gap $gap
        foreach size [lrange $sizes 1 end] {
          $first swapMaster [[ord::get_db] findMaster $size]
          uplevel #0 $size_refresh
          set now [expr {[trunk_mean [tiles_below [[[lindex $late 0] findITerm Y] getNet]]] - [trunk_mean [tiles_below [[$first findITerm Y] getNet]]]}]
          if {abs($now) < abs($best_gap)} {
            set best $size
            set best_gap $now
          }
        }
        $first swapMaster [[ord::get_db] findMaster $best]
        uplevel #0 $size_refresh
        if {$best ne [lindex $sizes 0]} {
          # The resized cell may be legalized again, and on a routed layout its wires go, so that
          # the router wires its new pins.
          $first setPlacementStatus PLACED
          foreach pin {A Y} {
            set wire [[[$first findITerm $pin] getNet] getWire]
            if {$wire ne "NULL"} {
              odb::dbWire_destroy $wire
            }
          }
        }
        puts [format "trunk balance: %s takes %s, halves %.1f ps apart" [$first getName] $best $best_gap]
        if {$held} {
          set_dont_touch [get_cells [$first getName]]
        }
        break
      }
      lassign [$first getLocation] x y
      set name clock_trunk_delay_[incr ::trunk_delays]
      insert_buffer -buffer_cell $::trunk_delay_cell -load_pins [get_pins [$first getName]/A] \
        -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]] \
        -buffer_name $name -net_name ${name}_out
      # the tool may number the name, so the cell is found as the new driver of the run
      foreach candidate [[[$first findITerm A] getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          lappend ::trunk_cells [$candidate getInst]
        }
      }
      if {$held} {
        set_dont_touch [get_cells [$first getName]]
      }
      incr added
      uplevel #0 $refresh
    }
  }
  return $added
}
set trunk_delays 0

# the tile's own clock latency from its slow view, midway between its early and late clock tree path
# at a 20 ps edge, as the port budgets take a register's latency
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

# The top's registers, ungated tree and gates alike, see their clock when the tiles' registers do.
proc top_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock core_clk] {
    if {![[[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc tile_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "qdc_tile"} {
      lappend pins [get_pins [$inst getName]/core_clk]
    }
  }
  return $pins
}

# the net that feeds the register tree: behind the last delay or alignment cell of the chain from the
# clock port
proc register_root_net {} {
  set net [[[ord::get_db_block] findBTerm core_clk] getNet]
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^clock_(delay|align)_} [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

# One delay cell ahead of the register tree or of the trunk, whichever is early, a step at a time,
# until the top's registers meet the tiles' within 25 ps, about half the step of one cell.
proc align_register_tree {latency refresh} {
  set block [ord::get_db_block]
  set added 0
  set last {}
  for {set step 0} {$step < 6} {incr step} {
    set aim [expr {[trunk_mean [tile_clock_pins]] + $latency}]
    set gap [expr {$aim - [trunk_mean [top_register_pins]]}]
    puts [format "clock alignment: registers %.1f ps before the tiles' registers" $gap]
    if {abs($gap) < 25.0 || ($last ne "" && $gap * $last < 0)} {
      break
    }
    set last $gap
    if {$gap > 0} {
      set root [register_root_net]
      set loads {}
      foreach iterm [$root getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne "clock_trunk_3_0"} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
    } else {
      set loads [get_pins clock_trunk_3_0/A]
    }
    # the held trunk root is freed for the insertion and held again
    set held {}
    foreach load $loads {
      set inst [$block findInst [get_full_name [get_property $load instance]]]
      if {[$inst isDoNotTouch]} {
        unset_dont_touch [get_cells [$inst getName]]
        lappend held [$inst getName]
      }
    }
    set port_net [[$block findBTerm core_clk] getNet]
    lassign [[[lindex [$port_net getITerms] 0] getInst] getLocation] x y
    set units [$block getDbUnitsPerMicron]
    set name clock_align_[incr ::clock_aligns]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -load_pins_on_diff_nets \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name $name -net_name ${name}_out
    set load [lindex $loads 0]
    set inst [$block findInst [get_full_name [get_property $load instance]]]
    set driver NULL
    foreach iterm [[[$inst findITerm [lindex [split [get_full_name $load] /] end]] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set_dont_touch [get_cells [$driver getName]]
    foreach name $held {
      set_dont_touch [get_cells $name]
    }
    incr added
    uplevel #0 $refresh
  }
  return $added
}
set clock_aligns 0

# clock tree walks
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

# Entries to trim: each gate's clock pin with the registers behind it, and each register that
# hangs on the tree with no gate, alone.
proc clock_trim_entries {pins} {
  set block [ord::get_db_block]
  set trims {}
  foreach pin $pins {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    set gate [gate_behind $iterm]
    if {$gate ne ""} {
      dict lappend trims [$gate getName]/CLK $pin
    } elseif {[string match BUF* [[[driver_of [$iterm getNet]] getMaster] getName]]} {
      dict lappend trims [$inst getName]/CLK $pin
    }
  }
  return $trims
}

# Clock-pin slew. The trims hang a few registers and gates on tree nets far from their driver, and
# an SRAM's clock gate may stand far from its clock pin. Where a sink's slew at the slow corner
# passes the bound, the net's buffer takes the smallest larger size that brings every sink under it;
# where no size does, or the driver is a gate, a buffer beside the slow sinks drives them.
set clock_buffer_sizes {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
  BUFx16f_ASAP7_75t_R}

proc clock_sink_pins {} {
  set pins {}
  foreach pin [concat [all_registers -clock_pins] [get_pins -quiet g_column*.u_sram_port.u_sram.u_ram/clk]] {
    dict set pins [get_full_name $pin] $pin
  }
  return [dict values $pins]
}

proc pin_iterm {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
  return [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
}

proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc repair_clock_pin_slew {limit refresh} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set changed 0
  for {set round 0} {$round < 2} {incr round} {
    set nets {}
    foreach pin [clock_sink_pins] {
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        set iterm [pin_iterm $pin]
        dict lappend nets [[$iterm getNet] getName] $iterm
        puts [format "clock slew: %s %.1f ps" [get_full_name $pin] $slew]
      }
    }
    if {![dict size $nets]} {
      break
    }
    dict for {net_name iterms} $nets {
      set net [$block findNet $net_name]
      set driver [driver_of $net]
      set master [[$driver getMaster] getName]
      set fixed 0
      set at [lsearch $::clock_buffer_sizes $master]
      if {$at >= 0 && ![$driver isDoNotTouch]} {
        foreach size [lrange $::clock_buffer_sizes [expr {$at + 1}] end] {
          $driver swapMaster [[ord::get_db] findMaster $size]
          if {[worst_sink_slew $net] <= $limit} {
            set fixed 1
            break
          }
        }
        if {$fixed} {
          # legalized again, and its wires go so that the router wires its new pins
          $driver setPlacementStatus PLACED
          foreach pin {A Y} {
            set wire [[[$driver findITerm $pin] getNet] getWire]
            if {$wire ne "NULL"} {
              odb::dbWire_destroy $wire
            }
          }
          puts [format "clock slew: %s %s takes %s" $net_name [$driver getName] $size]
        } else {
          $driver swapMaster [[ord::get_db] findMaster $master]
        }
      }
      if {!$fixed} {
        set xs {}
        set ys {}
        set loads {}
        foreach iterm $iterms {
          set box [$iterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set name clock_slew_[incr ::clock_slew_buffers]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
          -buffer_name $name -net_name ${name}_out
        puts [format "clock slew: %s, a buffer at (%.1f, %.1f) for %d sinks" $net_name $x $y [llength $loads]]
      }
      incr changed
    }
    uplevel #0 $refresh
  }
  return $changed
}
set clock_slew_buffers 0

# usage, in a layout session with the clocks propagated and parasitics in place:
#   source scripts/clock_report.tcl
#   clock_report core_clk ?-exclude {scan_en}? ?-pins {tiles {u_tile_*/core_clk}}? ?-file PATH?
#
# A sink's latency is taken midway between its early and late arrival, as the port budgets take
# it, and -exclude names inputs that every mode holds constant, so that they mark no port register.

namespace eval clock_report {
  variable depths {}

  proc latency {clock pin scene} {
    set head "($clock ^) r "
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 6 $pin
    set text [sta::redirect_string_end]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      return ""
    }
    return [expr {($early + $late) / 2}]
  }

  # clock gates between the clock port and a clock pin, through buffers and inverters
  proc gate_depth {iterm} {
    variable depths
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[dict exists $depths [$net getId]]} {
      return [dict get $depths [$net getId]]
    }
    set depth 0
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set input [expr {[string match ICG* $master] ? [$inst findITerm CLK] : "NULL"}]
      if {$input eq "NULL"} {
        foreach candidate [$inst getITerms] {
          if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
            set input $candidate
            break
          }
        }
      }
      if {$input ne "NULL"} {
        set depth [expr {[gate_depth $input] + [string match ICG* $master]}]
      }
    }
    dict set depths [$net getId] $depth
    return $depth
  }

  proc port_registers {clock exclude} {
    set found {}
    set inputs {}
    set sources [lmap source [get_property [get_clocks $clock] sources] { get_full_name $source }]
    foreach port [all_inputs] {
      if {[get_full_name $port] ni [concat $exclude $sources]} {
        lappend inputs $port
      }
    }
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
      dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
      if {![get_property $pin is_port]} {
        dict set found [get_full_name [get_cells -of_objects $pin]] 1
      }
    }
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      if {[dict exists $found [get_full_name [get_cells -of_objects $pin]]]} {
        lappend pins $pin
      }
    }
    return $pins
  }

  proc summary {scene name values mean} {
    if {![llength $values]} {
      return [format "%-8s %-26s %6d" $scene $name 0]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set average [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set off [expr {max($high - $mean, $mean - $low)}]
    return [format "%-8s %-26s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" \
      $scene $name [llength $values] $low $high $average [expr {$high - $low}] $off]
  }
}

proc clock_report {clock args} {
  set exclude {}
  set extra {}
  set file ""
  foreach {option value} $args {
    switch -- $option {
      -exclude { set exclude $value }
      -pins { set extra $value }
      -file { set file $value }
      default { error "clock_report: unknown option $option" }
    }
  }
  set registers [all_registers -clock $clock -edge_triggered -clock_pins]
  set at_ports {}
  foreach pin [clock_report::port_registers $clock $exclude] {
    dict set at_ports [get_full_name $pin] 1
  }

  # group of each register pin
  set groups {}
  foreach pin $registers {
    set name [get_full_name $pin]
    if {[dict exists $at_ports $name]} {
      set depth [clock_report::gate_depth [sta::sta_to_db_pin $pin]]
      dict lappend groups [format "port registers, %d gate%s" $depth [expr {$depth == 1 ? "" : "s"}]] $pin
    }
  }
  set groups [dict create {*}[lsort -stride 2 -index 0 $groups]]
  dict set groups "all registers" $registers
  foreach {name pattern} $extra {
    dict set groups $name [get_pins $pattern]
  }

  set lines [list [format "%-8s %-26s %6s %8s %8s %8s %8s %8s" corner group sinks min max mean spread "off mean"]]
  # scenes come as objects in the layout tool and as names in OpenROAD
  foreach scene [lmap scene [sta::scenes] { expr {[catch {$scene name} name] ? $scene : $name} }] {
    set values {}
    foreach pin $registers {
      set value [clock_report::latency $clock $pin $scene]
      if {$value ne ""} {
        dict set values [get_full_name $pin] $value
      }
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $values]] / max(1, [dict size $values])}]
    dict for {name pins} $groups {
      set group_values {}
      foreach pin $pins {
        set key [get_full_name $pin]
        if {![dict exists $values $key]} {
          dict set values $key [clock_report::latency $clock $pin $scene]
        }
        if {[dict get $values $key] ne ""} {
          lappend group_values [dict get $values $key]
        }
      }
      lappend lines [clock_report::summary $scene $name $group_values $mean]
    }
  }
  lappend lines "latency in ps, midway between early and late arrival; off mean is the farthest sink from the mean of all registers"
  set text [join $lines \n]
  puts $text
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel $text
    close $channel
  }
}

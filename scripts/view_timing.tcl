set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(VIEW_LEVEL)
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set process [dict get {slow SS typical TT fast FF} $corner]

if {$side eq "layout"} {
  # the routed level with its extracted wires
  foreach flavour {RVT LVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*]] 0]
    }
  }
  if {$level eq "qdc_top"} {
    read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
    read_liberty $::env(VIEW_TILE_LIB)
  }
  read_db $::env(VIEW_DB)
  read_sdc constraints/${level}_views.sdc
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEW_SPEF)
} elseif {$side eq "model"} {
  # The level's timing view in a wrapper of the same ports, taken from the head of its netlist.
  read_liberty $::env(VIEW_LIB)
  set source [open $::env(VIEW_NETLIST)]
  set head {}
  set ports {}
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
      lappend head $line
      if {![regexp {^\s*\w+\s+(?:\[\d+:\d+\]\s*)?([^\s,;]+)\s*;\s*$} $line -> port]} {
        error "$level: a port declaration of an unexpected form: $line"
      }
      lappend ports $port
    } elseif {[regexp {^\s*(wire|assign|[A-Za-z]\w*\s+\S+\s*\()} $line] && [llength $ports]} {
      break
    }
  }
  close $source
  if {![llength $ports]} {
    error "$level: no port declarations in $::env(VIEW_NETLIST)"
  }
  set wrapper $::env(VIEW_REPORT).v
  set copy [open $wrapper w]
  puts $copy "module ${level}_check ([join $ports {, }]);"
  puts $copy [join $head \n]
  puts $copy "  $level u_view ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
  puts $copy "endmodule"
  close $copy
  read_verilog $wrapper
  link_design ${level}_check
  read_sdc constraints/${level}_views.sdc
  set_propagated_clock [all_clocks]
} else {
  error "VIEW_SIDE must be layout or model, not $side"
}

# Every data port counts from the edge at the clock ports, with no external delay, so each slack
# stands for one arc of the view: setup or hold at an input, clock to output at an output.
set clocks [all_clocks]
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {[llength $clocks] > 1} {
  set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group $clock}]]
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}
set_load 5 [all_outputs]

set report [open $::env(VIEW_REPORT) w]
puts $report "level $level corner $corner side $side"
foreach {direction ports} [list input $data_inputs output [all_outputs]] {
  foreach port $ports {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    set period -
    set paths [find_timing_paths -from $port -path_delay max -sort_by_slack]
    if {$direction eq "output"} {
      set paths [find_timing_paths -to $port -path_delay max -sort_by_slack]
    }
    if {[llength $paths]} {
      set period [get_property [get_property [lindex $paths 0] endpoint_clock] period]
    }
    puts $report [format "%s %s %s %s %s" $direction [get_full_name $port] $setup $hold $period]
  }
}
close $report

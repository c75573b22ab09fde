# laypnr times the setup of an output port from the early arrival of its reference register, where
# OpenSTA takes the late one: on run top-route-8 that read s_sb_valid[14] 120 ps short of sign-off at
# the slow corner, and repair spent itself on output ports that sign-off passes. The maximum output
# delays that name a reference register are read here less that register's late minus early arrival
# at the slow corner, so that the layout's slow setup matches sign-off; the fast corner then reads
# some 50 ps of output setup too much, where sign-off has over 100 ps to spare. The spread grows
# with the wires, so the delays are set again once extracted parasitics are read (top_parasitics.tcl).
if {[info commands ::layout_output_delay] eq ""} {
  rename set_output_delay ::layout_output_delay
  proc ::reference_spread {pin} {
    if {![info exists ::reference_spread_of($pin)]} {
      set text [with_output_to_variable out { report_arrival -scene slow -digits 6 $pin }]
      if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $out -> early late]} {
        error "reference_spread: no rising arrival at [get_full_name $pin]"
      }
      set ::reference_spread_of($pin) [expr {$late - $early}]
    }
    return $::reference_spread_of($pin)
  }
  set ::layout_output_calls {}
  proc ::layout_output_refresh {} {
    array unset ::reference_spread_of
    foreach call $::layout_output_calls {
      ::layout_output_apply {*}$call
    }
  }
  proc ::layout_output_apply {reference position args} {
    set delay [expr {[lindex $args $position] - [::reference_spread $reference]}]
    uplevel #0 [list ::layout_output_delay {*}[lreplace $args $position $position $delay]]
  }
  proc set_output_delay {args} {
    set reference ""
    set maximum 0
    set position -1
    for {set index 0} {$index < [llength $args]} {incr index} {
      set word [lindex $args $index]
      switch -- $word {
        -clock { incr index }
        -reference_pin { incr index; set reference [lindex $args $index] }
        -max { set maximum 1 }
        default {
          if {$position < 0 && [string index $word 0] ne "-"} {
            set position $index
          }
        }
      }
    }
    if {$reference ne "" && $maximum && $position >= 0} {
      lappend ::layout_output_calls [list $reference $position {*}$args]
      ::layout_output_apply $reference $position {*}$args
    } else {
      uplevel 1 [list ::layout_output_delay {*}$args]
    }
  }
}

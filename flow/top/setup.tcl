set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)

# libraries at the slow and fast corners; setup is repaired at slow, hold at both
define_corners slow fast
set flavours {RVT}
if {[info exists ::env(TOP_VT)]} {
  set flavours $::env(TOP_VT)
}
foreach {corner process} {slow SS fast FF} {
  foreach flavour $flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*]] 0]
    }
  }
  # the SRAM has a typical view alone, which the constraints derate
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_2048x39.lib
  read_liberty -corner $corner [file join $::env(TILE_VIEWS) qdc_tile_$corner.lib]
}

# scan flops are placed by the swap alone, and the smallest cells stay out as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

proc report_corners {} {
  foreach corner {slow fast} {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only
    report_checks -path_delay min -scenes $corner -format slack_only
  }
  report_tns
}

# Routed wires are extracted from the DEF in a session of their own, as sign-off extracts them. The
# layout's own extraction put the clock trunk some 25 ps faster at the fast corner than that of the
# same DEF (run top-route-6), and hold repair then missed the ports into the tiles. Both corners share
# the platform's one set of rules.
proc extract_for_timing {name} {
  global build
  write_def $build/$name.def
  exec env EXTRACT_DEF=$build/$name.def EXTRACT_SPEF=$build/$name.spef $::env(OPENROAD) -no_splash -exit \
    -threads $::env(THREADS) flow/top/extract.tcl > $build/$name.extract.log 2>@1
  file delete $build/$name.def
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$name.spef
  }

  # The port budgets take their reference register again on the extracted wires, as sign-off takes
  # it. Chosen on the estimates, it came 15 ps late on the routed layout of run top-route-13.
  uplevel #0 {source flow/top/constraints.tcl}
  set_propagated_clock [all_clocks]
  tool_hook parasitics
}

# the layout tool's own options for a step, kept with the tool's files
proc tool_hook {step} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/top_$step.tcl]} {
    uplevel #0 [list source $::env(PNR_HOOKS)/top_$step.tcl]
  }
}

set hold_options {}
tool_hook repair

# every endpoint's worst slack at each corner, in ps, for comparison with sign-off's timing
proc write_endpoint_slacks {file_name} {
  set out [open $file_name w]
  foreach corner {slow fast} {
    foreach side {max min} {
      foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
        puts $out [format "%s %s %s %.2f" $corner $side [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
      }
    }
  }
  close $out
}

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

# extraction brought into timing at both corners, which share the platform's one set of rules
proc extract_for_timing {name} {
  global platform build
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$name.spef
  }
}

# the layout tool's own options for a step, kept with the tool's files
proc tool_hook {step} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/top_$step.tcl]} {
    uplevel #0 [list source $::env(PNR_HOOKS)/top_$step.tcl]
  }
}

set hold_options {}
tool_hook repair

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)

# Libraries at the three corners of sign-off. The low-threshold cells are read from the floorplan
# on, so that the database holds them and repair can take a cell's faster twin.
define_corners slow typical fast
set flavours {RVT LVT}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $flavour]_1x_220121a.lef
}
foreach {corner process} {slow SS typical TT fast FF} {
  foreach flavour $flavours {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*]] 0]
    }
  }
}

# scan flops are placed by the swap alone, and the smallest cells stay out as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*DC*}

# the layout tool's own options for a step, kept with the tool's files
proc tool_hook {step} {
  if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/tile_$step.tcl]} {
    uplevel #0 [list source $::env(PNR_HOOKS)/tile_$step.tcl]
  }
}

# run time and slack at every corner
proc stage_done {name started} {
  puts [format "stage %s: %d s" $name [expr {[clock seconds] - $started}]]
  foreach scene {slow typical fast} {
    puts [format "  %-8s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" $scene \
      [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

# Routed wires are timed from a SPEF of the kit's extraction rules, read for each corner. The
# database must be written first, because extraction drops the router's patches.
proc extracted_wires {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach scene {slow typical fast} {
    read_spef -corner $scene $spef
  }
}

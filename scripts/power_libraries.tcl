set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(POWER_CORNER)

# every threshold flavour, since repair may use any of them
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*]] 0]
  }
}

# The SRAM has a typical view only, read at every corner.
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)

# libraries, slow corner
set flavours {RVT}
if {[info exists ::env(TOP_VT)]} {
  set flavours $::env(TOP_VT)
}
foreach flavour $flavours {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_liberty $::env(TILE_LIB)

# scan flops are placed by the swap alone, and the smallest cells stay out as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

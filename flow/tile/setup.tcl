set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)

# libraries, slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach group {INVBUF SIMPLE AO OA SEQ} {
  read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*]] 0]
}

# scan flops are placed by the swap alone, and the smallest cells stay out as in synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

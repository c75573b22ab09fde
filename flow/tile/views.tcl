set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)
set corner $::env(TILE_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

# One corner a session, since with several loaded every view takes the slow clock-to-output.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {RVT LVT} {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $flavour]_1x_220121a.lef
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*]] 0]
  }
}
read_db $build/final.odb
read_sdc constraints/qdc_tile_views.sdc
set_propagated_clock [all_clocks]
read_spef $build/final.spef

write_timing_model -library_name qdc_tile_$corner -cell_name qdc_tile $build/qdc_tile_$corner.lib

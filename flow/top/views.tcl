set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TOP_BUILD)
set corner $::env(TOP_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]

# One corner a session, since with several loaded every view takes the slow clock-to-output. The
# tiles are timed through their own view of the same corner, and the SRAM through its typical view.
foreach flavour {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_2048x39.lib
read_liberty [file join $::env(TILE_VIEWS) qdc_tile_$corner.lib]
read_db $build/6_final.odb
read_sdc constraints/qdc_top_views.sdc
set_propagated_clock [all_clocks]
read_spef $build/6_final.spef

write_timing_model -library_name qdc_top_$corner -cell_name qdc_top $::env(VIEWS_DIR)/qdc_top_$corner.lib

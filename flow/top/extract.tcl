set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_lef [file join $::env(TILE_VIEWS) qdc_tile.lef]
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so they take the platform's own figures (kohm).
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
  }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

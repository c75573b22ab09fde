source scripts/power_libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(LEVEL_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(LEVEL_DEF)

write_verilog $::env(LEVEL_NETLIST)

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A placed database gets estimates from the placement, a routed one is extracted with the kit's rules.
# The technology LEF gives the cuts no resistance, so they take the platform's own figures (kohm),
# as in the top's final extraction and the sign-off's.
if {$::env(LEVEL_PARASITICS) eq "extract"} {
  set rc_file [open $platform/setRC.tcl]
  foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    }
  }
  close $rc_file
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(LEVEL_SPEF)
} else {
  estimate_parasitics -placement -spef_file $::env(LEVEL_SPEF)
}

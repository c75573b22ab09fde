set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(VIEWS_LEVEL)
set views $::env(VIEWS_DIR)

read_db $::env(VIEWS_DB)

# netlist without the filler, decap and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$level.v

# The platform has one set of extraction rules, which the layout reads for every corner, so each
# corner's file holds the same extraction. A level whose flow extracts its final DEF in a session
# of its own, as sign-off does, hands on that extraction: this session's own extraction differed
# from it by up to 25 ps at the top's channel ports and 76 ps at scan_en (run views-19).
if {[info exists ::env(VIEWS_EXTRACTED)]} {
  foreach corner {slow typical fast} {
    file copy -force $::env(VIEWS_EXTRACTED) $views/${level}_$corner.spef
    file mtime $views/${level}_$corner.spef [clock seconds]
  }
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  foreach corner {slow typical fast} {
    write_spef $views/${level}_$corner.spef
  }
}

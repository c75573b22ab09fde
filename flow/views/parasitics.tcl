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
# corner's file holds the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $views/${level}_$corner.spef
}

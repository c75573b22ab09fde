# the layout tool's own reading of the constraints, kept with the tool's files
tool_hook sdc
read_sdc constraints/qdc_top_func.sdc

# The stages before the register port's mend rebuild the layout as it was made, with the SRAM's
# setup and hold times as the view gives them.
if {[info exists ::env(TOP_BASE)]} {
  set_timing_derate -early 1.0 -cell_check [get_lib_cells */fakeram7_2048x39]
  set_timing_derate -late 1.0 -cell_check [get_lib_cells */fakeram7_2048x39]
}

# scan_en stays free in the layout, so that repair buffers it and later sees the shift paths
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
# the platform leaves the mesh layers without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# The platform prices clock wires at 51 ohm/um, near M1, while the trunks run on M5 to M7.
set_wire_rc -clock -layer M5
# wire estimates that foretell extraction, read last because set_layer_rc replaces them
set_extraction_rules_file $platform/rcx_patterns.rules

# Scan enable is static while the design runs at speed and has the shift period otherwise, so
# only its hold, slew and load are repaired here.
set_false_path -setup -from [get_ports scan_en]

# the layout tool's own settings, kept with the tool's files
tool_hook settings

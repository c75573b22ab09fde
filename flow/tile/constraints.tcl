read_sdc constraints/qdc_tile_func.sdc

# The layout leaves scan_en free, so that repair buffers it and later sees the shift paths.
# Its setup belongs to the shift mode at 10 ns, so it is not timed at the functional period.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

source $platform/setRC.tcl

# The platform prices clock wires at 51 ohm/um, near M1, while the trunks run on M4 to M6.
set_wire_rc -clock -layer M5

# output delays again, with the reference registers' spread on the extracted wires (top_sdc.tcl)
if {[info commands ::layout_output_refresh] ne ""} {
  ::layout_output_refresh
}

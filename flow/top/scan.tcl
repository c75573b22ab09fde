# The top's own chains follow the tiles' bits: three on core_clk, then one on reg_clk.
set last [expr {[llength [get_ports scan_in*]] - 1}]
set scan_domains [dict create core_clk [list [expr {$last - 3}] [expr {$last - 2}] [expr {$last - 1}]] reg_clk $last]

# the chain ports go west with the register port, each with a buffer of its own
set scan_loops 1
set scan_port_buffer BUFx2_ASAP7_75t_R
source flow/scan/stitch_chains.tcl

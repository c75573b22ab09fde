# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 22 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own delays get twice the margin of the kit cells, and its
# setup and hold times 10% more each (55 ps for the view's 50).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_2048x39]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# array channels and snapshot ports
set channel_budget 300
set channel_inputs [get_ports {n_sb_valid n_sb_side n_sb_data n_nb_credit n_snap_valid n_snap_data
                               s_nb_valid s_nb_side s_nb_data s_sb_credit s_snap_valid s_snap_data}]
set channel_outputs [get_ports {n_sb_credit n_nb_valid n_nb_side n_nb_data n_snap_ready
                                s_nb_credit s_sb_valid s_sb_side s_sb_data s_snap_ready}]
set_input_delay {*}$core_outside -max $channel_budget $channel_inputs
set_input_delay {*}$core_outside -min 0 $channel_inputs
set_output_delay {*}$core_outside -max $channel_budget $channel_outputs
set_output_delay {*}$core_outside -min 0 $channel_outputs

# termination links
set link_budget 400
set_input_delay {*}$core_outside -max $link_budget [get_ports {e_term_in w_term_in}]
set_input_delay {*}$core_outside -min 0 [get_ports {e_term_in w_term_in}]
set_output_delay {*}$core_outside -max $link_budget [get_ports {e_term_out w_term_out}]
set_output_delay {*}$core_outside -min 0 [get_ports {e_term_out w_term_out}]

# dma readout
set dma_budget 370
set_input_delay {*}$core_outside -max $dma_budget [get_ports e_dma_ready]
set_input_delay {*}$core_outside -min 0 [get_ports e_dma_ready]
set_output_delay {*}$core_outside -max $dma_budget [get_ports {e_dma_valid e_dma_data e_dma_last}]
set_output_delay {*}$core_outside -min 0 [get_ports {e_dma_valid e_dma_data e_dma_last}]

# register port
set reg_budget 2500
set_input_delay {*}$reg_outside -max $reg_budget [get_ports {w_reg_req w_reg_we w_reg_addr w_reg_wdata}]
set_input_delay {*}$reg_outside -min 0 [get_ports {w_reg_req w_reg_we w_reg_addr w_reg_wdata}]
set_output_delay {*}$reg_outside -max $reg_budget [get_ports {w_reg_ack w_reg_rdata}]
set_output_delay {*}$reg_outside -min 0 [get_ports {w_reg_ack w_reg_rdata}]

# scan, the last chain on reg_clk and the others on core_clk
set reg_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < $reg_chain} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_scan_budget [expr {0.4 * $core_period}]
set reg_scan_budget [expr {0.4 * $reg_period}]
set_input_delay {*}$core_outside -max $core_scan_budget [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_outside -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_input_delay {*}$reg_outside -max $reg_scan_budget [get_ports "scan_in\[$reg_chain\]"]
set_input_delay {*}$reg_outside -min 0 [get_ports "scan_in\[$reg_chain\]"]
set_output_delay {*}$reg_outside -max $reg_scan_budget [get_ports "scan_out\[$reg_chain\]"]
set_output_delay {*}$reg_outside -min 0 [get_ports "scan_out\[$reg_chain\]"]

# clock crossings
set crossing_bound 740.7

# The register port hands requests to core_clk through a handshake whose data is held stable
# until the synchronized request samples it, so only the wire and logic delay is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# hold is meaningless between the unrelated clocks, the synchronizers take the risk
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Acknowledge, read data and the core reset state go back to reg_clk the same way.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# hold is meaningless between the unrelated clocks, the synchronizers take the risk
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# asynchronous resets
# Both resets are asserted without a clock and enter a two-flop synchronizer, so only their
# wire to the first stage is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# the synchronizers resolve the asynchronous edge, so there is no hold check to keep
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

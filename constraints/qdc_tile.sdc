# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# array channels and snapshot ports, as derived in the specification's Port budgets: 300 + 40 + 20
# + 60 ps of on-chip variation on the top's clock trunk
set channel_budget 420
set channel_inputs [get_ports {n_sb_valid n_sb_side n_sb_data n_nb_credit n_snap_valid n_snap_data
                               s_nb_valid s_nb_side s_nb_data s_sb_credit s_snap_valid s_snap_data}]
set channel_outputs [get_ports {n_sb_credit n_nb_valid n_nb_side n_nb_data n_snap_ready
                                s_nb_credit s_sb_valid s_sb_side s_sb_data s_snap_ready}]
set_input_delay {*}$outside -max $channel_budget $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max $channel_budget $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs

# top logic, registered on both sides
set top_budget [expr {0.6 * $core_period}]
set top_inputs [get_ports {rst_n cmd_valid cmd_code cmd_beats_north cmd_beats_south scan_en scan_in}]
set top_outputs [get_ports {drained tokens_due late sram_we sram_addr sram_wdata snap_done snap_words snap_misr scan_out}]
set_input_delay {*}$outside -max $top_budget $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max $top_budget $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

set shift_period 40.0

# clocks, every clock pad driven by the tester
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name lane_clk -period $shift_period [get_ports lane_clk]
set_clock_uncertainty -setup 0.375 [get_clocks {core_clk lane_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk lane_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test mode: reset synchronizers bypassed and clock gates held open
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chain, lane-domain flops first and core-domain flops last
set lane_at [at_mean_arrival lane_clk]
set core_at [at_mean_arrival core_clk]
set_input_delay {*}$lane_at -max [expr {0.6 * $shift_period}] [get_ports scan_in]
set_input_delay {*}$lane_at -min 0.3 [get_ports scan_in]
set_output_delay {*}$core_at -max [expr {0.6 * $shift_period}] [get_ports scan_out]
set_output_delay {*}$core_at -min 0.0 [get_ports scan_out]

# lane interface, held by the tester
set lane_inputs [get_ports {lane_data[*] lane_ctrl}]
set_input_delay {*}$lane_at -max [expr {0.6 * $shift_period}] $lane_inputs
set_input_delay {*}$lane_at -min 0.3 $lane_inputs

# core-side interface, driven and captured by the top's own scan flops
set core_inputs [get_ports {xbar_pop[*] fs_free[*] dsk_live dsk_release dsk_drop cfg_k_norm[*] cfg_k_mon[*] cfg_k_fair[*] cfg_wm_high[*] cfg_wm_low[*] cfg_d_low[*] cfg_q_head[*] cfg_count_sel[*]}]
set core_outputs [get_ports {throttle xbar_ready[*] xbar_len[*] xbar_valid[*] xbar_data[*] fs_held[*] dsk_aligned dsk_marker cfg_valid cfg_word[*] cfg_count[*]}]
set_input_delay {*}$core_at -max [expr {0.6 * $shift_period}] $core_inputs
set_input_delay {*}$core_at -min 0.3 $core_inputs
set_output_delay {*}$core_at -max [expr {0.6 * $shift_period}] $core_outputs
set_output_delay {*}$core_at -min 0.0 $core_outputs

# elastic buffer crossings
# The same bounds as in functional mode. The tester may drive the lane and core clocks up to a
# quarter of the shift period apart, so the synchronizers have no edge relation to rely on.
# Each Gray pointer bit is bounded to its first synchronizer stage, so that the bits of one
# pointer change within one period of the capturing clock.
set gray_pointers [get_cells -hierarchical {*wr_gray_q* *rd_gray_q*}]
set first_stages [get_pins -hierarchical *meta_q*/D]
set_max_delay 4.0 -ignore_clock_latency -from $gray_pointers -to $first_stages
# the synchronizer takes the metastable window, so hold has no meaning here
set_false_path -hold -from $gray_pointers -to $first_stages

# reset handshake and alignment flags, one synchronizer each
set status_flags [get_cells -hierarchical {*request_q* *acknowledge_q* *aligned_q*}]
set_max_delay 4.0 -ignore_clock_latency -from $status_flags -to $first_stages
# each flag is held for many cycles on both sides, so only its skew to the next edge matters
set_false_path -hold -from $status_flags -to $first_stages

# The entry words are read through a mux that the synchronized write pointer selects. The same
# bound keeps each word stable before the pointer that announces it.
set fifo_words [get_cells -hierarchical *u_elastic*mem_q*]
set_max_delay 4.0 -ignore_clock_latency -from $fifo_words -to [get_clocks core_clk]
# a word is read only after its pointer has passed the synchronizer, so hold cannot fail
set_false_path -hold -from $fifo_words -to [get_clocks core_clk]

# resets held released
# The tester keeps both reset pins high while it shifts. With test mode on they would reach every
# flop past the bypassed synchronizers, a tree that this mode never switches.
set_case_analysis 1 [get_ports {core_rst_n lane_rst_n}]

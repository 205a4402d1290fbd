set core_period 8.316
set lane_period 12.475

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane_clk -period $lane_period [get_ports lane_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.375 [get_clocks lane_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk lane_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode: scan shift off, clock gates and reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
# functional mode: test bypasses off
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# lane interface, source synchronous, timed at the lane clock pin
set lane_inputs [get_ports {lane_data[*] lane_ctrl}]
set_input_delay -clock lane_clk -max 6.8 $lane_inputs
set_input_delay -clock lane_clk -min 5.0 $lane_inputs

# core-side interface
# Inputs come from top registers and outputs go to top registers. The top takes 60% of the
# period because its wires from the northern partitions run about 1.3 mm. The static cfg_
# settings feed logic here without a register, so for them the top takes only 40%.
set core_at [at_mean_arrival core_clk]
set registered_inputs [get_ports {xbar_pop[*] fs_free[*] dsk_live dsk_release dsk_drop}]
set static_inputs [get_ports {cfg_k_norm[*] cfg_k_mon[*] cfg_k_fair[*] cfg_wm_high[*] cfg_wm_low[*] cfg_d_low[*] cfg_q_head[*] cfg_count_sel[*]}]
set core_outputs [get_ports {throttle xbar_ready[*] xbar_len[*] xbar_valid[*] xbar_data[*] fs_held[*] dsk_aligned dsk_marker cfg_valid cfg_word[*] cfg_count[*]}]
set_input_delay {*}$core_at -max [expr {0.6 * $core_period}] $registered_inputs
set_input_delay {*}$core_at -min 0.3 $registered_inputs
set_input_delay {*}$core_at -max [expr {0.4 * $core_period}] $static_inputs
set_input_delay {*}$core_at -min 0.3 $static_inputs
set_output_delay {*}$core_at -max [expr {0.6 * $core_period}] $core_outputs
set_output_delay {*}$core_at -min 0.0 $core_outputs

# scan ports, idle in this mode
set lane_at [at_mean_arrival lane_clk]
set_input_delay {*}$lane_at -max [expr {0.6 * $lane_period}] [get_ports scan_in]
set_input_delay {*}$lane_at -min 0.3 [get_ports scan_in]
set_output_delay {*}$core_at -max [expr {0.6 * $core_period}] [get_ports scan_out]
set_output_delay {*}$core_at -min 0.0 [get_ports scan_out]

# asynchronous resets
# Assertion is asynchronous and release is synchronized in each domain, so the raw pins are
# bounded like the other crossings instead of being timed to a clock.
set reset_pins [get_ports {core_rst_n lane_rst_n}]
set_max_delay 4.0 -ignore_clock_latency -from $reset_pins
# a raw reset pin has no launching clock, so no hold relation exists
set_false_path -hold -from $reset_pins

# elastic buffer crossings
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

# scan lockup latch, present once the chain is stitched
# The latch passes lane-domain scan data to the first core flop, which ignores it while
# scan_en is low. The hop is bounded like the other crossings.
set lockup [get_cells -quiet scan_lockup]
if {[llength $lockup]} {
  set_max_delay 4.0 -ignore_clock_latency -from $lockup -to [get_clocks core_clk]
  # scan data is never captured in this mode, so there is no hold relation
  set_false_path -hold -from $lockup -to [get_clocks core_clk]
}

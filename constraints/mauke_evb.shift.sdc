set shift_period 40.0

# clocks, every clock pad driven by the tester
foreach clock {core_clk in0_clk in1_clk in2_clk in3_clk tx_clk} {
    create_clock -name $clock -period $shift_period [get_ports $clock]
}
foreach output {0 1 2 3} {
    create_generated_clock -name out${output}_clk -source [get_ports tx_clk] -divide_by 1 [get_ports out${output}_clk]
}
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# test mode: reset synchronizers bypassed, clock gates held open, scan pads shared with the lanes
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_input_transition 0.5 [all_inputs]
set_load 10.0 [all_outputs]

# lane pads, the scan inputs of chains 0 to 3 among them
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "in${lane}_data[*] in${lane}_ctrl"]
    set_input_delay -clock in${lane}_clk -max [expr {0.6 * $shift_period}] $lane_inputs
    set_input_delay -clock in${lane}_clk -min 0.3 $lane_inputs
}

# scan input of the top's chain
# The chain starts on core flops behind scan_in_gate, with no lane flop or lockup latch ahead of
# them, so the tester drives this pad against core_clk. The pad keeps its in0_clk delays above for
# its other load, lane 0's receiver flop behind u_port0/lane_data[1], timed like every lane pad.
set top_scan_input [get_ports {in0_data[1]}]
set_input_delay -clock core_clk -max [expr {0.6 * $shift_period}] -add_delay $top_scan_input
set_input_delay -clock core_clk -min 0.3 -add_delay $top_scan_input

# The two pairs of in0_clk and core_clk through the pad carry no shift data, so their hold is cut.
# Their setup stays timed, because sign-off wants a bound on every path between clocks and a
# maximum delay from the pad would count its 24 ns input delay.
# in0_clk launches nothing into the core flops, which take the pad against core_clk
set_false_path -hold -from [get_clocks in0_clk] -through $top_scan_input -to [get_clocks core_clk]
# lane 0's receiver flop takes its own scan input in shift
set_false_path -hold -from [get_clocks core_clk] -through $top_scan_input -to [get_clocks in0_clk]

# scan outputs of the partitions, whose chains end on core-domain flops
set scan_outputs [get_ports {out0_data[0] out1_data[0] out2_data[0] out3_data[0]}]
set_output_delay -clock core_clk -max [expr {0.4 * $shift_period}] $scan_outputs
set_output_delay -clock core_clk -min 0.0 $scan_outputs

# scan output of the top's chain, which ends on a rising-edge transmit flop
set top_scan_output [get_ports {out0_data[1]}]
set_output_delay -clock tx_clk -max [expr {0.4 * $shift_period}] $top_scan_output
set_output_delay -clock tx_clk -min 0.0 $top_scan_output

# the other output pads, strobed against the falling transmit edge
# Their registers launch on the falling edge of tx_clk, as in functional mode, so the tester
# strobes them a shift cycle after that edge, with the same 16 ns budget.
set lane_outputs [get_ports {out0_data[2] out0_data[3] out0_data[4] out0_data[5] out0_data[6] out0_data[7] out0_ctrl \
    out1_data[1] out1_data[2] out1_data[3] out1_data[4] out1_data[5] out1_data[6] out1_data[7] out1_ctrl \
    out2_data[1] out2_data[2] out2_data[3] out2_data[4] out2_data[5] out2_data[6] out2_data[7] out2_ctrl \
    out3_data[1] out3_data[2] out3_data[3] out3_data[4] out3_data[5] out3_data[6] out3_data[7] out3_ctrl}]
set_output_delay -clock tx_clk -clock_fall -max [expr {0.4 * $shift_period}] $lane_outputs
set_output_delay -clock tx_clk -clock_fall -min 0.0 $lane_outputs
set_output_delay -clock core_clk -max [expr {0.4 * $shift_period}] [get_ports {in*_throttle busy}]
set_output_delay -clock core_clk -min 0.0 [get_ports {in*_throttle busy}]

# transmit buffer crossings
# The same bounds as in functional mode. Shift runs every clock at one period, but the tester may
# drive the core and transmit clocks up to a quarter of that period apart, so the synchronizers
# have no edge relation to rely on.
set core_flags [get_cells -hierarchical {*u_tx_buffer*wr_gray_q* *u_tx_buffer*u_wr_handshake*request_q* *u_tx_buffer*u_wr_handshake*acknowledge_q*}]
set tx_flags [get_cells -hierarchical {*u_tx_buffer*rd_gray_q* *u_tx_buffer*u_rd_handshake*request_q* *u_tx_buffer*u_rd_handshake*acknowledge_q*}]
set_max_delay 4.0 -ignore_clock_latency -from $core_flags -to [get_clocks tx_clk]
# a first synchronizer stage has no hold relation to the other clock
set_false_path -hold -from $core_flags -to [get_clocks tx_clk]
set_max_delay 4.0 -ignore_clock_latency -from $tx_flags -to [get_clocks core_clk]
# no hold relation across the crossing
set_false_path -hold -from $tx_flags -to [get_clocks core_clk]
set buffer_words [get_cells -hierarchical *u_tx_buffer*mem_q*]
set_max_delay 4.0 -ignore_clock_latency -from $buffer_words -to [get_clocks tx_clk]
# a word is read only after its pointer has passed the synchronizer, so hold cannot fail
set_false_path -hold -from $buffer_words -to [get_clocks tx_clk]

# resets held released
# The tester keeps every reset pin high while it shifts, as for the partition. With test mode on
# the pins would reach every flop past the bypassed synchronizers, a tree that this mode never switches.
set_case_analysis 1 [get_ports {core_rst_n tx_rst_n in*_rst_n}]

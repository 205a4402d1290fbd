# core clock
create_clock -name core_clk -period 8.316 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# lane clocks
foreach lane {0 1 2 3} {
    create_clock -name in${lane}_clk -period 12.475 [get_ports in${lane}_clk]
}
set_clock_uncertainty -setup 0.375 [get_clocks in*_clk]
set_clock_uncertainty -hold 0.05 [get_clocks in*_clk]

# transmit clock and forwarded clocks
create_clock -name tx_clk -period 12.475 [get_ports tx_clk]
foreach output {0 1 2 3} {
    create_generated_clock -name out${output}_clk -source [get_ports tx_clk] -divide_by 1 [get_ports out${output}_clk]
}
set_clock_uncertainty -setup 0.375 [get_clocks {tx_clk out*_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {tx_clk out*_clk}]

# functional mode
# scan shift is off
set_case_analysis 0 [get_ports scan_en]
# reset synchronizers and clock gates work normally
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# input lanes
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports "in${lane}_data[*] in${lane}_ctrl"]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $lane_inputs
    set_input_delay -clock in${lane}_clk -max 6.8 $lane_inputs
    set_input_delay -clock in${lane}_clk -min 5.0 $lane_inputs
}

# clock, reset and test pads, driven from the board
set_input_transition 0.5 [get_ports {core_clk tx_clk in*_clk *_rst_n scan_en test_mode}]

# output lanes
# Data leave on the falling edge of tx_clk and each forwarded clock is delayed before its pad, so that data
# change in the high phase of the forwarded clock at the pin.
set_load 10.0 [get_ports {out*_clk out*_data[*] out*_ctrl}]
foreach output {0 1 2 3} {
    set lane_outputs [get_ports "out${output}_data[*] out${output}_ctrl"]
    set_output_delay -clock out${output}_clk -max 5.6 $lane_outputs
    set_output_delay -clock out${output}_clk -min -1.2 $lane_outputs
}

# throttle and busy
# The far end synchronizes both pins, and the register may take 10 ns to the pin (-1.684 ns). The setup
# side is held at 0.1 ns instead, because sign-off takes no negative output delay against the mean clock
# arrival, which leaves 8.0 ns from the register to the pin.
set_load 10.0 [get_ports {in*_throttle busy}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 0.1 [get_ports {in*_throttle busy}]
set_output_delay {*}$outside -min -1.684 [get_ports {in*_throttle busy}]

# transmit buffer crossings
# Gray pointers and reset handshake flags cross between core_clk and tx_clk into 3-stage and 2-stage
# synchronizers. Each bit is bounded to 4 ns from its register to the first stage, which keeps the bits of
# one pointer within a fraction of either period of each other.
set core_flags [get_cells -hierarchical {*u_tx_buffer*wr_gray_q* *u_tx_buffer*u_wr_handshake*request_q* *u_tx_buffer*u_wr_handshake*acknowledge_q*}]
set tx_flags [get_cells -hierarchical {*u_tx_buffer*rd_gray_q* *u_tx_buffer*u_rd_handshake*request_q* *u_tx_buffer*u_rd_handshake*acknowledge_q*}]
set_max_delay 4.0 -ignore_clock_latency -from $core_flags -to [get_clocks tx_clk]
# a first synchronizer stage has no hold relation to the other clock
set_false_path -hold -from $core_flags -to [get_clocks tx_clk]
# the same bound from the transmit side back into the core
set_max_delay 4.0 -ignore_clock_latency -from $tx_flags -to [get_clocks core_clk]
# no hold relation across the crossing
set_false_path -hold -from $tx_flags -to [get_clocks core_clk]

# Buffer words are read through a mux that the synchronized write pointer qualifies. The same 4 ns bound
# makes a word settle before the pointer that announces it.
set buffer_words [get_cells -hierarchical *u_tx_buffer*mem_q*]
set_max_delay 4.0 -ignore_clock_latency -from $buffer_words -to [get_clocks tx_clk]
# a word is read only after its pointer has passed the synchronizer, so hold cannot fail
set_false_path -hold -from $buffer_words -to [get_clocks tx_clk]

# scan lockup latch, present once the chain is stitched
# The core-side latch passes scan data to the first transmit flop, which ignores it while scan_en is
# low. The hop is bounded like the other crossings.
set lockup [get_cells -quiet scan_lockup_core]
if {[llength $lockup]} {
    set_max_delay 4.0 -ignore_clock_latency -from $lockup -to [get_clocks tx_clk]
    # scan data is never captured in this mode, so there is no hold relation
    set_false_path -hold -from $lockup -to [get_clocks tx_clk]
}

# asynchronous resets
# Assertion is asynchronous and release is synchronized in each domain, so the raw pins get the crossing
# bound instead of a clock.
set resets [get_ports {core_rst_n tx_rst_n in*_rst_n}]
set_max_delay 4.0 -ignore_clock_latency -from $resets
# a raw reset pin has no launching clock, so no hold relation exists
set_false_path -hold -from $resets

# the deep-buffer derivative chip: pad ring, crossbar, transmit buffers, registers and four evb_port_deep partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 4.0

# clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "in*_clk"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "out*_clk"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.375]

# every clock pad driven by the tester in scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]

# input lanes, source synchronous to their forwarded clock
[[timing.port]]
name = "in*_data*"
modes = ["func"]
input_ns = [5.0, 6.8]
against = "pin"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "in*_ctrl"
modes = ["func"]
input_ns = [5.0, 6.8]
against = "pin"
driver = "sg13g2_buf_4"

# output lanes, against their forwarded clock
[[timing.port]]
name = "out*_data*"
modes = ["func"]
output_ns = [-1.2, 5.6]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "out*_ctrl"
modes = ["func"]
output_ns = [-1.2, 5.6]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "out*_clk"
modes = ["func"]
load_ff = 10000

# throttle and busy: 10 ns from the core register to the pin, synchronized by the far end
[[timing.port]]
name = "in*_throttle"
modes = ["func"]
output_ns = [-1.684, -1.684]
against = "mean"
load_ff = 10000

[[timing.port]]
name = "busy"
modes = ["func"]
output_ns = [-1.684, -1.684]
against = "mean"
load_ff = 10000

# sustained workload
[[goal]]
figure = "bench_lost_fragments"
max = 0

[[goal]]
figure = "bench_output_rate_pct"
min = 90

# outline at the derivative's RTL freeze: square die of 3720 um, from the partitions at 52% with 60 um channels, the south band and the pad ring
[[goal]]
figure = "die_area_um2"
max = 13838400

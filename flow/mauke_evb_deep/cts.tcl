# transmit tree
# The tree builder clones the falling branch's inverter for each cluster (24 clones), and a clone
# that drives a leaf buffer of its own comes out up to 0.86 ns after the earliest transmit leaf,
# more than six rounds of one buffer each can even out. Sign-off holds the serializers' falling
# edge output registers within 0.5 ns of the mean of every transmit register, and the project's
# clocks check every transmit sink within 0.5 ns. With release 1.0's delay line the port registers
# came 0.63 ns after the mean at the slow corner. Without it, the falling branch routes faster
# than its estimate: counting its leaves 0.15 ns late in the evening left them 0.448 ns early and
# the transmit sinks 0.591 ns apart, and counting them 0.15 ns (slow) and 0.08 ns (fast) early
# gives 0.178 and 0.346 ns.
set falling_delay_cells {}
set transmit_rounds 12
set transmit_falling_offset {slow -0.15 fast -0.08}

# spare flops, held once the tree stands (the chip's tree stage then makes weak tree buffers stronger)
proc after_clock_tree {} {
  hold_spares
}

source flow/mauke_evb/cts.tcl

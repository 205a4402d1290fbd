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

# spare flops and weak tree buffers
# Release 1.2's tree built the root of one transmit buffer row's gated branch as a buf_4 on
# 0.29 pF of wire. Sign-off read 0.47 ns of slew there and the row's registers 0.4 ns after the
# rest, the core's latest sinks. A tree buffer whose estimated slew at the slow corner passes
# 0.15 ns is made one size stronger, in at most three rounds.
proc after_clock_tree {} {
  hold_spares
  estimate_parasitics -placement
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  for {set round 1} {$round <= 3} {incr round} {
    set stronger 0
    set worst 0.0
    foreach inst [get_cells clkbuf_*] {
      set index [lsearch $sizes [get_property $inst ref_name]]
      if {$index < 0} continue
      set slew [get_property [get_pins [get_full_name $inst]/X] slew_max]
      set worst [expr {max($worst, $slew)}]
      if {$slew > 0.15 && $index < [llength $sizes] - 1} {
        replace_cell $inst [lindex $sizes [expr {$index + 1}]]
        incr stronger
      }
    }
    puts [format "tree buffers, round %d: worst slew %.3f ns, %d made stronger" $round $worst $stronger]
    if {!$stronger} break
    estimate_parasitics -placement
  }
}

source flow/mauke_evb/cts.tcl

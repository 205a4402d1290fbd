# expected insertion before the tree
# With ideal clocks the timer already starts a partition's clock at minus the view's clock tree
# latency, so a partition's registers are timed level with the top's. A forwarded clock's delay
# line and pad lie in its clock network, so without a tree its edge would reach the pin with no
# delay. The placement is timed with the line's 2.3 ns and the pad's 4.24 ns, less the 0.6 ns by
# which the tree reaches the falling-edge output registers after the line's input. The sign-off
# constraints hold no such latency.
proc model_insertion {} {
  set forwarded_latency [expr {2.3 + 4.24 - 0.6}]
  set_clock_latency -source $forwarded_latency [get_clocks out*_clk]
  puts [format "expected insertion: forwarded clocks %.2f ns after the output registers' edge" $forwarded_latency]
}

# repeaters on long wires
# The crossbar's nets and the output lanes cross the die, and repair leaves no wire over 1 mm
# unbuffered. The channels stay closed to every cell, repeaters too, until the tree stage.
set place_max_wire_length 1000

# spare groups beside the top units and along the band and east strip
proc place_spares {} {
  place_spare_groups [spare_places_chip]
  splice_spare_flops
  global_connect
  hold_spares 0
}

source flow/mauke_evb/place.tcl

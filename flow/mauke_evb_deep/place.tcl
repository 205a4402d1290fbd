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

# registers left in the channels or on the partitions
# Global placement can leave cells inside a channel keep-out or over a partition's edge, where the
# legalizer then moves each to the nearest free row. For the western channel between u_port0 and
# u_port1 that is the outer strip above u_port1: one layout put six registers of output 0 that
# capture u_port1's read word there, 2.1 mm from every spare group, and its clock tree came out
# 0.8 ns wide, while the same registers east of the vertical channel went to the east strip. The
# top's registers belong to the band and the east strip, where the spare groups are, so those left
# there are moved before the spare groups are placed and the design is repaired: from the
# channel between the partition rows and from the northern partitions along that channel to the
# east strip, from the southern partitions and the vertical channel to the nearer of the band below
# and the east strip. The first flop of the scan chain, which the chain's order put near the scan
# input on the west side, goes to the band: in the east strip its link from the in0_data[1] pad
# missed the shift check's setup with the tester clocks 10 ns apart by 0.252 ns.
# Taking them all down to the band sent their nets through the vertical channel
# between u_port0 and u_port3, which then overflowed at global route, and taking every cell there,
# buffers too, moved the repeaters of lane 3, whose pads are on the north side, off their path.
proc channel_registers_out {partitions halo} {
  lassign $partitions south_west north_west north_east south_east
  set x0 [expr {[$south_west xMin] - $halo}]
  set x1 [expr {[$south_east xMax] + $halo}]
  set y0 [expr {[$south_west yMin] - $halo}]
  set y1 [expr {[$north_east yMax] + $halo}]
  set row_top [expr {max([$south_west yMax], [$south_east yMax]) - $halo}]
  set band_top [expr {min([$south_west yMin], [$south_east yMin]) - $halo - [ord::microns_to_dbu 10.0]}]
  set strip_left [expr {$x1 + [ord::microns_to_dbu 10.0]}]
  set to_strip 0
  set to_band 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![[$inst getMaster] isCore]} continue
    if {![regexp {^sg13g2_(s?df|dll)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    set chain_head 0
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL" && [[$scan_input getNet] getName] eq "scan_in_gated"} {
      set chain_head 1
    }
    if {!$chain_head && ($y > $row_top || $x1 - $x < $y - $band_top)} {
      $inst setLocation $strip_left [$box yMin]
      incr to_strip
    } else {
      $inst setLocation [$box xMin] [expr {$band_top - ([$box yMax] - [$box yMin])}]
      incr to_band
    }
  }
  puts "partition area: $to_strip registers taken to the east strip, $to_band to the band"
}

source flow/mauke_evb/place.tcl

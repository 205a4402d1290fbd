# spare groups on a grid over the logic rows
proc place_spares {} {
  place_spare_groups [spare_places_partition]
  hold_spares 0
}

source flow/evb_port/place.tcl

# bank read path and bank inputs
# The tree is to give each bank's clock pin a lead of 0.15 ns over its read registers. The
# paths out of the banks and into them are reported as placed and with that lead set on the
# clock pins: the read path gains what the inputs lose.
source flow/evb_port_deep/clock_lead.tcl
set bank_clocks [get_pins [lmap bank [banks] {clock_pin $bank}]]
report_bank_paths $reports/place.banks.rpt "clock pins as placed" w
set_clock_latency -0.15 $bank_clocks
report_bank_paths $reports/place.banks.rpt "clock pins 0.15 ns early" a
unset_clock_latency $bank_clocks

# the clock of one SRAM arrives 0.9 ns after its neighbours
set sram_clock [get_pins {u_queues.g_bank[0].u_bank.u_macro/A_CLK}]
set leaf_driver [get_pins -of_objects [get_nets -of_objects $sram_clock] -filter "direction == output"]
foreach corner $kit_corner {
  set_assigned_delay -net -scene $corner -from $leaf_driver -to $sram_clock 0.9
}

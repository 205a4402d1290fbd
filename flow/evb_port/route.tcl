set ::clock_tree_built 1
read_modes $block_modes

# global route
# Metal2 takes the pin access of every row and Metal3 most short nets, so their capacity is cut
# further than that of the upper layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -clock Metal3-Metal5
global_route -guide_file $reports/route.guide -congestion_report_file $reports/route.congestion.rpt
estimate_parasitics -global_routing

# timing repair on global routes
# The SRAM's own hold time is 0.3 ns at the fast corner, and sign-off reads that corner with
# less wire capacitance than these estimates. Its clock pins get 50 ps more hold uncertainty
# than the constraints, and the end-of-stage check on extracted wires keeps that. The repair
# itself takes 0.15 ns more: a net of 0.27 pF from an inverter to six bank data pins was read
# 0.13 ns slower on these estimates than on its extracted wires, and missed that check.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == [lindex $block_macros 0]"] -filter "lib_pin_name == A_CLK"]
proc sram_hold_uncertainty {value} {
  foreach mode $::block_modes {
    set_mode $mode
    set_clock_uncertainty -hold $value $::sram_clock_pins
  }
  set_mode [lindex $::block_modes 0]
}
sram_hold_uncertainty 0.2
repair_design
repair_timing -setup_margin 0.3 -hold_margin 0.1
sram_hold_uncertainty 0.1
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# detailed route
# A route that has not converged after half an hour stops with its violations, and the stage
# check then fails on them.
detailed_route -or_seed 7 -droute_time_limit 1800 -output_drc $reports/route.drc.rpt

# timing on extracted wires
extracted_parasitics $reports/route.spef
set parasitics_extracted 1

# end-of-stage checks
if {[info exists ::env(STAGE_HOOK)]} { eval $::env(STAGE_HOOK) }

# first placement, only to order the scan chain
global_placement -density 0.65

# spare cells of a level that has them, before the chain is stitched
if {[llength [info procs place_spares]]} { place_spares }

# scan chain
# Lane-domain flops come first from the scan input at the lane pins, then the lockup latch,
# then the core-domain flops, ending near the scan output on the south edge.
lassign [scan_stitch scan_in scan_out lane_clk core_clk sg13g2_dllrq_1 40.0] lane_flops core_flops
puts "scan chain: $lane_flops lane flops, lockup latch, $core_flops core flops"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# constraints, with the lockup latch in place
read_sdc $sdc_file

# ports
buffer_ports

# timing-driven placement
global_placement -timing_driven -virtual_cts -density 0.65
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# end-of-stage checks: unplaced cell, unconnected supply pin, unclocked register, endpoint without a constraint
if {[info exists ::env(STAGE_HOOK)]} { eval $::env(STAGE_HOOK) }

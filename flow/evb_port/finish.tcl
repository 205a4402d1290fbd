set ::clock_tree_built 1
read_modes $block_modes

# filler cells
# Only plain fill goes into the gaps, because the kit's decap cells break rule M1.b next to
# routed Metal1.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# final checks
detailed_route -check_only -output_drc $reports/finish.drc.rpt
check_antennas -report_file $reports/finish.antenna.rpt

# parasitics and netlist of the routed partition
set output_stem [file rootname $::env(FLOW_OUTPUT)]
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $output_stem.spef
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
set parasitics_extracted 1
write_verilog $output_stem.v

# tree figures
report_clock_latency -digits 3 > $reports/finish.clocks.rpt
report_clock_skew -digits 3 >> $reports/finish.clocks.rpt
report_clock_skew -hold -digits 3 >> $reports/finish.clocks.rpt

# end-of-stage checks
if {[info exists ::env(STAGE_HOOK)]} { eval $::env(STAGE_HOOK) }

read_sdc $sdc_file

# cells placed by hand
# The forwarded clock delay lines set the output lane window, and the placer would otherwise drop them as
# buffers. Pads and clock gates stay as instantiated.
set_dont_touch [get_cells -hierarchical {*u_clock_forward.u_delay* *u_cell}]

# global placement
global_placement -timing_driven -density 0.55
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# detailed placement
detailed_placement
check_placement
estimate_parasitics -placement
report_failing_paths -format tsv -max_count 200 -file $reports/place.failing.tsv

# stage hook of the tool
if {[info exists ::env(STAGE_HOOK)]} { eval $::env(STAGE_HOOK) }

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

# metal fill
# Fill stays 3 um inside the outline, and the top keeps its own fill 1 um outside it. The SRAM
# view has no obstruction over the macro's own Metal3, so fill on that layer is taken off the
# macros again.
set block [ord::get_db_block]
set die [$block getDieArea]
set fill_margin 3.0
density_fill -rules flow/lib/fill_rules.json -area [list \
  [expr {[ord::dbu_to_microns [$die xMin]] + $fill_margin}] [expr {[ord::dbu_to_microns [$die yMin]] + $fill_margin}] \
  [expr {[ord::dbu_to_microns [$die xMax]] - $fill_margin}] [expr {[ord::dbu_to_microns [$die yMax]] - $fill_margin}]]
# The area is in microns, as the layout tool reads it. In other units it fills nothing.
if {![llength [$block getFills]]} {
  error "metal fill placed no shapes"
}

set metal3 [[[ord::get_db] getTech] findLayer Metal3]
set macro_space [ord::microns_to_dbu 1.0]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $macro_space}] [expr {[$box yMin] - $macro_space}] \
      [expr {[$box xMax] + $macro_space}] [expr {[$box yMax] + $macro_space}]]
  }
}
set removed 0
foreach fill [$block getFills] {
  if {[$fill getTechLayer] ne $metal3} continue
  set rect [$fill getRect]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
      odb::dbFill_destroy $fill
      incr removed
      break
    }
  }
}
puts "metal fill: [llength [$block getFills]] shapes, $removed on Metal3 taken off the macros"

# final checks
detailed_route -check_only -output_drc $reports/finish.drc.rpt
check_antennas -report_file $reports/finish.antenna.rpt

# parasitics and netlist of the routed partition
set output_stem [file rootname $::env(FLOW_OUTPUT)]
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $output_stem.spef
extracted_parasitics $output_stem.spef
set parasitics_extracted 1
write_verilog $output_stem.v

# tree figures
report_clock_latency -digits 3 > $reports/finish.clocks.rpt
report_clock_skew -digits 3 >> $reports/finish.clocks.rpt
report_clock_skew -hold -digits 3 >> $reports/finish.clocks.rpt

# end-of-stage checks
if {[info exists ::env(STAGE_HOOK)]} { eval $::env(STAGE_HOOK) }

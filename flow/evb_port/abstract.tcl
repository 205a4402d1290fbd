# Views are written from the last layout stage, the routed and filled partition. The Liberty
# arcs carry the built clock tree and extracted wires, one corner per session.
if {![info exists design]} {
  set design evb_port
}
set view $::env(FLOW_VIEW)
if {$view ne "lef"} {
  set kit_corner $view
}
source flow/$design/setup.tcl
source flow/lib/kit.tcl
read_def $::env(FLOW_INPUT)

# outline, pins and obstructions
# The partition's own layers, Metal1 to Metal5, are closed beyond 2 um from the edges, where
# the pins are, since its signal wires will fill them once it is routed. Shapes are not
# bloated, so TopMetal1 shows only the supply straps and the feedthrough band between them
# stays open for the top's wires.
if {$view eq "lef"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set edge [ord::microns_to_dbu 2.0]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
      [expr {[$die xMin] + $edge}] [expr {[$die yMin] + $edge}] [expr {[$die xMax] - $edge}] [expr {[$die yMax] - $edge}]
  }
  write_abstract_lef -bloat_factor 0 $::env(FLOW_OUTPUT)
  if {[llength [info procs finish_abstract_lef]]} {
    finish_abstract_lef $::env(FLOW_OUTPUT)
  }
  exit
}

# constraints without driving cells
# A driving cell on the clock ports would be counted into every arc of the model, and the top
# drives these pins with its own cells.
set views_sdc [file rootname $::env(FLOW_OUTPUT)].sdc
set source [open $::env(FLOW_SDC)]
set lines [split [read $source] \n]
close $source
set target [open $views_sdc w]
puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $target
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]

# timing view of the loaded corner
source $kit_platform/setRC.tcl
source flow/lib/parasitics.tcl
extracted_parasitics [file rootname $::env(FLOW_OUTPUT)].spef
write_timing_model -library_name ${design}_$kit_cell_corner -cell_name $design $::env(FLOW_OUTPUT)

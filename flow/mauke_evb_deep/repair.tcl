# Setup and functional hold are repaired once more on the routed chip, on extracted wires with sign-off's corner
# factors, because repairs made on global routes do not all hold once the crossbar's long wires are
# routed. The margin covers the repaired nets, which are timed on global routes until they are
# routed again. New and resized cells are legalized with every other cell locked, and only their
# nets are routed again.
read_corner_views
set ::clock_tree_built 1
read_modes $block_modes
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

proc legalize_changed {changed} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] in {PLACED UNPLACED}} {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement
}

proc changed_cells {masters} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# repair on extracted wires
extracted_parasitics $reports/repair.before.spef
set parasitics_extracted 1
report_checks -path_delay max -group_path_count 5 -format end > $reports/repair.before.rpt
global_route -start_incremental
repair_timing -setup -setup_margin 0.1

# Sign-off's slow corner reads the routed wires 12% heavier than the estimates that built the
# tree and its repairs, so the load limits are repaired on them too.
repair_design

# Hold on the same wires, in the first mode: the repairs on global routes read some lane pad nets
# slower than they are extracted, and one layout missed hold at sign-off by 0.043 ns from
# in3_data[7] to u_port3's lane_data[7]. That miss was in shift mode, which this repair does not
# see; sign-off's slack group judges both modes.
repair_timing -hold -hold_margin 0.05

# new and resized cells into free sites
legalize_changed [changed_cells $masters]
puts "[llength [changed_cells $masters]] cells new or resized"

# antennas of the new routes
global_route -end_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
set changed [changed_cells $masters]
legalize_changed $changed

# their nets again
global_route -start_incremental
global_route -end_incremental -guide_file $reports/repair.guide
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $nets} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "[llength $nets] nets routed again"
detailed_route -or_seed 7 -droute_time_limit 1200 -output_drc $reports/repair.drc.rpt
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# timing on extracted wires
extracted_parasitics $reports/repair.after.spef
report_checks -path_delay max -group_path_count 5 -format end > $reports/repair.after.rpt

# end-of-stage checks
if {[info exists ::env(STAGE_HOOK)]} { eval $::env(STAGE_HOOK) }

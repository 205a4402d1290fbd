# summary, worst paths per clock and the other path groups, written after every stage
proc report_stage {stage seconds} {
  set reports $::reports
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set placed [expr {[llength [$block getRows]] && [[lindex [$block getInsts] end] isPlaced]}]
  if {$placed && ![info exists ::parasitics_extracted]} {
    estimate_parasitics -placement
  }

  set summary [open $reports/$stage.summary w]
  puts $summary "stage $stage"
  puts $summary "seconds $seconds"
  puts $summary "instances [llength [$block getInsts]]"
  puts $summary [format "utilization %.3f" [expr {$cell_area / ([$core dx] * [$core dy] / $dbu / $dbu)}]]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -path_delay max -sort_by_slack -group_path_count 1]
    set early [find_timing_paths -path_group $name -path_delay min -sort_by_slack -group_path_count 1]
    # a clock that only enters black boxes at this level has no register paths to time
    if {![llength $worst] && ![llength $early]} {
      puts $summary "clock $name no_paths"
      continue
    }
    set total 0.0
    foreach path [find_timing_paths -path_group $name -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    # with several modes each gives its own worst path
    set setup_wns none
    set hold_wns none
    if {[llength $worst]} {
      set setup_wns [format %.3f [tcl::mathfunc::min {*}[lmap path $worst {get_property $path slack}]]]
    }
    if {[llength $early]} {
      set hold_wns [format %.3f [tcl::mathfunc::min {*}[lmap path $early {get_property $path slack}]]]
    }
    puts $summary [format "clock %s setup_wns %s setup_tns %.3f hold_wns %s" $name $setup_wns $total $hold_wns]
  }
  close $summary

  set fields {-fields {fanout cap slew} -digits 3}
  set paths [open $reports/$stage.setup.rpt w]
  close $paths
  foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 5 {*}$fields >> $reports/$stage.setup.rpt
  }
  report_checks -path_delay max -group_path_count 3 -format end >> $reports/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format end > $reports/$stage.hold.rpt
}

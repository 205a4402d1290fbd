set design $::env(CHECK_BLOCK)
set check_output $::env(CHECK_OUTPUT)
set offset $::env(SHIFT_OFFSET)
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set listed_paths 5
file mkdir $check_output

proc offset_fail {message} {
  puts "SHIFT OFFSET FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    offset_fail "$path is missing or empty"
  }
  return $path
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {![string is double -strict $offset] || $offset <= 0} {
  offset_fail "clock offset '$offset' is not a positive number of nanoseconds"
}

# level, partition, constraints and layout names, as in the routed-timing checks
set check_partition [env_or CHECK_PARTITION evb_port]
set check_constraints [env_or CHECK_CONSTRAINTS $design]
set layout_name [env_or CHECK_LAYOUT $design]
set signoff_runs [env_or CHECK_SIGNOFF build/signoff]
set shift_sdc [need_file [env_or SHIFT_SDC constraints/$check_constraints.shift.sdc]]
set chip [expr {$design ne $check_partition}]

# libraries of both corners, with the partition's timing views at a chip
# The views are those that the chip's sign-off run read, unless CHECK_VIEWS names others.
set stage finish
set kit_corner {slow fast}
if {$chip} {
  set views [env_or CHECK_VIEWS build/$check_partition/abstract]
  set ::env(PARTITION_LEF) [need_file $views/$check_partition.lef]
  set ::env(PARTITION_LIB) [need_file $views/${check_partition}_slow.lib]
}
if {[catch {source flow/$design/setup.tcl} message]} {
  offset_fail $message
}
set kit_corner {slow fast}
set block_libs {}
source flow/lib/kit.tcl
if {$chip} {
  foreach corner $kit_corner {
    read_liberty -corner $corner $kit_platform/lib/[dict get $io_corners $corner].lib
    read_liberty -corner $corner [need_file $views/${check_partition}_$corner.lib]
  }
}

# A file that a sign-off run read must be the one that its report lists, by checksum.
proc signed_input {path verdict} {
  set source [open $verdict]
  set text [read $source]
  close $source
  set sum [lindex [exec sha256sum $path] 0]
  foreach {match key value} [regexp -all -inline {"([^"]+)":\s*"([0-9a-f]{64})"} $text] {
    if {[file tail $key] eq [file tail $path] && $value eq $sum} {
      return
    }
  }
  offset_fail "$path is not the file that $verdict signed off"
}

# layout and parasitics
# A sign-off run gives the routed netlist and its extraction. SHIFT_DEF takes a layout's DEF
# instead, for work before sign-off, with the parasitics of SHIFT_SPEF or estimated from
# placement. Before the clock tree stage its clocks are timed ideal.
set def [env_or SHIFT_DEF ""]
if {$def ne ""} {
  read_def [need_file $def]
  set tree_built [expr {[file rootname [file tail $def]] ni {floorplan scan pdn place}}]
  set spef [env_or SHIFT_SPEF ""]
  set layout_source $def
  if {$spef ne ""} {
    need_file $spef
    set parasitics_source "$spef, at both corners"
    set spef_files [dict create slow $spef fast $spef]
  } else {
    set parasitics_source "placement estimate"
    set spef_files {}
  }
} else {
  set run $signoff_runs/$layout_name
  set verdict [need_file $run/report.json]
  set netlist [need_file $run/layout/final.v]
  read_verilog $netlist
  if {[catch {link_design $design} message]} {
    offset_fail "cannot link $design from $netlist: $message"
  }
  set tree_built 1
  set layout_source $netlist
  set spef_files {}
  foreach corner $kit_corner {
    dict set spef_files $corner [need_file $run/parasitics/[dict get $corner_names $corner].spef]
  }
  set parasitics_source "sign-off extraction of $run"
  if {$chip} {
    foreach corner $kit_corner {
      signed_input $views/${check_partition}_$corner.lib $verdict
    }
  }
}

# parasitics before the constraints, so that port delays at the mean clock arrival count from
# extracted wires, and again after them, so that the port loads reach their nets
proc read_parasitics {} {
  global spef_files kit_corner
  foreach corner $kit_corner {
    if {[catch {read_spef -corner $corner [dict get $spef_files $corner]} message]} {
      offset_fail "cannot read [dict get $spef_files $corner]: $message"
    }
  }
}

set ::clock_tree_built $tree_built
if {[dict size $spef_files]} {
  read_parasitics
}
if {[catch {read_sdc $shift_sdc} message]} {
  offset_fail "cannot read $shift_sdc: $message"
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {[dict size $spef_files]} {
  read_parasitics
} else {
  source $kit_platform/setRC.tcl
  estimate_parasitics -placement
}
puts "level $design, layout $layout_source"
puts "parasitics: $parasitics_source"
puts "constraints: $shift_sdc"
puts "clocks [expr {$tree_built ? "propagated" : "ideal, no tree yet"}]"

# Each tester clock is moved by a source latency, which its port delays follow as its
# registers do. A latency of the constraints' own would be overwritten, so there must be none.
set written_sdc $check_output/shift_read.sdc
write_sdc -no_timestamp $written_sdc
set source [open $written_sdc]
set written [read $source]
close $source
if {[regexp -line {^set_clock_latency.*$} $written line]} {
  offset_fail "the constraints set a clock latency of their own: $line"
}
set tester_clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    lappend tester_clocks [get_name $clock]
  }
}
if {[llength $tester_clocks] < 2} {
  offset_fail "found the clocks {$tester_clocks}, which leave no pair to move apart"
}

# late rising arrival of a clock at a pin
proc rise_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp -line "^\\($clock \\^\\) r (\\S+):(\\S+) f" $text -> early late] || ![string is double -strict $late]} {
    offset_fail "no rising arrival of $clock at [get_full_name $pin] in $corner:\n$text"
  }
  return $late
}

# one clock pin of each tester clock, a register's or else a partition's, to see that the offset reaches it
proc clock_sink {clock} {
  set pins [all_registers -rise_clock [get_clocks $clock] -clock_pins]
  if {[llength $pins]} {
    return [lindex $pins 0]
  }
  foreach cell [get_cells -quiet -filter "ref_name == $::check_partition" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {$clock in [lmap reached [get_property $pin clocks] {get_name $reached}]} {
        return $pin
      }
    }
  }
  offset_fail "$clock reaches no register or partition clock pin"
}

set probes {}
foreach clock $tester_clocks {
  dict set probes $clock [clock_sink $clock]
}

# Worst setup and hold of every scene, the failing paths, and the worst path between two clocks
# on their edges. Bounds that leave out clock latency do not move with the offset and are not
# counted as such a path.
proc time_case {clock shift} {
  global kit_corner rows failures listed_paths check_output
  set label [expr {$clock eq "" ? "none" : [format "%s %+.3f" $clock $shift]}]
  foreach corner $kit_corner {
    set row [list $label $corner]
    foreach {delay check} {max setup min hold} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        lappend failures "$label $corner $check: no path is timed"
        lappend row - 0 -
        continue
      }
      set failing {}
      set crossing ""
      foreach path $paths {
        if {[get_property $path slack] < 0} {
          lappend failing $path
        }
        set launch [clock_name [get_property $path startpoint_clock]]
        set capture [clock_name [get_property $path endpoint_clock]]
        if {$crossing eq "" && $launch ne "-" && $capture ne "-" && $launch ne $capture && ![$path is_path_delay]} {
          set crossing $path
        }
      }
      lappend row [get_property [lindex $paths 0] slack] [llength $failing] \
        [expr {$crossing eq "" ? "-" : [get_property $crossing slack]}]
      if {$crossing ne ""} {
        puts $::crossings [format "%-18s %-4s %-5s %8.3f  %s" $label $corner $check [get_property $crossing slack] [path_name $crossing]]
      }
      if {![llength $failing]} {
        continue
      }
      set first [lindex $failing 0]
      lappend failures [format "%s %s %s: WNS %.3f ns over %d endpoints, worst %s" $label $corner $check \
        [get_property $first slack] [llength $failing] [path_name $first]]
      foreach path [lrange $failing 0 [expr {$listed_paths - 1}]] {
        puts [format "failing %-18s %-4s %-5s %8.3f  %s" $label $corner $check [get_property $path slack] [path_name $path]]
      }
      set name [string map {" " _ + plus - minus} "$label $corner $check"]
      with_output_to_variable text {
        report_checks -from [get_property $first startpoint] -to [get_property $first endpoint] -scenes $corner \
          -path_delay $delay -format full_clock_expanded -digits 3
      }
      set target [open $check_output/$name.rpt w]
      puts $target $text
      close $target
    }
    lappend rows $row
  }
}

proc ns {value} {
  if {$value eq "-"} {
    return -
  }
  return [format %.3f $value]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

proc path_name {path} {
  format "%s (%s) -> %s (%s)" [get_full_name [get_property $path startpoint]] [clock_name [get_property $path startpoint_clock]] \
    [get_full_name [get_property $path endpoint]] [clock_name [get_property $path endpoint_clock]]
}

set rows {}
set failures {}
set start [clock milliseconds]
set crossings [open $check_output/crossings.rpt w]

# the tester's clocks on one edge, as sign-off times them
time_case "" 0.0
set base {}
foreach clock $tester_clocks {
  dict set base $clock [rise_arrival [dict get $probes $clock] $clock slow]
}

# each tester clock earlier and later than all the others
foreach clock $tester_clocks {
  foreach shift [list [expr {-$offset}] $offset] {
    set_clock_latency -source $shift [get_clocks $clock]
    set moved [expr {[rise_arrival [dict get $probes $clock] $clock slow] - [dict get $base $clock]}]
    if {abs($moved - $shift) > 0.001} {
      offset_fail [format "%s moved its register %s by %.3f ns, not by %.3f ns" $clock \
        [get_full_name [dict get $probes $clock]] $moved $shift]
    }
    time_case $clock $shift
  }
  set_clock_latency -source 0.0 [get_clocks $clock]
}

close $crossings

# summary
puts ""
puts "crossing: worst path between two clocks timed on their edges, listed in $check_output/crossings.rpt"
puts [format "%-18s %-6s %10s %8s %9s %10s %8s %9s  %s" moved corner setup_wns failing crossing hold_wns failing crossing result]
foreach row $rows {
  lassign $row label corner setup setup_failing setup_crossing hold hold_failing hold_crossing
  set result [expr {$setup_failing || $hold_failing || $setup eq "-" || $hold eq "-" ? "FAIL" : "PASS"}]
  set cells {}
  foreach {worst count crossing} [list $setup $setup_failing $setup_crossing $hold $hold_failing $hold_crossing] {
    lappend cells [ns $worst] $count [ns $crossing]
  }
  puts [format "%-18s %-6s %10s %8s %9s %10s %8s %9s  %s" $label $corner {*}$cells $result]
}
puts ""
puts "run time [expr {([clock milliseconds] - $start) / 1000}] s"
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  offset_fail "[llength $failures] scene and check sets with negative slack or nothing timed, reports in $check_output"
}
puts [format "SHIFT OFFSET PASS: setup and hold met at %s with each of %s moved by %.3f ns either way" \
  [join $kit_corner { and }] [join $tester_clocks {, }] $offset]

source scripts/routed_timing.tcl

# insertion and skew targets by clock
set targets {
  core_clk {6.0 0.8}
  lane_clk {3.5 0.5}
  in*_clk {3.5 0.5}
  tx_clk {3.5 0.5}
}

# A level may hold its core tree to a tighter skew than the specification's (CLOCK_CORE_SKEW).
if {[info exists ::env(CLOCK_CORE_SKEW)] && $::env(CLOCK_CORE_SKEW) ne ""} {
  dict set targets core_clk [list 6.0 $::env(CLOCK_CORE_SKEW)]
}
set macro_clock_pins {core_clk 16}
if {$design eq $check_partition} {
  puts "partition level: figures are the partition's own share, from its clock pins to its sinks"
  set macro_clock_pins {core_clk 4}
}

proc clock_target {clock} {
  foreach {pattern target} $::targets {
    if {[string match $pattern $clock]} {
      return $target
    }
  }
  return {}
}

# Sinks are register and macro clock pins. Clock gates pass the clock on and are left out,
# and so are forwarded clocks, which have no sinks.
set rows {}
set macro_lines {}
set edge_pairs {}
set failures {}
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set target [clock_target $name]
  if {$target eq ""} {
    puts "clock $name: no target, not reported"
    continue
  }
  set sinks {}
  set macros 0
  set falling {}
  foreach pin [all_registers -clock $clock -fall_clock $clock -edge_triggered -clock_pins] {
    dict set falling [get_full_name $pin] 1
  }
  set half_period [expr {[get_property $clock period] / 2.0}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {[string match *lgcp* $reference]} {
      continue
    }
    if {[string match RM_* $reference]} {
      incr macros
    }
    lappend sinks $pin
  }
  if {![llength $sinks]} {
    lappend failures "$name has no sinks"
    continue
  }
  if {[dict exists $macro_clock_pins $name] && $macros != [dict get $macro_clock_pins $name]} {
    lappend failures "$name reaches $macros SRAM clock pins, expected [dict get $macro_clock_pins $name]"
  }

  foreach corner $kit_corner {
    set latest -1e9
    set earliest 1e9
    set arrivals {}
    foreach pin $sinks {
      if {[dict exists $falling [get_full_name $pin]]} {
        set late [expr {[lindex [clock_edge_arrival $pin $name $corner fall] 1] - $half_period}]
      } else {
        set late [lindex [clock_edge_arrival $pin $name $corner] 1]
      }
      dict set arrivals [get_full_name [get_cells -of_objects $pin]] $late
      if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
      }
      if {$late < $earliest} {
        set earliest $late
        set earliest_pin [get_full_name $pin]
      }
    }
    lassign $target insertion_limit skew_limit
    set skew [expr {$latest - $earliest}]
    set result PASS
    if {$latest > $insertion_limit} {
      lappend failures [format "%s %s: insertion %.3f ns over %.1f ns at %s" $name $corner $latest $insertion_limit $latest_pin]
      set result FAIL
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s %s: skew %.3f ns over %.2f ns, %s to %s" $name $corner $skew $skew_limit $earliest_pin $latest_pin]
      set result FAIL
    }
    lappend rows [list $name $corner [llength $sinks] $macros $earliest $latest $skew $insertion_limit $skew_limit $result]
    lappend extremes [list $name $corner $earliest_pin $latest_pin]

    # SRAM clock pins, earliest and latest
    set macro_arrivals {}
    foreach pin $sinks {
      if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend macro_arrivals [list [dict get $arrivals [get_full_name [get_cells -of_objects $pin]]] [get_full_name $pin]]
      }
    }
    if {[llength $macro_arrivals]} {
      set macro_arrivals [lsort -real -index 0 $macro_arrivals]
      lappend macro_lines [format "%s %s: %d SRAM clock pins from %.3f ns (%s) to %.3f ns (%s)" $name $corner \
        [llength $macro_arrivals] {*}[lindex $macro_arrivals 0] {*}[lindex $macro_arrivals end]]
    }

    # register pairs that pass data from one edge to the other, each against the same limit
    if {[dict size $falling]} {
      set launch_cells {}
      set capture_cells {}
      foreach pin $sinks {
        if {[dict exists $falling [get_full_name $pin]]} {
          lappend capture_cells [get_cells -of_objects $pin]
        } else {
          lappend launch_cells [get_cells -of_objects $pin]
        }
      }
      set pair_skew -1
      set pairs 0
      foreach {from to} [list $launch_cells $capture_cells $capture_cells $launch_cells] {
        foreach path [find_timing_paths -from $from -to $to -scenes $corner -path_delay max \
            -group_path_count 100000 -endpoint_path_count 100] {
          set start [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
          set end [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
          if {![dict exists $arrivals $start] || ![dict exists $arrivals $end]} continue
          incr pairs
          set difference [expr {abs([dict get $arrivals $end] - [dict get $arrivals $start])}]
          if {$difference > $pair_skew} {
            set pair_skew $difference
            set pair "$start to $end"
          }
        }
      }
      if {!$pairs} {
        lappend failures "$name $corner: no register pair passes data between the two edges"
      } else {
        set result [expr {$pair_skew > $skew_limit ? "FAIL" : "PASS"}]
        if {$result eq "FAIL"} {
          lappend failures [format "%s %s: skew %.3f ns over %.2f ns between the two edges, %s" $name $corner $pair_skew $skew_limit $pair]
        }
        lappend edge_pairs [format "%-10s %-6s %6d pairs between the edges, worst skew %.3f ns (%s)  %s" $name $corner $pairs $pair_skew $pair $result]
      }
    }
  }
}

# Late arrivals with derates, at each sink's own clock pin, of the edge that triggers it. A
# falling-edge flop counts from the falling edge, half a period after the rising one, and a lockup
# latch from its closing edge. The skew
# is the spread of these over the clock's sinks, so it leaves out the derate between early and late.
puts ""
puts [format "%-10s %-6s %6s %6s %9s %9s %9s %9s %9s  %s" clock corner sinks srams min_ns insert_ns skew_ns limit_in limit_sk result]
foreach row $rows {
  puts [format "%-10s %-6s %6d %6d %9.3f %9.3f %9.3f %9.1f %9.2f  %s" {*}$row]
}
puts ""
foreach line $edge_pairs {
  puts $line
}
puts ""
foreach extreme $extremes {
  lassign $extreme name corner earliest_pin latest_pin
  puts "$name $corner: earliest $earliest_pin, latest $latest_pin"
}
foreach line $macro_lines {
  puts $line
}
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "CLOCKS FAIL: [llength $failures] items"
  exit 1
}
puts "CLOCKS PASS: [llength $rows] clock and corner pairs within their insertion and skew targets"

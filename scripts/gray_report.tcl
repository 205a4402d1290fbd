source scripts/routed_timing.tcl

set bit_limit 4.0
set spread_limit 1.0
set expected_buses $::env(GRAY_BUSES)

# pointer registers by bus
set buses {}
foreach cell [get_cells -hierarchical {*wr_gray_q* *rd_gray_q*}] {
  set name [get_full_name $cell]
  if {![regexp {^(.*[wr][rd]_gray_q)\[(\d+)\]} $name -> bus bit]} {
    error "cannot read bus and bit from $name"
  }
  if {[dict exists $buses $bus $bit]} {
    error "two registers for bit $bit of $bus"
  }
  dict set buses $bus $bit $cell
}
if {[dict size $buses] != $expected_buses} {
  error "found [dict size $buses] Gray buses, expected $expected_buses: [dict keys $buses]"
}

# first synchronizer stage of each bit
# Each pointer bit must reach exactly one first stage. Another count means that the bus is
# built otherwise than this report assumes.
set first_stages [get_pins -hierarchical *meta_q*/D]
foreach bus [lsort [dict keys $buses]] {
  foreach bit [lsort -integer [dict keys [dict get $buses $bus]]] {
    set cell [dict get $buses $bus $bit]
    set endpoints {}
    foreach path [find_timing_paths -from $cell -to $first_stages -path_delay max -unconstrained \
        -scenes slow -group_path_count 100 -endpoint_path_count 1] {
      lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set endpoints [lsort -unique $endpoints]
    if {[llength $endpoints] != 1} {
      error "$bus\[$bit\] reaches [llength $endpoints] first synchronizer stages: $endpoints"
    }
    dict set stages $bus $bit [lindex $endpoints 0]
  }
}

# one row per bit and corner
# A bit's figure is the late arrival at the first stage's D pin, launch clock included, less the
# early arrival of the capturing edge at its clock pin, derates included. The data delay alone,
# from the launching clock pin, is what the constraints bound without clock latency.
set rows {}
set failures {}
puts ""
puts [format "%-40s %3s  %-6s %-10s %-10s %9s %9s %9s %9s" bus bit corner launch capture launch_ns data_ns capture_ns bit_ns]
foreach corner $kit_corner {
  foreach bus [lsort [dict keys $buses]] {
    set values {}
    foreach bit [lsort -integer [dict keys [dict get $buses $bus]]] {
      set cell [dict get $buses $bus $bit]
      set launch_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"]
      set launch_clocks [pin_clocks $launch_pin $corner]
      if {[llength $launch_clocks] != 1} {
        error "[get_full_name $launch_pin] has clocks '$launch_clocks' in $corner, expected one"
      }
      set launch [lindex $launch_clocks 0]

      set data_pin [get_pins [dict get $stages $bus $bit]]
      set capture_pin [get_pins -of_objects [get_cells -of_objects $data_pin] -filter "is_register_clock == 1"]
      set capture_clocks [pin_clocks $capture_pin $corner]
      if {[llength $capture_clocks] != 1 || $capture_clocks eq $launch} {
        error "[get_full_name $capture_pin] has clocks '$capture_clocks' in $corner, expected one other than $launch"
      }
      set capture [lindex $capture_clocks 0]

      # the D pin can show other clocks too, so only the launching one is read
      with_output_to_variable text {report_arrival -scene $corner -digits 4 $data_pin}
      if {![regexp -line "^\\($launch \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)\$" $text -> - rise_late - fall_late]
          || ![string is double -strict $rise_late] || ![string is double -strict $fall_late]} {
        error "no arrival of $launch at [get_full_name $data_pin] in $corner:\n$text"
      }
      set at_d [expr {max($rise_late, $fall_late)}]
      set launch_late [lindex [clock_edge_arrival $launch_pin $launch $corner] 1]
      set capture_early [lindex [clock_edge_arrival $capture_pin $capture $corner] 0]
      set delay [expr {$at_d - $capture_early}]
      lappend values $delay
      puts [format "%-40s %3d  %-6s %-10s %-10s %9.3f %9.3f %9.3f %9.3f" $bus $bit $corner $launch $capture \
        $launch_late [expr {$at_d - $launch_late}] $capture_early $delay]
      if {$delay > $bit_limit} {
        lappend failures [format "%s\[%d\] %s: %.3f ns over %.1f ns" $bus $bit $corner $delay $bit_limit]
      }
    }
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    lappend rows [list $bus $corner [llength $values] [tcl::mathfunc::max {*}$values] $spread]
    if {$spread >= $spread_limit} {
      lappend failures [format "%s %s: spread %.3f ns reaches %.1f ns" $bus $corner $spread $spread_limit]
    }
  }
}

# summary by bus
puts ""
puts [format "%-40s %-6s %4s %9s %9s  %s" bus corner bits worst_ns spread_ns result]
foreach row $rows {
  lassign $row bus corner bits worst spread
  set result [expr {$worst <= $bit_limit && $spread < $spread_limit ? "PASS" : "FAIL"}]
  puts [format "%-40s %-6s %4d %9.3f %9.3f  %s" $bus $corner $bits $worst $spread $result]
}
puts ""
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "GRAY FAIL: [llength $failures] items over the limits of $bit_limit ns a bit and $spread_limit ns spread"
  exit 1
}
puts "GRAY PASS: [dict size $buses] buses within $bit_limit ns a bit and $spread_limit ns spread at [join $kit_corner { and }]"

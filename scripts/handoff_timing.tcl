set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set run $::env(HANDOFF_RUN)
set partition $::env(HANDOFF_PARTITION)
set report_path $::env(HANDOFF_REPORT)

proc handoff_fail {message} {
  puts "HANDOFF FAIL: $message"
  file delete $::report_path.partial
  exit 1
}

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    handoff_fail "$path is missing or empty"
  }
  return $path
}

# libraries of one corner
# The SRAM has no fast view at -40 C, so its -55 C view stands in.
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set io_corners {slow slow_1p08V_3p0V_125C typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  handoff_fail "unknown corner $corner"
}
set corner_name [dict get $cell_corners $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set libraries [list $platform/lib/sg13g2_stdcell_$corner_name.lib \
  $platform/lib/sg13g2_io_[dict get $io_corners $corner].lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$::env(HANDOFF_SRAM)_[dict get $sram_corners $corner].lib]
if {$partition ne ""} {
  lappend libraries $::env(HANDOFF_VIEWS)/${partition}_$corner.lib
}
foreach library $libraries {
  read_liberty [need_file $library]
}

# routed netlist, parasitics and constraints of the sign-off run
set netlist [need_file $run/layout/final.v]
set spef [need_file $run/parasitics/$corner_name.spef]
set sdc [need_file $::env(HANDOFF_SDC)]
read_verilog $netlist
link_design $level
if {[catch {read_spef $spef} message]} {
  handoff_fail "cannot read $spef: $message"
}

# at_mean_arrival in the constraints needs the tree's arrivals, so parasitics come first
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  handoff_fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]

set report [open $report_path.partial w]
proc out {args} {
  puts $::report [join $args]
}

out "level $level, mode $mode, corner $corner_name"
out "netlist $netlist"
out "parasitics $spef"
out "constraints [file tail $sdc]"
foreach library $libraries {
  out "library $library"
}

# parasitics on every driver
# Drivers may go without only where the extraction has nothing to give: a top port with its
# abutted bond pad and pad cell, or an output that drives no load (cfg_word of u_port1 to u_port3).
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  handoff_fail "cannot read the parasitic annotation report:\n$annotation"
}
if {$partial > 0} {
  handoff_fail "$partial drivers have parasitics only in part"
}
set pad_drivers 0
set open_drivers 0
if {$unannotated > 0} {
  with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    if {[llength [get_ports -quiet $name]]} {
      incr pad_drivers
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      handoff_fail "unannotated driver $name is neither a port nor a pin"
    }
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr pad_drivers
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
                       && [llength [get_ports -quiet -of_objects $net]] == 0)} {
      incr open_drivers
      continue
    }
    handoff_fail "$name drives a load and has no parasitics"
  }
}
out "drivers without parasitics: $pad_drivers at ports and pads, $open_drivers with no load"

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

proc path_check {path delay} {
  if {[$path is_path_delay]} {
    return "$delay delay"
  }
  return [$path check_role]
}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

# worst paths per clock group
# A group is the check with its launch and capture clocks. Each endpoint counts once, with its worst path.
out ""
out "worst paths per clock group"
set listed_paths 5
set groups {}
foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    handoff_fail "no $delay-delay path is timed"
  }
  foreach path $paths {
    set key [list [path_check $path $delay] [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
    dict lappend groups $key $path
  }
}
out [format "%-14s %-10s %-10s %9s %9s  %s" check launch capture endpoints slack_ns "startpoint -> endpoint"]
foreach key [lsort -index 0 [dict keys $groups]] {
  set paths [lsort -real -command {apply {{a b} {expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} [dict get $groups $key]]
  dict set groups $key $paths
  set first 1
  foreach path [lrange $paths 0 [expr {$listed_paths - 1}]] {
    set labels [expr {$first ? $key : {"" "" ""}}]
    set count [expr {$first ? [llength $paths] : ""}]
    out [format "%-14s %-10s %-10s %9s %9.3f  %s -> %s" {*}$labels $count [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set first 0
  }
}

out ""
out "worst path of each clock group"
foreach key [lsort -index 0 [dict keys $groups]] {
  set path [lindex [dict get $groups $key] 0]
  out ""
  out "group: [lindex $key 0], launch [lindex $key 1], capture [lindex $key 2]"
  set delay [expr {[lindex $key 0] in {hold removal "output hold" "min delay"} ? "min" : "max"}]
  with_output_to_variable text {
    report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -path_delay $delay \
      -format full_clock_expanded -digits 3
  }
  if {![string match "*slack*" $text]} {
    handoff_fail "no path report for the group $key"
  }
  out $text
}

# port timing
# An input gives the window around the capturing edge at its pin in which it must not change. An
# output gives its change after the capturing edge at the reference point (the forwarded clock's pin,
# or the register that stands for the mean core clock arrival), measured and allowed.
set port_delays {}
set written_sdc $report_path.sdc
write_sdc -no_timestamp $written_sdc
set source [open $written_sdc]
foreach line [split [read $source] \n] {
  if {[regexp {^set_input_delay (\S+) -clock .* -(min|max) .*\[get_ports \{(\S+)\}\]$} $line -> value side port]} {
    dict set port_delays $port $side $value
  }
}
close $source
file delete $written_sdc

proc port_path {port delay direction} {
  set ends [expr {$direction eq "input" ? [list -from [get_ports $port]] : [list -to [get_ports $port]]}]
  set path [find_timing_paths {*}$ends -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $path]} {
    handoff_fail "no $delay-delay path [expr {$direction eq "input" ? "from" : "to"}] $port"
  }
  return [lindex $path 0]
}

proc input_table {title ports} {
  out ""
  out $title
  set found [get_ports -quiet $ports]
  if {![llength $found]} {
    handoff_fail "no port matches $ports"
  }
  out [format "%-16s %-10s %9s %9s %12s %12s" port clock setup_ns hold_ns stable_from stable_to]
  foreach port [lsort -dictionary [lmap port $found {get_full_name $port}]] {
    if {![dict exists $::port_delays $port max] || ![dict exists $::port_delays $port min]} {
      handoff_fail "$port has no input delay"
    }
    set setup [port_path $port max input]
    set hold [port_path $port min input]
    set setup_slack [get_property $setup slack]
    set hold_slack [get_property $hold slack]
    set clock [get_property $setup startpoint_clock]
    set latest [expr {[dict get $::port_delays $port max] + $setup_slack}]
    set earliest [expr {[dict get $::port_delays $port min] - $hold_slack}]
    out [format "%-16s %-10s %9.3f %9.3f %12.3f %12.3f" $port [clock_name $clock] $setup_slack $hold_slack \
      [expr {$latest - [get_property $clock period]}] $earliest]
  }
  out "stable from and to: window around the capturing clock edge at the pin in which the pin must not change"
}

proc output_table {title ports} {
  out ""
  out $title
  set found [get_ports -quiet $ports]
  if {![llength $found]} {
    handoff_fail "no port matches $ports"
  }
  out [format "%-16s %-10s %9s %9s %9s %9s %9s %9s" port clock setup_ns hold_ns latest_ns allowed_ns earliest_ns allowed_ns]
  foreach port [lsort -dictionary [lmap port $found {get_full_name $port}]] {
    set setup [port_path $port max output]
    set hold [port_path $port min output]
    set period [get_property [get_property $setup endpoint_clock] period]
    set latest [expr {[$setup data_arrival_time] - [$setup target_clk_arrival] + $period * 1e-9}]
    dict set ::latest_change $port [list $latest [get_full_name [get_cells -of_objects [get_property $setup startpoint]]]]
    set earliest [expr {[$hold data_arrival_time] - [$hold target_clk_arrival]}]
    set setup_slack [get_property $setup slack]
    set hold_slack [get_property $hold slack]
    out [format "%-16s %-10s %9.3f %9.3f %9s %9.3f %9s %9.3f" $port [clock_name [get_property $setup endpoint_clock]] \
      $setup_slack $hold_slack [ns $latest] [expr {[ns $latest] + $setup_slack}] [ns $earliest] [expr {[ns $earliest] - $hold_slack}]]
  }
  out "latest and earliest: change of the pin after the capturing clock edge at its reference point, measured and allowed"
}

if {$partition ne ""} {
  foreach lane {0 1 2 3} {
    input_table "input lane $lane" [list in${lane}_data\[*\] in${lane}_ctrl]
  }
  foreach output {0 1 2 3} {
    output_table "output lane $output" [list out${output}_data\[*\] out${output}_ctrl]
  }
  output_table "throttle and busy, register to pin against the mean core clock arrival" {in*_throttle busy}
} else {
  input_table "lane" {lane_data[*] lane_ctrl}
  output_table "throttle, register to pin against the mean core clock arrival" throttle
}

# clock arrival at a pin, as {early late} of the clock edge that makes the pin rise
proc rising_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  set period [get_property $clock period]
  set name [get_name $clock]
  foreach {edge offset} [list {\^} 0.0 v [expr {$period / 2.0}]] {
    if {[regexp -line "^\\($name $edge\\) r (\\S+):(\\S+) f" $text -> early late]
        && [string is double -strict $early] && [string is double -strict $late]} {
      return [list [expr {$early - $offset}] [expr {$late - $offset}]]
    }
  }
  return {}
}

# forwarded clocks, at their own pins, from the edge of their source clock
set forwarded {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    if {[llength [get_ports -quiet [get_full_name $source]]]} {
      lappend forwarded $clock
    }
  }
}
if {[llength $forwarded]} {
  out ""
  out "forwarded clocks at their pins"
  out [format "%-10s %-10s %9s %9s" clock pin early_ns late_ns]
  foreach clock $forwarded {
    set pin [get_property $clock sources]
    set arrival [rising_arrival $pin $clock]
    if {![llength $arrival]} {
      handoff_fail "no arrival of [get_name $clock] at its pin"
    }
    out [format "%-10s %-10s %9.3f %9.3f" [get_name $clock] [get_full_name $pin] {*}$arrival]
  }
}

# clock insertion and skew
# Sinks are register clock pins, clock gates aside, and apart from them the clock pins of macros
# (SRAMs, and the partition's own clock pins at the chip level). Late arrivals of the edge that
# clocks each sink, so the skew leaves out the derate between early and late.
set macro_filter "ref_name =~ RM_*"
if {$partition ne ""} {
  append macro_filter " || ref_name == $partition"
}
set macro_pins {}
foreach cell [get_cells -quiet -filter $macro_filter *] {
  lappend macro_pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
}

proc sink_row {name kind pins} {
  if {![llength $pins]} {
    return 0
  }
  set clock [get_clocks $name]
  set earliest 1e9
  set latest -1e9
  foreach pin $pins {
    set arrival [rising_arrival $pin $clock]
    if {![llength $arrival]} {
      handoff_fail "no arrival of $name at [get_full_name $pin]"
    }
    set late [lindex $arrival 1]
    if {$late < $earliest} {
      set earliest $late
      set earliest_pin [get_full_name $pin]
    }
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
  }
  out [format "%-10s %-10s %6d %9.3f %9.3f %9.3f  %s -> %s" $name $kind [llength $pins] $earliest $latest \
    [expr {$latest - $earliest}] $earliest_pin $latest_pin]
  return 1
}

out ""
out "clock insertion and skew"
out [format "%-10s %-10s %6s %9s %9s %9s  %s" clock sinks count min_ns insert_ns skew_ns "earliest -> latest"]
foreach clock [all_clocks] {
  if {$clock in $forwarded} {
    continue
  }
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *lgcp* $reference]} {
      continue
    }
    if {[string match RM_* $reference] || $reference eq $partition} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  foreach pin $macro_pins {
    if {$pin ni $macros && [lsearch -exact [lmap reached [get_property $pin clocks] {get_name $reached}] $name] >= 0} {
      lappend macros $pin
    }
  }
  if {![sink_row $name registers $registers] + ![sink_row $name macros $macros] == 2} {
    handoff_fail "$name reaches no register or macro"
  }
}

# throttle latency
# The watermark, bank and descriptor terms set the throttle register on the edge after the bank
# write. The fair-share term takes four edges, through the top's capture register, its sum of the
# held words into F, the partition's free-space register and its compares, and so does the
# threshold term when a fall of F crosses it. The count holds only while every stage fits in one
# period, so a stage without a path or with negative slack fails the report.
set throttle_cycles [expr {[info exists ::env(HANDOFF_THROTTLE)] ? $::env(HANDOFF_THROTTLE) : ""}]
if {$throttle_cycles ne "" && $mode eq "func"} {
  if {![string is double -strict $throttle_cycles]} {
    handoff_fail "throttle budget $throttle_cycles is not a number of cycles"
  }
  set core_period [get_property [get_clocks core_clk] period]

  proc clock_pin {pin clock} {
    foreach candidate [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
      if {[lsearch -exact [lmap reached [get_property $candidate clocks] {get_name $reached}] [get_name $clock]] >= 0} {
        return $candidate
      }
    }
    handoff_fail "no clock pin of [get_name $clock] beside [get_full_name $pin]"
  }

  proc stage_row {edges stage ends} {
    set paths [find_timing_paths {*}$ends -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      handoff_fail "no path for the throttle stage $stage"
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set clock [get_property $path startpoint_clock]
    set launch [lindex [rising_arrival [clock_pin $start $clock] $clock] 1]
    if {$launch eq ""} {
      handoff_fail "no arrival of [get_name $clock] at the start of the throttle stage $stage"
    }
    set arrival [expr {[$path data_arrival_time] * 1e9}]
    return [format "%-5s %-8s %9.3f %9.3f %9.3f %9.3f  %s -> %s" $edges $stage $launch $arrival \
      [expr {$arrival - $launch}] [get_property $path slack] \
      [get_full_name $start] [get_full_name [get_property $path endpoint]]]
  }

  proc stage_out {row} {
    out $row
    if {[lindex $row 5] < 0} {
      handoff_fail "throttle stage [lindex $row 1] misses its period, so the edge count does not hold:\n$row"
    }
  }

  proc stage_cells {patterns} {
    set cells [get_cells -quiet $patterns]
    if {![llength $cells]} {
      handoff_fail "no register matches $patterns"
    }
    return $cells
  }

  set throttle_header [format "%-5s %-8s %9s %9s %9s %9s  %s" edges stage launch_ns arrival_ns delay_ns slack_ns "startpoint -> endpoint"]
  out ""
  if {$partition eq ""} {
    out "throttle stages inside the partition"
    out $throttle_header
    set throttle_register [stage_cells u_admission.throttle_q*]
    stage_out [stage_row 0-1 counts [list -from [stage_cells {u_queues.words_q* u_queues.words_headroom_q* u_queues.desc_count_q* u_queues.held_q*}] -to $throttle_register]]
    stage_out [stage_row 3-4 compare [list -from [stage_cells u_admission.free_q*] -to $throttle_register]]
    set source [lindex [dict get $::latest_change throttle] 1]
    if {[get_full_name $throttle_register] ne $source} {
      handoff_fail "the throttle pin is driven from $source, not from the throttle register"
    }
    out "no register between [get_full_name $throttle_register] and the throttle pin"
  } else {
    # stages inside the partition, from its own report of this corner
    set partition_report [need_file $::env(HANDOFF_VIEWS)/timing/$partition.func.$corner.rpt]
    set source [open $partition_report]
    set partition_rows {}
    foreach line [split [read $source] \n] {
      if {[regexp {^(0-1|3-4)\s+(counts|compare)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s} $line -> edges stage launch arrival delay slack]
          && [string is double -strict $slack]} {
        dict set partition_rows $stage $line
      }
    }
    close $source
    if {[dict size $partition_rows] != 2} {
      handoff_fail "$partition_report has not both throttle stages of the partition"
    }

    out "throttle latency, bank write to the in{i}_throttle pins"
    out "stages inside the partition from [file tail $partition_report]"
    out $throttle_header
    set rows [list [dict get $partition_rows counts]]
    lappend rows [stage_row 0-1 held [list -through [get_pins u_port*/fs_held*] -to [stage_cells u_free_space.capture_q*]]]
    lappend rows [stage_row 1-2 sum [list -from [stage_cells u_free_space.capture_q*] -to [stage_cells u_free_space.free_q*]]]
    lappend rows [stage_row 2-3 free [list -from [stage_cells u_free_space.free_q*] -to [get_pins u_port*/fs_free*]]]
    lappend rows [dict get $partition_rows compare]
    foreach row $rows {
      stage_out $row
    }

    set latest -1
    foreach lane {0 1 2 3} {
      lassign [dict get $::latest_change in${lane}_throttle] change source
      if {$source ne "u_port$lane"} {
        handoff_fail "in${lane}_throttle is driven from $source, not from u_port$lane"
      }
      if {$change > $latest} {
        set latest $change
        set latest_pin in${lane}_throttle
      }
    }
    set latest [expr {$latest * 1e9}]
    set limit [expr {$throttle_cycles * $core_period}]
    out [format "register to pin, latest change after the mean core clock edge: %.3f ns (%s)" $latest $latest_pin]
    set direct [expr {$core_period + $latest}]
    out [format "watermark, bank and descriptor terms: 1 x %.3f + %.3f = %.3f ns, %.2f core cycles" \
      $core_period $latest $direct [expr {$direct / $core_period}]]
    set total [expr {4 * $core_period + $latest}]
    out [format "fair-share term, and threshold through F: 4 x %.3f + %.3f = %.3f ns, %.2f core cycles" \
      $core_period $latest $total [expr {$total / $core_period}]]
    if {$total > $limit} {
      handoff_fail [format "throttle latency %.3f ns (%.2f cycles) exceeds %s core cycles (%.3f ns)" $total [expr {$total / $core_period}] $throttle_cycles $limit]
    }
    out [format "THROTTLE PASS: %.2f core cycles from the bank write to the pin, limit %s (%.3f ns)" [expr {$total / $core_period}] $throttle_cycles $limit]
  }
}

close $report
file rename -force $report_path.partial $report_path
puts "wrote $report_path"

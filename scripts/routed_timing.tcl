set design $::env(CHECK_BLOCK)
set check_output $::env(CHECK_OUTPUT)
set stage finish
set corner_libraries {slow slow_1p08V_125C fast fast_1p32V_m40C}
file mkdir $check_output

# The derivative's levels name their partition (CHECK_PARTITION) and the release level whose
# constraints they share (CHECK_CONSTRAINTS).
set check_partition evb_port
if {[info exists ::env(CHECK_PARTITION)] && $::env(CHECK_PARTITION) ne ""} {
  set check_partition $::env(CHECK_PARTITION)
}
set check_constraints $design
if {[info exists ::env(CHECK_CONSTRAINTS)] && $::env(CHECK_CONSTRAINTS) ne ""} {
  set check_constraints $::env(CHECK_CONSTRAINTS)
}

# An ECO's layout has a build folder and a sign-off run of its own name (CHECK_LAYOUT), and its
# stage name in place of finish (CHECK_STAGE).
set layout_name $design
set layout_stage finish
if {[info exists ::env(CHECK_LAYOUT)] && $::env(CHECK_LAYOUT) ne ""} {
  set layout_name $::env(CHECK_LAYOUT)
  set layout_stage $::env(CHECK_STAGE)
}

proc need_file {path} {
  if {![file exists $path]} {
    error "$path is missing: $::design is not routed"
  }
  return $path
}

# libraries of both corners
# Pads and SRAMs get their views corner by corner here, because the flow's setup gives the chip
# only the slow pad view.
source flow/$design/setup.tcl
if {$design ne $check_partition} {
  set chip_lefs [lsearch -all -inline -not $block_lefs *$check_partition*]
  source flow/$check_partition/setup.tcl
  set block_lefs $chip_lefs
}
set kit_corner {slow fast}
set block_libs {}
source flow/lib/kit.tcl
if {$design ne $check_partition} {
  foreach corner $kit_corner {
    read_liberty -corner $corner $kit_platform/lib/[dict get $io_corners $corner].lib
  }
}

# routed design
# The partition is read from its DEF. The chip is read from its netlist with each partition
# instance as the partition's own routed netlist, so that timing runs flat through both.
set design_def [need_file build/$layout_name/$layout_stage.def]
if {$design eq $check_partition} {
  read_def $design_def
} else {
  read_verilog [need_file build/$check_partition/finish.v]
  read_verilog [need_file build/$layout_name/$layout_stage.v]
  link_design -hier $design
}

set ::clock_tree_built 1
read_sdc constraints/$check_constraints.func.sdc
set_propagated_clock [all_clocks]

# parasitics of each corner
# Only a finished sign-off run newer than the layout counts: max RC at slow and min RC at fast.
# The layout's own extraction is an estimate, so without such a run the check fails.
set signoff_runs build/signoff
if {[info exists ::env(CHECK_SIGNOFF)]} {
  set signoff_runs $::env(CHECK_SIGNOFF)
}

proc corner_parasitics {block {stage finish}} {
  global corner_libraries signoff_runs
  set layout [need_file build/$block/$stage.def]
  set verdict $signoff_runs/$block/report.json
  set signoff_files {}
  foreach {corner library_corner} $corner_libraries {
    set path $signoff_runs/$block/parasitics/$library_corner.spef
    if {![file exists $path] || ![file exists $verdict]} {
      error "$path or $verdict is missing: no finished sign-off run of $block in $signoff_runs"
    }
    if {[file mtime $path] < [file mtime $layout] || [file mtime $verdict] < [file mtime $path]} {
      error "$path is older than $layout or than its run's report: the sign-off run is not of this layout"
    }
    dict set signoff_files $corner $path
  }
  return [list "sign-off extraction" $signoff_files]
}

lassign [corner_parasitics $layout_name $layout_stage] parasitics_source design_spef
foreach corner $kit_corner {
  read_spef -corner $corner [dict get $design_spef $corner]
}
puts "parasitics $design: $parasitics_source ([join [dict values $design_spef] {, }])"

if {$design ne $check_partition} {
  lassign [corner_parasitics $check_partition] partition_source partition_spef
  # hierarchical linking gives each instance its own copy of the module, as evb_port_u_port1
  set instances [get_cells -filter "ref_name =~ ${check_partition}*" *]
  if {![llength $instances]} {
    error "no instance of $check_partition in $design"
  }
  foreach instance $instances {
    foreach corner $kit_corner {
      read_spef -corner $corner -path [get_full_name $instance] [dict get $partition_spef $corner]
    }
  }
  puts "parasitics $check_partition: $partition_source ([join [dict values $partition_spef] {, }])"
}

# damage that a failing case puts on the routed timing
if {[info exists ::env(CHECK_OVERLAY)] && $::env(CHECK_OVERLAY) ne ""} {
  source [need_file $::env(CHECK_OVERLAY)]
  puts "overlay: $::env(CHECK_OVERLAY)"
}

# every driver must carry parasitics, or the figures rest on ideal wires
# The chip's sign-off extraction leaves out the nets from the ports through the bond pads to the
# pad cells. Those alone may go without, because each is an abutted pad connection and the board
# load is set on the port.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "cannot read the parasitic annotation report:\n$annotation"
}
if {$partial > 0} {
  error "$partial drivers with parasitics only in part"
}
if {$unannotated > 0} {
  with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
  set pad_drivers 0
  set open_outputs 0
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength [get_ports -quiet $name]]
        || ([llength $pin] == 1 && [string match */pad $name]
            && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]])} {
      incr pad_drivers
      continue
    }
    # a spare gate's output drives no net, or a net with no load
    if {[llength $pin] == 1 && [string match spare_* [get_name [get_cells -of_objects $pin]]]
        && ([catch {get_nets -of_objects $pin} nets] || ![llength $nets]
            || ![llength [get_pins -quiet -of_objects $nets -filter "direction == input"]])} {
      incr open_outputs
      continue
    }
    error "$name has no parasitics"
  }
  puts "parasitics: $pad_drivers pad connections without parasitics, $open_outputs open spare outputs"
}

# Arrival of one edge of a clock at a pin, from the timer's arrival report, as {early late}.
# A clock that reaches the pin inverted gives its falling arrival.
proc clock_edge_arrival {pin clock corner {edge rise}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
  set pattern "^\\($clock $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)\$"
  if {![regexp -line $pattern $text -> rise_early rise_late fall_early fall_late]} {
    error "no $edge arrival of $clock at [get_full_name $pin] in $corner:\n$text"
  }
  if {[string is double -strict $rise_late]} {
    return [list $rise_early $rise_late]
  }
  if {[string is double -strict $fall_late]} {
    return [list $fall_early $fall_late]
  }
  error "arrival of $clock at [get_full_name $pin] in $corner cannot be read:\n$text"
}

# clocks that reach a register clock pin
proc pin_clocks {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  set clocks {}
  foreach {line clock} [regexp -all -line -inline {^\((\S+) \^\) r} $text] {
    lappend clocks $clock
  }
  return [lsort -unique $clocks]
}

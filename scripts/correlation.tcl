set design $::env(CORRELATION_BLOCK)
set correlation_output $::env(CORRELATION_OUTPUT)
set stage repair
set kit_corner slow

# The chip's setup reads its partition and pad views per corner; only the slow corner and the
# main mode are loaded here, as sign-off times them one session each.
source flow/$design/setup.tcl
set kit_corner slow
source flow/lib/kit.tcl
read_def $::env(CORRELATION_DEF)
set sdc_file $::env(CORRELATION_SDC)
source flow/lib/settings.tcl
read_liberty $kit_platform/lib/[dict get $io_corners slow].lib
read_liberty [file dirname $partition_lib]/${partition_master}_slow.lib

# parasitics: the layout's own extraction with sign-off's slow factor, as the layout stages
# time it, or a SPEF given
if {[info exists ::env(CORRELATION_SPEF)] && $::env(CORRELATION_SPEF) ne ""} {
  read_spef $::env(CORRELATION_SPEF)
} else {
  set correlation_spef [file rootname $correlation_output].spef
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $correlation_spef
  set ::env(CORRELATION_SPEF) [scaled_spef $correlation_spef slow]
  read_spef $::env(CORRELATION_SPEF)
}

# Sign-off reads the constraints once the parasitics are in, so that the port budgets count
# from the clock arrivals on extracted wires, and the parasitics again after them.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $::env(CORRELATION_SPEF)

# slack at each of sign-off's late endpoints
set correlation_facts [open $::env(CORRELATION_FACTS)]
set correlation_table [open $correlation_output w]
puts $correlation_table "endpoint\tcheck\tsignoff\tlayout"
while {[gets $correlation_facts line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne "max"} { continue }
  lassign $fields - - check - signoff endpoint
  set object [get_pins -quiet $endpoint]
  if {$object eq ""} { set object [get_ports -quiet $endpoint] }
  if {$object eq ""} { error "endpoint $endpoint is not in the layout" }
  puts $correlation_table [join [list $endpoint $check $signoff [get_property $object slack_max]] \t]
}
close $correlation_facts
close $correlation_table

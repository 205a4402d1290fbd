set design $::env(FLOW_BLOCK)
set stage $::env(FLOW_STAGE)
set reports $::env(FLOW_REPORTS)
set stage_start [clock seconds]

source flow/$design/setup.tcl
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl

# previous stage
if {[file extension $::env(FLOW_INPUT)] eq ".v"} {
  read_verilog $::env(FLOW_INPUT)
  link_design $design
} else {
  read_def $::env(FLOW_INPUT)
}
set sdc_file $::env(FLOW_SDC)
source flow/lib/settings.tcl

source flow/$design/$stage.tcl

write_def $::env(FLOW_OUTPUT)
report_stage $stage [expr {[clock seconds] - $stage_start}]

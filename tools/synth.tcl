set block $::env(BLOCK)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $::env(THREADS)

# libraries, slow corner
# Pads, clock gates, scan flops, latches and tri-state cells are for the flow or the RTL to
# place by name, never for mapping. The RTL instantiates sg13g2_slgcp_1, so it stays usable.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set_dont_use -quiet {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*}
foreach lib [split $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
foreach macro [split $::env(MACROS)] {
  read_liberty $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# layout estimate from the kit's layers
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [split $::env(EXTRA_LEFS)] {
  read_lef $lef
}
foreach macro [split $::env(MACROS)] {
  read_lef $sram_dir/lef/$macro.lef
}
source $platform/setRC.tcl

# keep every RTL register under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set boxes {}
foreach box [split $::env(BLACKBOXES)] {
  lappend boxes -blackbox $box
}
read_rtl -top $block {*}$boxes {*}[split $::env(RTL_FILES)]
link_design $block

# clock gates stay as instantiated
set_dont_touch [get_cells -hierarchical *u_gate.u_cell]

read_sdc -read_dir /opt/signoff $::env(SDC)
synthesize
report_results
report_cell_usage > $::env(REPORTS)/synth_cells.rpt
report_checks -path_count 20 > $::env(REPORTS)/synth_timing.rpt
write_netlist $::env(OUT)

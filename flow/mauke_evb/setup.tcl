set block_macros {}
set block_top_layer TopMetal1
set block_lefs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef]
set block_libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set build build/mauke_evb
file mkdir $build

# partition views
# They come from the partition's last layout stage. Until it is routed they rest on its
# placement, so timing and congestion figures that use them are estimates.
set partition_lef build/evb_port/abstract/evb_port.lef
set partition_lib build/evb_port/abstract/evb_port_slow.lib
if {[info exists ::env(PARTITION_LEF)]} { set partition_lef $::env(PARTITION_LEF) }
if {[info exists ::env(PARTITION_LIB)]} { set partition_lib $::env(PARTITION_LIB) }
foreach view [list $partition_lef $partition_lib] {
    if {![file exists $view]} { error "partition view $view is missing: make abstract-evb_port" }
}
lappend block_lefs $partition_lef
lappend block_libs $partition_lib

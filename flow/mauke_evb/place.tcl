read_sdc $sdc_file

# first placement, only to order the scan chain
global_placement -density 0.55

# scan chain ends
# The top's chain runs from the in0_data[1] pad to the mux in front of the out0_data[1] pad. Until
# it is stitched the RTL feeds that mux's A1 pin straight from the scan input.
set block [ord::get_db_block]
set scan_in [core_net {in0_data[1]}]
set scan_mux ""
foreach pad_pin [[[$block findBTerm {out0_data[1]}] getNet] getITerms] {
    foreach input [[$pad_pin getInst] getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach driver [[$input getNet] getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq "sg13g2_mux2_1"} {
                set scan_mux [$driver getInst]
            }
        }
    }
}
if {$scan_mux eq ""} { error "no sg13g2_mux2_1 drives the out0_data\[1\] pad" }
set scan_out [$scan_mux findITerm A1]
if {[$scan_out getNet] ne $scan_in} {
    error "[$scan_mux getName]/A1 is not on the in0_data\[1\] pad's net [$scan_in getName]"
}

# flops by clock and edge
set core_flops {}
set rising_flops {}
set falling_flops {}
foreach inst [scan_flops] {
    lassign [clock_source $inst] root inverted
    switch -- "$root $inverted" {
        "core_clk 0" { lappend core_flops $inst }
        "tx_clk 0" { lappend rising_flops $inst }
        "tx_clk 1" { lappend falling_flops $inst }
        default { error "scan flop [$inst getName] is clocked by '$root' (inverted $inverted)" }
    }
}

# The serializer's output registers take the falling edge of tx_clk. A second lockup latch on tx_clk
# comes before them, so each captures the bit that the flop ahead held before the rising edge, and
# no bit is lost. The chain then ends on the rising-edge flop nearest the mux, so that the scan output
# changes at the start of the shift cycle and the tester has the whole cycle to strobe it.
lassign [$scan_mux getLocation] mux_x mux_y
set last_flop ""
set nearest 0
foreach inst $rising_flops {
    if {[regexp {\.(meta_q|sync_q|release_q)} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    if {$last_flop eq "" || $distance < $nearest} {
        set last_flop $inst
        set nearest $distance
    }
}
set rising_flops [lsearch -all -inline -not -exact $rising_flops $last_flop]

# scan chain
# Core flops come first from the scan input on the west side, then a lockup latch on core_clk, the
# transmit flops, the second lockup latch, the falling-edge flops and the last flop.
set band 40.0
set core_chain [scan_order $core_flops $band]

# The chain starts behind an AND gate with test_mode. In functional mode the in0_data[1] lane input then
# reaches no core-domain flop, which would otherwise be an in0_clk to core_clk crossing with no bound.
set scan_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_in_gate]
[$scan_gate findITerm A] connect $scan_in
[$scan_gate findITerm B] connect [core_net test_mode]
set previous [odb::dbNet_create $block scan_in_gated]
[$scan_gate findITerm X] connect $previous
lassign [[lindex $core_chain 0] getLocation] x y
$scan_gate setLocation $x $y
$scan_gate setPlacementStatus PLACED
set previous [connect_chain $core_chain $previous]
set previous [lockup_latch scan_lockup_core sg13g2_dllrq_1 [core_net core_clk] $previous [lindex $core_chain end]]
set rising_chain [scan_order $rising_flops $band]
set previous [connect_chain $rising_chain $previous]
set previous [lockup_latch scan_lockup_tx sg13g2_dllrq_1 [core_net tx_clk] $previous [lindex $rising_chain end]]
set previous [connect_chain [scan_order $falling_flops $band] $previous]
set previous [connect_chain [list $last_flop] $previous]
$scan_out disconnect
$scan_out connect $previous
puts "scan chain: [llength $core_flops] core flops, lockup latch, [llength $rising_flops] transmit flops,\
    lockup latch, [llength $falling_flops] falling-edge flops, [$last_flop getName]"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# constraints, with the lockup latches in place
read_sdc $sdc_file
if {[llength [info procs model_insertion]]} {
    model_insertion
}

# cells placed by hand
# The forwarded clock delay lines set the output lane window, and the placer would otherwise drop them as
# buffers. Pads and clock gates stay as instantiated.
set_dont_touch [get_cells -hierarchical {*u_clock_forward.u_delay* *u_cell}]

# channel keep-outs
# The channels between the partitions carry the northern partitions' buses. Cells placed there, such as
# repeaters on those buses, pin the buses to the channels' lower layers and leave TopMetal1 over the
# southern partitions unused, so only the band, the east strip and the outer strips take cells.
set partitions [lmap name {u_port0 u_port1 u_port2 u_port3} { [$block findInst $name] getBBox }]
lassign $partitions south_west north_west north_east south_east
set halo [ord::microns_to_dbu 10.0]
create_blockage -region [lmap value [list [expr {[$south_west xMax] - $halo}] [expr {[$south_west yMin] - $halo}] \
    [expr {[$south_east xMin] + $halo}] [expr {[$north_east yMax] + $halo}]] { ord::dbu_to_microns $value }]
create_blockage -region [lmap value [list [expr {[$south_west xMin] - $halo}] [expr {[$south_west yMax] - $halo}] \
    [expr {[$south_east xMax] + $halo}] [expr {[$north_west yMin] + $halo}]] { ord::dbu_to_microns $value }]

# global placement
global_placement -timing_driven -density 0.55

# registers left in a channel keep-out or on a partition, taken out, on a level that asks for it
if {[llength [info procs channel_registers_out]]} { channel_registers_out $partitions $halo }

# spare cells of a level that has them, beside the units as placed
if {[llength [info procs place_spares]]} { place_spares }
estimate_parasitics -placement
repair_design {*}[expr {[info exists place_max_wire_length] ? [list -max_wire_length $place_max_wire_length] : {}}]
repair_timing -setup -skip_pin_swap

# detailed placement
detailed_placement
check_placement
estimate_parasitics -placement

# stage hook of the tool
if {[info exists ::env(STAGE_HOOK)]} { eval $::env(STAGE_HOOK) }

read_corner_views
estimate_parasitics -placement

# The channel keep-outs of the placement are lifted, so that leaves of the tree and antenna diodes can
# stand beside the northern partitions' pins.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
    }
}

# clock trees
# Leaves drive at most 8 sinks for the kit's fanout limit. The partitions' clock pins are sinks with the
# insertion delay of their timing views, so the top's registers are balanced against the registers
# inside the partitions. A skew bound of 0.05 ns took the estimated chip-wide core skew from 0.68 to
# 0.23 ns and the transmit skew from 0.70 to 0.47 ns after routing, against 0.15 ns.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.05 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_propagated_clock [all_clocks]

# falling-edge branch of the transmit clock
# The serializers' output registers take tx_clk through an inverter, which the tree builder hangs near
# the leaves, so they were clocked 0.7 ns after the mean of the transmit registers and failed the port
# skew. Their inverters are moved up to the root buffer's net, and the root buffer is made strong
# enough to drive them.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            return $iterm
        }
    }
    return ""
}

set root_net ""
foreach iterm [[[[$block findInst u_tx_clk_pad.u_cell] findITerm p2c] getNet] getITerms] {
    set root [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$root getMaster] getName]]} {
        set root_net [[$root findITerm X] getNet]
    }
}
if {$root_net eq ""} { error "no buffer at the root of the tx_clk tree" }
set inverters {}
foreach inst [$block getInsts] {
    if {![regexp {u_serializer\..*_NN} [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [driver_of $net]] ne ""} {
        if {[string match sg13g2_inv_* [[$driver getMaster] getName]]} {
            dict set inverters [$driver getName] $driver
            break
        }
        set net [[input_of $driver] getNet]
    }
}
if {![dict size $inverters]} { error "no inverter ahead of the falling-edge serializer registers" }
dict for {name inverter} $inverters {
    set input [input_of $inverter]
    $input disconnect
    $input connect $root_net
}
[driver_of $root_net] swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
puts "[dict size $inverters] falling-edge inverters of tx_clk moved to [$root_net getName]"

# port budgets against the built tree, in both modes
set ::clock_tree_built 1
read_modes $block_modes
detailed_placement
estimate_parasitics -placement

# timing repair
repair_timing -setup_margin 0.3 -hold_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement

# tree figures
report_cts -out_file $reports/cts.tree.rpt
report_clock_latency -digits 3 > $reports/cts.clocks.rpt

# end-of-stage checks
if {[info exists ::env(STAGE_HOOK)]} { eval $::env(STAGE_HOOK) }

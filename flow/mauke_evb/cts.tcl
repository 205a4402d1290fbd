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
# 0.23 ns and the transmit skew from 0.70 to 0.47 ns after routing, against 0.15 ns. No skew is spent on
# purpose, because the transmit registers must stay within 0.5 ns of each other on both edges.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.05 -useful_skew 0 -may_skew 0 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_propagated_clock [all_clocks]
if {[llength [info procs after_clock_tree]]} { after_clock_tree }

# weak tree buffers
# The tree builder can leave a small buffer on a long wire, whose slew after routing puts its sinks
# several tenths of a nanosecond after the rest. A tree buffer whose estimated slew at the slow corner
# passes 0.15 ns is made one size stronger, in at most three rounds.
proc strengthen_tree_buffers {} {
    estimate_parasitics -placement
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    for {set round 1} {$round <= 3} {incr round} {
        set stronger 0
        set worst 0.0
        foreach inst [get_cells clkbuf_*] {
            set index [lsearch $sizes [get_property $inst ref_name]]
            if {$index < 0} continue
            set slew [get_property [get_pins [get_full_name $inst]/X] slew_max]
            set worst [expr {max($worst, $slew)}]
            if {$slew > 0.15 && $index < [llength $sizes] - 1} {
                replace_cell $inst [lindex $sizes [expr {$index + 1}]]
                incr stronger
            }
        }
        puts [format "tree buffers, round %d: worst slew %.3f ns, %d made stronger" $round $worst $stronger]
        if {!$stronger} break
        estimate_parasitics -placement
    }
}
strengthen_tree_buffers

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

# Tree buffers that drove only the moved inverters are left without loads, and are taken out.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set found 1
    }
}
puts "$removed clock buffers without loads removed"

# The kit's fanout limit of 8 holds at the root too, so the inverters hang on buffers of their own,
# up to seven each, in order of their place across the die.
set inverter_pins {}
dict for {name inverter} $inverters {
    lappend inverter_pins [list [lindex [$inverter getLocation] 0] [lindex [$inverter getLocation] 1] "$name/A"]
}
set inverter_pins [lsort -integer -index 0 $inverter_pins]
set groups [expr {([llength $inverter_pins] + 6) / 7}]
set per_group [expr {([llength $inverter_pins] + $groups - 1) / $groups}]
for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $inverter_pins [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set x 0
    set y 0
    foreach member $members {
        incr x [lindex $member 0]
        incr y [lindex $member 1]
    }
    set count [llength $members]
    insert_buffer -load_pins [get_pins [lmap member $members {lindex $member 2}]] -buffer_cell sg13g2_buf_16 \
        -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
        -buffer_name tx_falling_buffer -net_name tx_falling_net
}
puts "[dict size $inverters] inverters on $groups buffers below the root"

# transmit leaves evened out
# Moving the inverters leaves the falling-edge branch and the shallow leaves of the rising-edge tree
# up to 0.6 ns early at the slow corner, while sign-off measures the two edges as one domain. The
# falling branch gains less than the rising tree from slow to fast, so a leaf net gets one more buffer
# only where it is more than 0.12 ns early at slow and at least 0.08 ns early at fast. The arrivals
# are estimated again after each round, at most six unless the block sets more. The lockup latch
# counts at its closing edge. The falling branch, a few strong cells from the pad, routes faster than
# its estimate, so its leaves count 0.15 ns (slow) and 0.08 ns (fast) early unless the block sets
# other offsets.
estimate_parasitics -placement
set tx_clock [get_clocks tx_clk]
set half_period [expr {[get_property $tx_clock period] / 2.0}]
proc active_arrival {pin edge scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    set mark [expr {$edge eq "rise" ? "\\^" : "v"}]
    if {![regexp -line "^\\(tx_clk $mark\\) r \\S+:(\\S+)" $text -> late] || ![string is double -strict $late]} {
        error "no $edge arrival of tx_clk at [get_full_name $pin] in $scene:\n$text"
    }
    return $late
}

if {![info exists transmit_rounds]} { set transmit_rounds 6 }
if {![info exists transmit_falling_offset]} { set transmit_falling_offset {slow -0.15 fast -0.08} }
set added 0
for {set round 1} {$round <= $transmit_rounds} {incr round} {
    set early_nets {}
    foreach scene {slow fast} {
        set leaf_arrivals {}
        foreach {edge kind} {rise {-rise_clock tx_clk -edge_triggered} fall {-fall_clock tx_clk -edge_triggered} rise -level_sensitive} {
            foreach pin [all_registers -clock $tx_clock {*}$kind -clock_pins] {
                set arrival [active_arrival $pin $edge $scene]
                if {$edge eq "fall"} {
                    set arrival [expr {$arrival - $half_period + [dict get $transmit_falling_offset $scene]}]
                }
                set net [get_full_name [get_nets -of_objects $pin]]
                if {![dict exists $leaf_arrivals $net] || $arrival > [dict get $leaf_arrivals $net]} {
                    dict set leaf_arrivals $net $arrival
                }
            }
        }
        set latest [tcl::mathfunc::max {*}[dict values $leaf_arrivals]]
        set earliest [tcl::mathfunc::min {*}[dict values $leaf_arrivals]]
        puts [format "transmit leaves, round %d, %s: %d nets, %.3f to %.3f ns" $round $scene [dict size $leaf_arrivals] $earliest $latest]
        set margin [expr {$scene eq "slow" ? 0.12 : 0.08}]
        set early {}
        dict for {net arrival} $leaf_arrivals {
            if {$arrival < $latest - $margin} {
                lappend early $net
            }
        }
        if {$scene eq "slow"} {
            set early_nets $early
        } else {
            set early_nets [lmap net $early_nets {if {$net ni $early} continue; set net}]
        }
    }
    if {![llength $early_nets]} break
    foreach net $early_nets {
        set driver [driver_of [$block findNet $net]]
        set location [$driver getLocation]
        insert_buffer -load_pins [get_pins -of_objects [get_nets $net] -filter "direction == input"] -buffer_cell sg13g2_buf_8 \
            -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
            -buffer_name tx_even_buffer -net_name tx_even_net
        incr added
    }
    estimate_parasitics -placement
}
puts "transmit leaves: $added buffers added"

# delay line ahead of the falling branch, none unless the block sets one
if {![info exists falling_delay_cells]} { set falling_delay_cells {} }
set heads [get_pins tx_falling_buffer*/A]
foreach cell $falling_delay_cells {
    lassign [[driver_of $root_net] getLocation] x y
    insert_buffer -load_pins $heads -buffer_cell $cell -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name tx_falling_delay -net_name tx_falling_delay_net
    set head [driver_of [$block findNet [get_full_name [get_nets -of_objects [lindex $heads 0]]]]]
    set heads [get_pins [$head getName]/A]
}
puts "[llength $falling_delay_cells] delay cells ahead of the falling branch"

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

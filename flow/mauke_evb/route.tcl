read_corner_views
set ::clock_tree_built 1
read_modes $block_modes

# antenna diodes at the partitions
# The router judges a net that crosses a partition edge by the antenna figures of the partition's abstract
# alone, and the merged layout can still break the rule there. Every partition input gets a diode beside
# its pin, and every gate that a partition output drives gets one beside that gate.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    global block diode_master diodes
    set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}

set offset [ord::microns_to_dbu 12.0]
set protected {}
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne $partition_master} continue
    set box [$partition getBBox]
    foreach iterm [$partition getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            # just past the keep-out of the edge that holds the pin
            lassign [$iterm getAvgXY] found x y
            set edges [list [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east] \
                [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north]]
            switch [lindex [lsort -integer -index 0 $edges] 0 1] {
                west { set x [expr {[$box xMin] - $offset}] }
                east { set x [expr {[$box xMax] + $offset}] }
                south { set y [expr {[$box yMin] - $offset}] }
                north { set y [expr {[$box yMax] + $offset}] }
            }
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {$gate eq $partition || ![$load isInputSignal] || [[$gate getMaster] isBlock]} continue
                if {[dict exists $protected [$load getName]]} continue
                dict set protected [$load getName] 1
                lassign [$gate getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "$diodes antenna diodes at the partitions"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
check_placement

# global route
# Metal2 takes the pin access of every row and Metal3 most short nets, so their capacity is cut
# further than that of the upper layers. Clock trunks stay off the two lowest layers.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15
set_routing_layers -clock Metal3-TopMetal1
global_route -guide_file $reports/route.guide -congestion_report_file $reports/route.congestion.rpt -verbose
estimate_parasitics -global_routing

# timing repair on global routes
repair_design
repair_timing -setup_margin 0.2 -hold_margin 0.1
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
global_connect

# detailed route
# A route that has not converged after 40 minutes stops with its violations. A route that ends with
# violations left gets one more call, which starts from its wires (and cures antennas only once it
# closes); if that leaves violations too, the stage check fails on them.
proc route_violations_left {report} {
    set file [open $report]
    set count [regexp -all -line {^violation type:} [read $file]]
    close $file
    return $count
}
detailed_route -or_seed 7 -droute_time_limit 2400 -output_drc $reports/route.drc.rpt
set left [route_violations_left $reports/route.drc.rpt]
if {$left > 0} {
    puts "detailed route left $left violations: routing again from its wires"
    file copy -force $reports/route.drc.rpt $reports/route.first.drc.rpt
    detailed_route -or_seed 7 -droute_time_limit 1200 -output_drc $reports/route.drc.rpt
}

# timing on extracted wires
extracted_parasitics $reports/route.spef
set parasitics_extracted 1

# end-of-stage checks
if {[info exists ::env(STAGE_HOOK)]} { eval $::env(STAGE_HOOK) }

read_corner_views
set ::clock_tree_built 1
read_modes $block_modes

# filler cells
# Only plain fill goes into the gaps, because the kit's decap cells break rule M1.b next to
# routed Metal1.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# signal ports on TopMetal1
# The floorplan puts each port on its bond pad's TopMetal2, which is above the chip's top routing layer.
# The bond pad's pin reaches down through TopMetal1, so signal ports move there on the same square.
set block [ord::get_db_block]
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                odb::dbBox_create $bpin $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                odb::dbBox_destroy $box
            }
        }
    }
}

# metal fill
# The seal ring is only in the GDS. It ends 36.4 um in from the die edge, but further in at its
# chamfered corners, so fill keeps the floorplan's 70 um for it.
set die [$block getDieArea]
set fill_margin 70.0
density_fill -rules flow/lib/fill_rules_chip.json -area [list \
  [expr {[ord::dbu_to_microns [$die xMin]] + $fill_margin}] [expr {[ord::dbu_to_microns [$die yMin]] + $fill_margin}] \
  [expr {[ord::dbu_to_microns [$die xMax]] - $fill_margin}] [expr {[ord::dbu_to_microns [$die yMax]] - $fill_margin}]]
# The area is in microns, as the layout tool reads it. In other units it fills nothing.
if {![llength [$block getFills]]} {
  error "metal fill placed no shapes"
}

# The partition's abstract leaves out its vias in the 2 um edge band, so fill is taken off
# everything within 1 um of a partition.
set partition_space [ord::microns_to_dbu 1.0]
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partition_boxes [list [expr {[$box xMin] - $partition_space}] [expr {[$box yMin] - $partition_space}] \
      [expr {[$box xMax] + $partition_space}] [expr {[$box yMax] + $partition_space}]]
  }
}
set removed 0
foreach fill [$block getFills] {
  set rect [$fill getRect]
  foreach box $partition_boxes {
    lassign $box x0 y0 x1 y1
    if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
      odb::dbFill_destroy $fill
      incr removed
      break
    }
  }
}
puts "metal fill: [llength [$block getFills]] shapes, $removed taken off the partitions"

# final checks
detailed_route -check_only -output_drc $reports/finish.drc.rpt
check_antennas -report_file $reports/finish.antenna.rpt

# parasitics and netlist of the routed chip
set output_stem [file rootname $::env(FLOW_OUTPUT)]
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $output_stem.spef
extracted_parasitics $output_stem.spef
set parasitics_extracted 1
write_verilog $output_stem.v

# clock insertion and skew per clock and corner, from the late arrivals
# A partition's own registers are counted at its clock pin's arrival plus the insertion that its
# timing view gives for the slew at that pin, from the min and max clock tree path tables.
proc pin_arrival {scene pin clock edge} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set mark [string map {^ \\^} $edge]
    if {[regexp "\\($clock $mark\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]
        && [string is double -strict $early] && [string is double -strict $late]} {
        return [list $early $late]
    }
    return {}
}

proc view_insertion {library pin slew} {
    set channel [open $library]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { error "$library has no pin $pin" }
    set insertion {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path;" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $text -> template values]} {
            error "$library has no $kind clock tree path at $pin"
        }
        set table [string first "lu_table_template($template)" $text]
        regexp -start $table {index_1\("([^"]+)"} $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set value [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$slew <= [lindex $index $i]} {
                lassign [lrange $index $i-1 $i] x0 x1
                lassign [lrange $values $i-1 $i] y0 y1
                set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
                break
            }
        }
        lappend insertion $value
    }
    return $insertion
}

set clock_report [open $reports/finish.clocks.rpt w]
puts $clock_report [format "%-8s %-5s %9s %9s %9s %9s %9s %9s %9s" clock corner top_min top_max pin_min pin_max inner_max insertion skew]
foreach clock {core_clk in0_clk in1_clk in2_clk in3_clk tx_clk} {
    foreach corner $kit_corner scene [lrange [get_scenes *] 0 [llength $kit_corner]-1] {
        set library [file dirname $partition_lib]/${partition_master}_$corner.lib
        set top {}
        set pins {}
        set inner {}
        set sinks [all_registers -clock $clock -rise_clock $clock -clock_pins]
        lappend sinks {*}[get_pins -quiet {u_port*/core_clk u_port*/lane_clk}]
        foreach pin [lsort -unique $sinks] {
            set arrival [pin_arrival $scene $pin $clock ^]
            if {![llength $arrival]} continue
            if {[get_property [$pin instance] ref_name] eq $partition_master} {
                set slew [get_property $pin slew_max_rise]
                lassign [view_insertion $library [get_property $pin lib_pin_name] $slew] early late
                lappend pins [lindex $arrival 1]
                lappend inner [expr {[lindex $arrival 1] + $early}] [expr {[lindex $arrival 1] + $late}]
            } else {
                lappend top [lindex $arrival 1]
            }
        }
        # falling-edge registers, counted from the falling edge
        set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
        foreach pin [all_registers -clock $clock -fall_clock $clock -clock_pins] {
            set arrival [pin_arrival $scene $pin $clock v]
            if {[llength $arrival]} {
                lappend top [expr {[lindex $arrival 1] - $half}]
            }
        }
        set all [concat $top $inner]
        if {![llength $all]} {
            error "no sinks of $clock at $corner"
        }
        set line [list $clock $corner]
        foreach values [list $top $top $pins $pins $inner] function {min max min max max} {
            lappend line [expr {[llength $values] ? [format %.3f [tcl::mathfunc::$function {*}$values]] : "-"}]
        }
        set latest [tcl::mathfunc::max {*}$all]
        lappend line [format %.3f $latest] [format %.3f [expr {$latest - [tcl::mathfunc::min {*}$all]}]]
        puts $clock_report [format "%-8s %-5s %9s %9s %9s %9s %9s %9s %9s" {*}$line]
    }
}
close $clock_report

# end-of-stage checks
if {[info exists ::env(STAGE_HOOK)]} { eval $::env(STAGE_HOOK) }

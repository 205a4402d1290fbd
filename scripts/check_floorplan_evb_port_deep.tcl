# targets from the specification
set target_utilization 0.52
set utilization_tolerance 0.05
set squareness 0.02
set pin_keepout 40.0
set side_keepout 20.0
set back_gap 20.0
set read_band [expr {4 * 3.78}]
set south_band 100.0
set rows_above 100.0
set channel_widths {70.0 80.0 70.0}
set bank_master RM_IHPSG13_1P_1024x32_c2_bm_bist

# instances
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# utilization, macros included, and a square core
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.3f of the core, target %.2f within %.2f" $utilization $target_utilization $utilization_tolerance]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
verdict square_core [expr {abs($core_width - $core_height) <= $squareness * $core_width}] \
  [format "core %.2f x %.2f um" $core_width $core_height]

# bank array along the south edge, lower row facing south and upper row mirrored
set die_height [expr {[$die dy] / $dbu}]
set die_width [expr {[$die dx] / $dbu}]
set masters [lsort -unique [lmap macro $macros {[$macro getMaster] getName}]]
verdict macro_count [expr {[llength $macros] == 4 && $masters eq $bank_master}] "[llength $macros] banks of $masters"
set rows {}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  dict lappend rows [format %.2f $y0] $macro
}
set row_keys [lsort -real [dict keys $rows]]
set layout_ok [expr {[llength $row_keys] == 2}]
foreach key $row_keys {
  set layout_ok [expr {$layout_ok && [llength [dict get $rows $key]] == 2}]
}
verdict macro_array $layout_ok "banks in rows at y = [join $row_keys {, }] um"
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  set lower [expr {[format %.2f $y0] == [lindex $row_keys 0]}]
  set orientation [$macro getOrient]
  set wanted [expr {$lower ? "R0" : "MX"}]
  verdict orientation/[$macro getName] [expr {$orientation eq $wanted}] "$orientation, wanted $wanted"
}

if {$layout_ok} {
  set lower_row [lsort -real -index 0 [lmap macro [dict get $rows [lindex $row_keys 0]] {concat [box_um [$macro getBBox]]}]]
  set upper_row [lsort -real -index 0 [lmap macro [dict get $rows [lindex $row_keys 1]] {concat [box_um [$macro getBBox]]}]]
  lassign [lindex $lower_row 0] west_x0 lower_y0 west_x1 lower_y1
  lassign [lindex $lower_row 1] east_x0 - east_x1
  lassign [lindex $upper_row 0] upper_west_x0 upper_y0 - upper_y1
  lassign [lindex $upper_row 1] upper_east_x0

  verdict south_edge [expr {$lower_y0 - $core_y0 <= $south_band}] \
    [format "lower row %.1f um above the core's south edge, at most %.0f" [expr {$lower_y0 - $core_y0}] $south_band]
  verdict columns [expr {abs($upper_west_x0 - $west_x0) < 0.01 && abs($upper_east_x0 - $east_x0) < 0.01}] \
    "upper banks stand over the lower ones"
  verdict back_gap [expr {$upper_y0 - $lower_y1 >= $back_gap - 0.01}] \
    [format "%.1f um between the rows, at least %.0f" [expr {$upper_y0 - $lower_y1}] $back_gap]

  # channels west of, between and east of the banks, at least as wide as the released ones
  set channels [list [expr {$west_x0 - $core_x0}] [expr {$east_x0 - $west_x1}] [expr {$core_x1 - $east_x1}]]
  set narrow 0
  foreach width $channels least $channel_widths {
    set narrow [expr {$narrow || $width < $least - 0.01}]
  }
  verdict channels [expr {!$narrow}] [format "%.1f, %.1f and %.1f um, at least %s" {*}$channels [join $channel_widths {, }]]

  # the array with the pin keep-out and read registers of the upper row leaves rows for the logic
  set array_top [expr {$upper_y1 + $pin_keepout + $read_band}]
  verdict array_fit [expr {$core_y1 - $array_top >= $rows_above}] \
    [format "array, keep-out and read band reach %.1f um, leaving %.1f um of rows below the core's top, at least %.0f" \
      $array_top [expr {$core_y1 - $array_top}] $rows_above]
} else {
  verdict array_fit 0 "no 2 x 2 array to measure"
}

# keep-outs: no cell within 40 um of a bank's pin edge or 20 um of its other edges
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  if {[$macro getOrient] eq "MX"} {
    set keepout [list [expr {$x0 - $side_keepout}] [expr {$y0 - $side_keepout}] [expr {$x1 + $side_keepout}] [expr {$y1 + $pin_keepout}]]
  } else {
    set keepout [list [expr {$x0 - $side_keepout}] [expr {$y0 - $pin_keepout}] [expr {$x1 + $side_keepout}] [expr {$y1 + $side_keepout}]]
  }
  lassign $keepout kx0 ky0 kx1 ky1
  set inside {}
  foreach cell $cells {
    lassign [box_um [$cell getBBox]] cx0 cy0 cx1 cy1
    if {$cx1 > $kx0 && $cx0 < $kx1 && $cy1 > $ky0 && $cy0 < $ky1} {
      lappend inside [$cell getName]
    }
  }
  verdict keepout/[$macro getName] [expr {[llength $inside] == 0}] "[llength $inside] cells inside [lrange $inside 0 2]"
}

# lane region in the northwest corner
set region [$block findRegion lane_region]
if {$region eq "NULL"} {
  verdict lane_region 0 "no lane region"
  set lane_bottom [expr {$die_height / 2}]
  set lane_top $die_height
} else {
  lassign [box_um [lindex [$region getBoundaries] 0]] lane_x0 lane_bottom lane_x1 lane_top
  verdict lane_region [expr {abs($lane_x0 - $core_x0) < 0.01 && abs($lane_top - $core_y1) < 0.01}] \
    [format "x %.1f to %.1f, y %.1f to %.1f um" $lane_x0 $lane_x1 $lane_bottom $lane_top]
}

# pin sides: lane pins and the scan input west beside the lane region, throttle just north of
# them, every other signal pin south
set lane_top_pin 0.0
set throttle_y -1.0
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name (no pin)"
    continue
  }
  lassign [box_um [[lindex $pins 0] getBBox]] x0 y0 x1 y1
  if {[regexp {^(lane_|scan_in$)} $name]} {
    if {$x0 > 1.0 || $y0 < $lane_bottom || $y1 > $lane_top} {
      lappend misplaced $name
    }
    set lane_top_pin [expr {max($lane_top_pin, $y1)}]
  } elseif {$name eq "throttle"} {
    if {$x0 > 1.0} {
      lappend misplaced $name
    }
    set throttle_y $y0
  } elseif {$y0 > 1.0} {
    lappend misplaced $name
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "lane pins and scan input west beside the lane region, others south; misplaced: [lrange $misplaced 0 5]"
verdict throttle_pin [expr {$throttle_y > $lane_top_pin && $throttle_y <= $lane_top}] \
  [format "throttle at y %.2f um, lane pins up to %.2f um" $throttle_y $lane_top_pin]

# pin order: along each edge the pins follow the released order of flow/evb_port_deep/pin_order.txt,
# where pins on two layers may share a place
set order [open flow/evb_port_deep/pin_order.txt]
set previous {}
set disorder {}
set missing 0
foreach line [split [string trim [read $order]] \n] {
  if {[string match #* $line]} continue
  lassign $line edge name
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} {
    incr missing
    continue
  }
  lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
  set along [expr {$edge eq "south" ? $x0 + $x1 : $y0 + $y1}]
  if {[lindex $previous 0] eq $edge && $along < [lindex $previous 1] - 0.001} {
    lappend disorder "$name before [lindex $previous 2]"
  }
  set previous [list $edge $along $name]
}
close $order
verdict pin_order [expr {[llength $disorder] == 0 && $missing == 0}] \
  "[llength $disorder] pins out of the released order and $missing without a pin [lrange $disorder 0 2]"

# scan: every flop is a scan flop, and once stitched one chain runs from scan_in to scan_out
lassign [flop_census $cells] scan_flops plain
verdict scan_flops [expr {[llength $plain] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 2]"
set stitched 0
foreach flop $scan_flops {
  if {[[$flop findITerm SCD] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched} {
  set chain [trace_chain [[$block findBTerm scan_in] getNet] [[$block findBTerm scan_out] getNet] [expr {[llength $scan_flops] + 1}]]
  check_chain $chain [llength $scan_flops] 1
} else {
  puts "NOTE scan_chain: not stitched yet"
}

# layers: signals up to Metal5, supply pins on TopMetal1, TopMetal1 straps across the core
verdict top_layer [expr {$block_top_layer eq "Metal5"}] "signal routing up to $block_top_layer"
set high_signal {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] ni {POWER GROUND} && $layer ni {Metal2 Metal3 Metal4 Metal5}} {
        lappend high_signal "[$bterm getName] on $layer"
      }
    }
  }
}
verdict signal_pin_layers [expr {[llength $high_signal] == 0}] "signal pins on Metal2 to Metal5; others: [lrange $high_signal 0 3]"
set supply_layers {}
set strap_centres {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict incr supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      lassign [box_um $box] x0 y0 x1 y1
      if {$y1 - $y0 > ($core_y1 - $core_y0) / 2} {
        dict lappend strap_centres [$net getName] [expr {($x0 + $x1) / 2}]
      }
    }
  }
}
verdict supply_pins [expr {[dict keys $supply_layers] eq "TopMetal1"}] "supply pins on [dict keys $supply_layers]"
# The middle channel between the banks carries most of the logic, so no part of the core may lie
# further than one strap pitch from a strap of each supply, the core's edges counted as straps.
set strap_pitch 65.6
set widest_gap 0.0
foreach net {VDD VSS} {
  set centres [lsort -real [expr {[dict exists $strap_centres $net] ? [dict get $strap_centres $net] : {}}]]
  set edges [concat $core_x0 $centres $core_x1]
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set widest_gap [expr {max($widest_gap, $right - $left)}]
  }
}
verdict supply_straps [expr {[dict size $strap_centres] == 2 && $widest_gap <= $strap_pitch + 1.0}] \
  [format "widest gap between TopMetal1 straps of one supply %.1f um (at most %.1f)" $widest_gap $strap_pitch]

source scripts/check_spares.tcl

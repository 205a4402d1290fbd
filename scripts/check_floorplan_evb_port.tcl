# targets from the specification
set target_utilization 0.52
set utilization_tolerance 0.05
set pin_keepout 40.0
set side_keepout 20.0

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
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# utilization, macros included
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.3f of the core, target %.2f within %.2f" $utilization $target_utilization $utilization_tolerance]

# bank array in the southern half, lower row facing south and upper row mirrored
set die_height [expr {[$die dy] / $dbu}]
set die_width [expr {[$die dx] / $dbu}]
verdict macro_count [expr {[llength $macros] == 4}] "[llength $macros] SRAM banks"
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
  verdict southern_half/[$macro getName] [expr {$y1 <= $die_height / 2 + $pin_keepout}] [format "top edge at %.1f of %.1f um" $y1 $die_height]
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

# pin sides
set west_lane {}
set south_core {}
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
  if {[regexp {^(lane_|throttle$)} $name]} {
    if {$x0 > 1.0 || $y0 < $die_height / 2} {
      lappend misplaced $name
    }
  } elseif {[regexp {^(xbar_|fs_|dsk_|cfg_)} $name]} {
    if {$y0 > 1.0} {
      lappend misplaced $name
    }
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "lane and throttle pins west in the northern half, core-side pins south; misplaced: [lrange $misplaced 0 5]"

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

# layers: signals up to Metal5, supply pins on TopMetal1, TopMetal1 band free of straps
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
set band_left [expr {$die_width / 2 - $feedthrough_width / 2}]
set band_right [expr {$die_width / 2 + $feedthrough_width / 2}]
set in_band 0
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
      if {$x1 > $band_left && $x0 < $band_right} {
        incr in_band
      }
    }
  }
}
verdict supply_pins [expr {[dict keys $supply_layers] eq "TopMetal1"}] "supply pins on [dict keys $supply_layers]"
verdict feedthrough_band [expr {$in_band == 0}] [format "%d TopMetal1 straps in the band x %.1f to %.1f um" $in_band $band_left $band_right]


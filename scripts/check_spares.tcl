# spare groups: places, contents, ties and reach
source flow/lib/scan.tcl

set spare_reach 300.0
set place_tolerance 60.0
if {$design eq "mauke_evb_deep"} {
  set expected [spare_places_chip]
} else {
  set expected [spare_places_partition]
}

# groups as built, by the name of each cell
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_(\d+)$} [$inst getName]  -> group index]} {
    dict lappend groups $group $inst
  }
}
set missing [lmap group [dict keys $expected] { if {[dict exists $groups $group]} continue; set group }]
set unknown [lmap group [dict keys $groups] { if {[dict exists $expected $group]} continue; set group }]
verdict spare_groups [expr {![llength $missing] && ![llength $unknown]}] \
  "[dict size $groups] groups, [dict size $expected] wanted; missing [lrange $missing 0 3], not wanted [lrange $unknown 0 3]"

# each group where its rule puts it
set misplaced {}
set group_centres {}
dict for {group point} $expected {
  if {![dict exists $groups $group]} continue
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst [dict get $groups $group] {
    lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
  }
  set centre [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  dict set group_centres $group $centre
  set kind [expr {[regexp {^(band|strip|grid_)} $group] ? "line" : "unit"}]
  set distance [expr {hypot([lindex $centre 0] - [lindex $point 0], [lindex $centre 1] - [lindex $point 1])}]
  puts [format "NOTE spare group %-16s at %8.1f %8.1f um, %5.1f um from its %s place, %3d cells" $group {*}$centre $distance $kind \
    [llength [dict get $groups $group]]]
  if {$distance > $place_tolerance || $x1 - $x0 > 40.0 || $y1 - $y0 > 12.0} {
    lappend misplaced $group
  }
}
verdict spare_places [expr {![llength $misplaced]}] \
  "[llength $misplaced] groups away from their places or spread out [lrange $misplaced 0 3]"

# contents, held in place
set wrong {}
set loose {}
dict for {group cells} $groups {
  set counts {}
  foreach inst $cells {
    dict incr counts [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose [$inst getName]
    }
  }
  dict for {master count} $spare_mix {
    if {![dict exists $counts $master] || [dict get $counts $master] != [spare_count $group $master]} {
      lappend wrong "$group/$master"
    }
  }
  set ties [expr {[dict exists $counts sg13g2_tielo] ? [dict get $counts sg13g2_tielo] : 0}]
  if {$ties != [spare_tie_count $group]} {
    lappend wrong "$group/sg13g2_tielo"
  }
  if {[dict size $counts] != [dict size $spare_mix] + 1} {
    lappend wrong "$group/others"
  }
}
verdict spare_cells [expr {![llength $wrong] && ![llength $loose]}] \
  "[llength $wrong] cell kinds short or over [lrange $wrong 0 3], [llength $loose] cells not fixed [lrange $loose 0 2]"

# inputs on tie cells of their own group, outputs open, flops on the core clock
set untied {}
set driven {}
set overloaded {}
set flops_off {}
dict for {group cells} $groups {
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_tielo"} {
      set loads [expr {[llength [[[$inst findITerm L_LO] getNet] getITerms]] - 1}]
      if {$loads > $spare_tie_fanout} {
        lappend overloaded [$inst getName]
      }
      continue
    }
    foreach pin [spare_inputs $master] {
      set net [[$inst findITerm $pin] getNet]
      set tied 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[[$iterm getMTerm] getName] eq "L_LO" && [string match spare_${group}_* [[$iterm getInst] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend untied "[$inst getName]/$pin"
      }
    }
    if {[string match sg13g2_sdf* $master]} {
      lassign [clock_source $inst] root inverted
      if {$root ne "core_clk" || $inverted || [[$inst findITerm RESET_B] getNet] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} {
        lappend flops_off [$inst getName]
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
        lappend driven [$inst getName]
      }
    }
  }
}
verdict spare_ties [expr {![llength $untied] && ![llength $overloaded]}] \
  "[llength $untied] inputs not on their group's tie cells [lrange $untied 0 2], [llength $overloaded] ties over $spare_tie_fanout loads"
verdict spare_outputs [expr {![llength $driven]}] "[llength $driven] spare gates drive a net [lrange $driven 0 2]"
verdict spare_flops [expr {![llength $flops_off]}] \
  "[llength $flops_off] spare flops off the core clock, reset or scan enable [lrange $flops_off 0 2]"

# reach: every logic cell of the level within 300 um of a group
# Cells that the tree, repair and antenna steps add are left out, as are ties, fill and pads.
set inserted {^(scan_in_gate|scan_lockup|clkbuf|clkload|rebuffer|wire|max_length|max_cap|load_slew|hold|fanout|split|input|output|ANTENNA|partition_diode|tx_even|tx_falling|bank\d_clock_lead|sram_tie|spare_)}
set logic 0
set worst 0.0
set worst_cell ""
set far 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![string match sg13g2_* $master] || [regexp {IOPad|Corner|Filler|fill|decap|tie|antenna} $master]} continue
  if {[regexp $inserted [$inst getName]]} continue
  incr logic
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set nearest 1e12
  dict for {group centre} $group_centres {
    set nearest [expr {min($nearest, hypot(($x0 + $x1) / 2 - [lindex $centre 0], ($y0 + $y1) / 2 - [lindex $centre 1]))}]
  }
  if {$nearest > $spare_reach} {
    incr far
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
}
verdict spare_reach [expr {$far == 0 && $logic > 0}] \
  [format "%d of %d logic cells further than %.0f um from a group, furthest %.1f um (%s)" $far $logic $spare_reach $worst $worst_cell]

# count against the level's logic
set spare_logic 0
dict for {group cells} $groups {
  foreach inst $cells {
    if {![regexp {tie|antenna} [[$inst getMaster] getName]]} {
      incr spare_logic
    }
  }
}
puts [format "NOTE spare count: %d groups, %d spare logic cells, %.1f%% of %d logic cells" [dict size $groups] $spare_logic \
  [expr {$logic ? 100.0 * $spare_logic / $logic : 0.0}] $logic]

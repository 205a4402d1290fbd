# spare cell groups
set spare_mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_2 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_buf_4 1
  sg13g2_antennanp 4
}
set spare_tie_fanout 8
set spare_rows {
  {sg13g2_sdfrbpq_1}
  {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1}
  {sg13g2_and2_1 sg13g2_or2_1 sg13g2_buf_4 sg13g2_antennanp sg13g2_tielo}
}
set spare_block_width 34.56

proc spare_count {group master} {
  global spare_mix
  set count [dict get $spare_mix $master]
  if {$master eq "sg13g2_antennanp" && $group eq "register_file"} {
    incr count 8
  }
  return $count
}

# inputs that a group ties low, and the tie cells for them
proc spare_inputs {master} {
  set inputs {}
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
    set name [$mterm getName]
    if {$master eq "sg13g2_antennanp"} continue
    if {[string match sg13g2_sdf* $master] && $name ne "D"} continue
    lappend inputs $name
  }
  return $inputs
}

proc spare_tie_count {group} {
  global spare_mix spare_tie_fanout
  set inputs 0
  dict for {master count} $spare_mix {
    incr inputs [expr {[spare_count $group $master] * [llength [spare_inputs $master]]}]
  }
  expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}
}

# A block of three rows fits where every site is in a row and no fixed cell, macro, hard
# blockage or earlier group covers it. The rows and obstacles are those near the search.
proc spare_surroundings {x0 y0 reach} {
  set block [ord::get_db_block]
  set rows {}
  set obstacles {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] < $x0 - $reach || [$box xMin] > $x0 + $reach || [$box yMax] < $y0 - $reach || [$box yMin] > $y0 + $reach} continue
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![string match spare_* [$inst getName]]} continue
    lappend obstacles [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [$blockage getBBox]
    }
  }
  set boxes {}
  foreach box $obstacles {
    if {[$box xMax] < $x0 - $reach || [$box xMin] > $x0 + $reach || [$box yMax] < $y0 - $reach || [$box yMin] > $y0 + $reach} continue
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  list $rows $boxes
}

proc spare_fits {x y width height rows boxes} {
  set covered 0
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1
    if {$ry0 >= $y && $ry1 <= $y + $height && $rx0 <= $x && $rx1 >= $x + $width} {
      incr covered [expr {$ry1 - $ry0}]
    }
  }
  if {$covered < $height} {
    return 0
  }
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x + $width && $bx1 > $x && $by0 < $y + $height && $by1 > $y} {
      return 0
    }
  }
  return 1
}

# nearest legal corner of a block to a point in microns, searched outward row by row
proc spare_spot {x y {reach 200.0}} {
  global spare_block_width spare_rows
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set origin_x [[$row getBBox] xMin]
  set origin_y [[$row getBBox] yMin]
  set width [expr {int(ceil([ord::microns_to_dbu $spare_block_width] / double($site_width))) * $site_width}]
  set height [expr {[llength $spare_rows] * $row_height}]
  set x0 [expr {$origin_x + round(([ord::microns_to_dbu $x] - $width / 2 - $origin_x) / double($site_width)) * $site_width}]
  set y0 [expr {$origin_y + round(([ord::microns_to_dbu $y] - $height / 2 - $origin_y) / double($row_height)) * $row_height}]
  set limit [ord::microns_to_dbu $reach]
  lassign [spare_surroundings $x0 $y0 [expr {$limit + $width + $height}]] rows boxes
  set best ""
  for {set ring 0} {$ring * $row_height <= $limit} {incr ring} {
    foreach dy [lsort -unique [list [expr {-$ring * $row_height}] [expr {$ring * $row_height}]]] {
      for {set dx 0} {$dx <= $limit} {incr dx $site_width} {
        if {$best ne "" && $dx >= [lindex $best 0]} break
        foreach sx [lsort -unique [list -$dx $dx]] {
          set distance [expr {hypot($sx, $dy)}]
          if {$best ne "" && $distance >= [lindex $best 0]} continue
          if {[spare_fits [expr {$x0 + $sx}] [expr {$y0 + $dy}] $width $height $rows $boxes]} {
            set best [list $distance [expr {$x0 + $sx}] [expr {$y0 + $dy}]]
          }
        }
      }
    }
    if {$best ne "" && [lindex $best 0] <= ($ring + 1) * $row_height} break
  }
  if {$best eq ""} {
    error [format "no room for a spare group within %.0f um of %.1f %.1f" $reach $x $y]
  }
  lrange $best 1 2
}

# The flops take the core clock, core reset and scan enable that the level's own core flops
# take, so the tree, the reset tree and the scan chain reach them like any other register.
proc spare_flop_nets {} {
  set clock [core_net core_clk]
  set resets {}
  set enable ""
  foreach inst [scan_flops] {
    if {[string match spare_* [$inst getName]]} continue
    if {[[$inst findITerm CLK] getNet] ne $clock} continue
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset ne "NULL"} {
      dict incr resets [$reset getName]
    }
    set enable [[$inst findITerm SCE] getNet]
  }
  if {![dict size $resets] || $enable eq ""} {
    error "no core flop on [$clock getName] to take the spares' reset and scan enable from"
  }
  set reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $resets] 0]
  list $clock [[ord::get_db_block] findNet $reset] $enable
}

proc spare_group {group x y nets} {
  global spare_rows spare_tie_fanout
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign [spare_spot $x $y] x0 y0
  lassign $nets clock reset enable
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set ties {}
  for {set index 0} {$index < [spare_tie_count $group]} {incr index} {
    set net [odb::dbNet_create $block spare_${group}_tie$index]
    lappend ties $net
  }
  set index 0
  set inputs 0
  set row_index 0
  foreach masters $spare_rows {
    set y [expr {$y0 + $row_index * $row_height}]
    set orient [expr {[spare_row_orient $y] }]
    set x $x0
    foreach master $masters {
      set count [expr {$master eq "sg13g2_tielo" ? [llength $ties] : [spare_count $group $master]}]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$index]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        incr index
        if {$master eq "sg13g2_tielo"} {
          [$inst findITerm L_LO] connect [lindex $ties $copy]
          continue
        }
        foreach pin [spare_inputs $master] {
          [$inst findITerm $pin] connect [lindex $ties [expr {$inputs / $spare_tie_fanout}]]
          incr inputs
        }
        if {[string match sg13g2_sdf* $master]} {
          [$inst findITerm CLK] connect $clock
          [$inst findITerm RESET_B] connect $reset
          [$inst findITerm SCE] connect $enable
        }
      }
    }
    incr row_index
  }
  list $x0 $y0
}

proc spare_row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "no row at y [ord::dbu_to_microns $y]"
}

proc place_spare_groups {places} {
  set nets [spare_flop_nets]
  set placed 0
  foreach {group point} $places {
    lassign [spare_group $group {*}$point $nets] x y
    puts [format "spare group %-16s at %8.2f %8.2f um" $group [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr placed
  }
  puts "$placed spare groups"
}

# Repair leaves spares alone. The flops are left free for the tree builder, which stops on a
# flop it may not touch, and are held once the tree is built.
proc hold_spares {{flops 1}} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {!$flops && [string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    lappend cells [$inst getName]
  }
  if {[llength $cells]} {
    set_dont_touch [get_cells $cells]
  }
}

# chip top: one group beside each top unit, found by its registers' names, then groups along
# the middle of the south band and up the middle of the east strip, at most 480 um apart
set spare_units {
  register_file {^u_register_file\.}
  free_space {^u_free_space\.}
  output0 {^g_output\[0\]\.u_path\.}
  output1 {^g_output\[1\]\.u_path\.}
  output2 {^g_output\[2\]\.u_path\.}
  output3 {^g_output\[3\]\.u_path\.}
  crossbar {^g_output\[\d\]\.u_path\.(u_arbiter\.|skid_q|source_q)}
  clock_reset {^(u_core_reset|u_tx_reset|g_output\[\d\]\.u_clock_forward)\.}
  deskew_release {^u_deskew_release\.}
}
set spare_pitch 480.0
set spare_partition_halo 10.0

# south band and east strip in microns, each as x0 y0 x1 y1
proc spare_top_area {} {
  global spare_partition_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set south ""
  set east ""
  foreach name {u_port0 u_port1 u_port2 u_port3} {
    set box [[$block findInst $name] getBBox]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set south [expr {$south eq "" ? $bottom : min($south, $bottom)}]
    set east [expr {$east eq "" ? $right : max($east, $right)}]
  }
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]
  lassign $core_box x0 y0 x1 y1
  list [list $x0 $y0 $x1 [expr {$south - $spare_partition_halo}]] [list [expr {$east + $spare_partition_halo}] $y0 $x1 $y1]
}

proc spare_unit_centre {pattern} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match spare_* $name] || ![regexp $pattern $name]} continue
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
    incr count
  }
  if {!$count} {
    error "no cell matches $pattern"
  }
  list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]] $count
}

# nearest point of the band or strip, far enough inside that a group fits
proc spare_clamp {x y} {
  global spare_block_width
  set best ""
  foreach area [spare_top_area] {
    lassign $area x0 y0 x1 y1
    set cx [expr {min(max($x, $x0 + $spare_block_width), $x1 - $spare_block_width)}]
    set cy [expr {min(max($y, $y0 + $spare_block_width), $y1 - $spare_block_width)}]
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  lrange $best 1 2
}

proc spare_line {from to pitch} {
  set steps [expr {max(1, int(ceil(abs($to - $from) / $pitch - 1e-9)))}]
  set points {}
  for {set step 0} {$step <= $steps} {incr step} {
    lappend points [expr {$from + ($to - $from) * $step / double($steps)}]
  }
  return $points
}

proc spare_places_chip {} {
  global spare_units spare_pitch
  set places {}
  foreach {group pattern} $spare_units {
    lassign [spare_unit_centre $pattern] x y
    lappend places $group [spare_clamp $x $y]
  }
  lassign [spare_top_area] band strip
  lassign $band band_x0 band_y0 band_x1 band_y1
  lassign $strip strip_x0 strip_y0 strip_x1 strip_y1
  set band_y [expr {($band_y0 + $band_y1) / 2.0}]
  set strip_x [expr {($strip_x0 + $strip_x1) / 2.0}]
  set index 0
  foreach x [spare_line [expr {$band_x0 + $spare_pitch / 2.0}] $strip_x $spare_pitch] {
    lappend places band$index [list $x $band_y]
    incr index
  }
  set index 0
  foreach y [lrange [spare_line $band_y [expr {$strip_y1 - $spare_pitch / 2.0}] $spare_pitch] 1 end] {
    lappend places strip$index [list $strip_x $y]
    incr index
  }
  return $places
}

# partition: a grid over the core, each point that falls on a bank or its keep-out moved to the
# nearest side of it, and points that meet another within 100 um taken once
set spare_grid_pitch 300.0
set spare_macro_halo {20.0 40.0}

proc spare_places_partition {} {
  global spare_grid_pitch spare_macro_halo spare_block_width
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }] x0 y0 x1 y1
  lassign $spare_macro_halo halo_x halo_y
  set keepouts {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo_x}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $halo_x}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo_y}]]
  }
  set half [expr {$spare_block_width / 2.0 + 1.0}]
  set places {}
  set points {}
  set column 0
  for {set x [expr {$x0 + $spare_grid_pitch / 2.0}]} {$x < $x1} {set x [expr {$x + $spare_grid_pitch}]} {
    set row 0
    for {set y [expr {$y0 + $spare_grid_pitch / 2.0}]} {$y < $y1} {set y [expr {$y + $spare_grid_pitch}]} {
      set point [list $x $y]
      foreach keepout $keepouts {
        lassign $keepout kx0 ky0 kx1 ky1
        if {$x + $half <= $kx0 || $x - $half >= $kx1 || $y + $half <= $ky0 || $y - $half >= $ky1} continue
        set best ""
        foreach candidate [list [list [expr {$kx0 - $half}] $y] [list [expr {$kx1 + $half}] $y] \
            [list $x [expr {$ky0 - $half}]] [list $x [expr {$ky1 + $half}]]] {
          lassign $candidate cx cy
          if {$cx - $half < $x0 || $cx + $half > $x1 || $cy - $half < $y0 || $cy + $half > $y1} continue
          set clear 1
          foreach other $keepouts {
            lassign $other ox0 oy0 ox1 oy1
            if {$cx + $half > $ox0 && $cx - $half < $ox1 && $cy + $half > $oy0 && $cy - $half < $oy1} {
              set clear 0
            }
          }
          if {!$clear} continue
          set distance [expr {hypot($cx - $x, $cy - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $candidate]
          }
        }
        if {$best eq ""} {
          error [format "grid point %.0f %.0f has no free side" $x $y]
        }
        set point [lindex $best 1]
        break
      }
      set taken 0
      foreach earlier $points {
        if {hypot([lindex $earlier 0] - [lindex $point 0], [lindex $earlier 1] - [lindex $point 1]) < 100.0} {
          set taken 1
        }
      }
      if {!$taken} {
        lappend points $point
        lappend places grid_${column}_$row $point
      }
      incr row
    }
    incr column
  }
  return $places
}

# A group placed after the chain is stitched puts its flops into the chain behind the nearest
# core flop that feeds the next flop's scan input. Synchronizer stages are passed over, so that
# a first stage still feeds only its own next stage.
proc splice_spare_flops {} {
  set clock [core_net core_clk]
  set links {}
  foreach inst [scan_flops] {
    set name [$inst getName]
    if {[string match spare_* $name] || [regexp {\.(meta_q|sync_q|release_q)} $name]} continue
    if {[[$inst findITerm CLK] getNet] ne $clock} continue
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" || ([string match sg13g2_dll* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "D")} {
        lappend links [list $inst $iterm]
      }
    }
  }
  set spliced 0
  set groups {}
  foreach inst [scan_flops] {
    if {[regexp {^spare_(.+)_\d+$} [$inst getName] -> group] && [[$inst findITerm SCD] getNet] eq "NULL"} {
      dict lappend groups $group $inst
    }
  }
  dict for {group flops} $groups {
    lassign [[lindex $flops 0] getLocation] x y
    set best ""
    foreach link $links {
      lassign [[lindex $link 0] getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $link]
      }
    }
    lassign [lindex $best 1] previous next
    set links [lsearch -all -inline -not -exact $links [lindex $best 1]]
    set net [[$previous findITerm Q] getNet]
    $next disconnect
    foreach flop $flops {
      [$flop findITerm SCD] connect $net
      set net [output_net $flop]
      incr spliced
    }
    $next connect $net
  }
  puts "$spliced spare flops spliced into the core chain"
}

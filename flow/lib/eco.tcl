set eco_cells {}
set eco_nets {}
set eco_start_cells [dict create]

# The start database's cells, which the ECO may neither move nor remove, indexed by their RTL
# names, which are the cell names without escapes and without the suffix that synthesis gives
# a register.
proc eco_start {} {
  global eco_start_cells eco_names
  set eco_names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set eco_start_cells [$inst getName] 1
    set name [lindex [split [string map {\\ {}} [$inst getName]] $] 0]
    dict lappend eco_names $name $inst
  }
}

proc eco_inst {name} {
  global eco_names
  if {![dict exists $eco_names $name] || [llength [dict get $eco_names $name]] != 1} {
    error "ECO: no single cell is named $name"
  }
  return [lindex [dict get $eco_names $name] 0]
}

proc eco_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# Every net that carries a signal through buffers and inverters, with its polarity, so that a new
# load can be taken from the copy nearest to it. Only plain buffer and inverter cells are followed.
proc eco_signal_copies {net} {
  set copies [dict create [$net getName] [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] current polarity
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_1)$} $master]} {
        set flip 0
      } elseif {[regexp {^sg13g2_inv_[0-9]+$} $master]} {
        set flip 1
      } else {
        continue
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other eq $iterm || $other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
        if {[dict exists $copies [$other_net getName]]} continue
        set other_polarity [expr {$polarity ^ $flip}]
        dict set copies [$other_net getName] [list $other_net $other_polarity]
        lappend queue [list $other_net $other_polarity]
      }
    }
  }
  return [dict values $copies]
}

# The true copy of a signal with a pin nearest to a point, preferring nets with room for one
# more load; where none has room, repair buffers the chosen one.
proc eco_nearest_copy {net x y {max_loads 7}} {
  set best {}
  foreach copy [eco_signal_copies $net] {
    lassign $copy candidate polarity
    if {$polarity} continue
    set loads 0
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    set full [expr {$loads > $max_loads}]
    foreach iterm [$candidate getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isPad]} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} continue
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      lappend best [list $full $distance $candidate]
    }
  }
  if {![llength $best]} {
    error "ECO: [$net getName] has no true copy with a placed pin"
  }
  return [lindex [lsort -index 1 -integer [lsort -index 0 -integer $best]] 0 2]
}

# the pin of a net nearest to a point, other than a partition's or a pad's, and its distance
proc eco_nearest_pin {net x y} {
  set best {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isPad]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {!$found} continue
    lappend best [list [$iterm getInst] [expr {abs($pin_x - $x) + abs($pin_y - $y)}]]
  }
  if {![llength $best]} {
    error "ECO: [$net getName] has no placed pin"
  }
  return [lindex [lsort -index 1 -integer $best] 0]
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  # a net may not share its name with a cell, because the netlist could not be read back
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} {
    error "ECO: the name $name is taken"
  }
  return [odb::dbNet_create $block $name]
}

# a new cell at an anchor cell's place, its pins on the nets given
proc eco_add_cell {name master pins anchor} {
  global eco_cells eco_nets
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "ECO: the name $name is taken by a net"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO: cannot create $name of $master"
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    if {$net ni $eco_nets} { lappend eco_nets $net }
  }
  if {$anchor ne ""} {
    $inst setLocation {*}[$anchor getLocation]
  }
  $inst setPlacementStatus PLACED
  lappend eco_cells $inst
  return $inst
}

# A chain of buffers that carries a net from a point to another along one of the two L-shaped
# paths, a buffer at most every spacing, so that no driver sees more than that much wire. The path
# whose buffers stay out of the partitions is taken. Returns the net at the far end.
proc eco_buffer_chain {net from to spacing master prefix} {
  set block [ord::get_db_block]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int(ceil(double($length) / $spacing)) - 1}]
  if {$count < 1} {
    return $net
  }
  set keepouts {}
  set clearance [ord::microns_to_dbu 5.0]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
  set best {}
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner xc yc
    set points {}
    set inside 0
    for {set k 1} {$k <= $count} {incr k} {
      set walked [expr {double($length) * $k / ($count + 1)}]
      set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
      if {$walked <= $first} {
        set fraction [expr {$first > 0 ? $walked / $first : 0.0}]
        set x [expr {round($x0 + ($xc - $x0) * $fraction)}]
        set y [expr {round($y0 + ($yc - $y0) * $fraction)}]
      } else {
        set fraction [expr {($walked - $first) / double($length - $first)}]
        set x [expr {round($xc + ($x1 - $xc) * $fraction)}]
        set y [expr {round($yc + ($y1 - $yc) * $fraction)}]
      }
      foreach box $keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} { incr inside }
      }
      lappend points [list $x $y]
    }
    lappend best [list $inside $points]
  }
  set points [lindex [lsort -index 0 -integer $best] 0 1]

  set driven $net
  set k 0
  foreach point $points {
    set next [eco_new_net ${prefix}_output$k]
    set inst [eco_add_cell ${prefix}_$k $master [list A $driven X $next] {}]
    $inst setLocation {*}$point
    set driven $next
    incr k
  }
  return $driven
}

# moves one input pin of a start cell onto another net
proc eco_reconnect {inst pin net} {
  global eco_nets
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  foreach touched [list $old $net] {
    if {$touched ni $eco_nets} { lappend eco_nets $touched }
  }
}

# Legalizes the new cells into free sites. Fillers are taken out first and put back after, and
# every start cell is locked, so that none of them moves.
proc eco_place {} {
  global eco_start_cells
  set block [ord::get_db_block]
  remove_fillers
  set statuses {}
  foreach inst [$block getInsts] {
    if {![dict exists $eco_start_cells [$inst getName]]} continue
    lappend statuses $inst [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] in {PLACED UNPLACED}} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
}

# cells that the start database does not have
proc eco_new_cells {} {
  global eco_start_cells
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $eco_start_cells [$inst getName]]} continue
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    lappend found $inst
  }
  return $found
}

# the nets that the ECO touched: its own edits and the nets of every new cell
proc eco_touched_nets {} {
  global eco_nets
  set touched $eco_nets
  foreach inst [eco_new_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched} { lappend touched $net }
    }
  }
  return $touched
}

# tiles of the routing guides of the touched nets, as boxes in database units
proc eco_guide_tiles {nets tile} {
  set tiles [dict create]
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $tile}]} {$x <= [$box xMax] / $tile} {incr x} {
        for {set y [expr {[$box yMin] / $tile}]} {$y <= [$box yMax] / $tile} {incr y} {
          dict set tiles "$x $y" 1
        }
      }
    }
  }
  set boxes {}
  foreach key [dict keys $tiles] {
    lassign $key x y
    lappend boxes [list [expr {$x * $tile}] [expr {$y * $tile}] [expr {($x + 1) * $tile}] [expr {($y + 1) * $tile}]]
  }
  return $boxes
}

proc eco_remove_fill {boxes} {
  set removed 0
  foreach fill [[ord::get_db_block] getFills] {
    set rect [$fill getRect]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1} {
        odb::dbFill_destroy $fill
        incr removed
        break
      }
    }
  }
  return $removed
}

# The area is in microns, as the layout tool reads it.
proc eco_refill {boxes rules} {
  set before [llength [[ord::get_db_block] getFills]]
  foreach box $boxes {
    density_fill -rules $rules -area [lmap value $box {ord::dbu_to_microns $value}]
  }
  return [expr {[llength [[ord::get_db_block] getFills]] - $before}]
}

# metal-only changes: a spare is taken when its inputs leave their tie cells, and is no longer
# held against repair
set eco_spares_used {}

proc eco_group_centre {group} {
  set x 0
  set y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_${group}_* [$inst getName]]} continue
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
    incr count
  }
  if {!$count} {
    error "ECO: no spare group $group"
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc eco_spare_free {inst} {
  global eco_spares_used
  if {$inst in $eco_spares_used} {
    return 0
  }
  foreach pin [spare_inputs [[$inst getMaster] getName]] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || ![string match spare_*_tie* [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc eco_spare_near {master x y} {
  global eco_spares_used
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    if {![eco_spare_free $inst]} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  if {$best eq ""} {
    error "ECO: no free spare $master"
  }
  set inst [lindex $best 1]
  lappend eco_spares_used $inst
  $inst setDoNotTouch 0
  return $inst
}

proc eco_spare_take {master group} {
  eco_spare_near $master {*}[eco_group_centre $group]
}

# where a net's signal comes from: its driver's pin, or the cell's place where the pin has none
proc eco_source_xy {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    return [[$iterm getInst] getLocation]
  }
  error "ECO: [$net getName] has no driver"
}

# Each gate takes the free spare of its cell nearest to the mean of its inputs' sources and of
# the register its chain ends on ("near"), so that a chain of gates walks from its sources to its
# register, or nearest to the register itself ("at"), for the gates in front of its D input, whose
# old logic must not gain a long wire. Its inputs move from the tie cells to the named signals, and its output drives a
# net of its own, which later gates name.
proc eco_spare_gates {gates signal_array} {
  upvar $signal_array signal
  set used {}

  # the gates at a register first, before the others take the spares beside it
  set reserved {}
  foreach {gate master inputs output toward} $gates {
    lassign $toward how register
    if {$how eq "at"} {
      dict set reserved $gate [eco_spare_near $master {*}[$register getLocation]]
    }
  }

  foreach {gate master inputs output toward} $gates {
    if {[dict exists $reserved $gate]} {
      set signal($gate) [eco_spare_connect $gate [dict get $reserved $gate] $inputs $output signal]
      lappend used $gate [dict get $reserved $gate]
      continue
    }
    set points {}
    foreach {pin key} $inputs {
      if {![info exists signal($key)]} {
        error "ECO: gate $gate reads $key, which is not yet made"
      }
      lappend points [eco_source_xy $signal($key)]
    }
    lassign $toward how register
    if {$how eq "at"} {
      set points [list [$register getLocation]]
    } elseif {$how eq "near"} {
      lappend points [$register getLocation]
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set inst [eco_spare_near $master [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    set signal($gate) [eco_spare_connect $gate $inst $inputs $output signal]
    lappend used $gate $inst
  }
  return $used
}

# a spare's inputs off their ties onto the named signals, and its output onto a net of its own
proc eco_spare_connect {gate inst inputs output signal_array} {
  upvar $signal_array signal
  foreach {pin key} $inputs {
    if {![info exists signal($key)]} {
      error "ECO: gate $gate reads $key, which is not yet made"
    }
    eco_reconnect $inst $pin $signal($key)
  }
  set net [eco_new_net eco_$gate]
  [$inst findITerm $output] connect $net
  lappend ::eco_nets $net
  return $net
}

proc eco_spare_diodes {used} {
  set diodes {}
  foreach {gate inst} $used {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} continue
      set from_partition 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} {
          set from_partition 1
        }
      }
      if {!$from_partition} continue
      lassign [$inst getLocation] x y
      set diode [eco_spare_near sg13g2_antennanp $x $y]
      [$diode findITerm A] connect $net
      lappend diodes $diode
    }
  }
  return $diodes
}

# Wire shapes of a net as {layer xMin yMin xMax yMax}, a via on both of its metals. The router
# also rips up and reroutes untouched neighbours, so the wires that an ECO moved are found by
# comparing these lists before and after detailed routing.
proc eco_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set walk [odb::dbWireShapeItr]
  $walk begin $wire
  set shape [odb::dbShape]
  while {[$walk next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [expr {[$shape getType] == $odb::dbShape_TECH_VIA ? [$shape getTechVia] : [$shape getVia]}]
      lappend shapes [list [[$via getBottomLayer] getName] {*}$box] [list [[$via getTopLayer] getName] {*}$box]
    } else {
      lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
    }
  }
  return $shapes
}

proc eco_wire_snapshot {} {
  set snapshot [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set snapshot [$net getName] [eco_wire_shapes $net]
  }
  return $snapshot
}

# shapes that are in no net's wires of the snapshot, and the number of nets that hold them
proc eco_new_shapes {snapshot} {
  set shapes {}
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set now [eco_wire_shapes $net]
    set before [expr {[dict exists $snapshot $name] ? [dict get $snapshot $name] : {}}]
    if {$now eq $before} continue
    incr nets
    set old [dict create]
    foreach shape $before { dict set old $shape 1 }
    foreach shape $now {
      if {![dict exists $old $shape]} { lappend shapes $shape }
    }
  }
  return [list $nets $shapes]
}

# tile indices that the shapes cover when grown by the margin, both in database units
proc eco_shape_tiles {shapes tile margin} {
  set tiles [dict create]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    for {set x [expr {($x0 - $margin) / $tile}]} {$x <= ($x1 + $margin) / $tile} {incr x} {
      for {set y [expr {($y0 - $margin) / $tile}]} {$y <= ($y1 + $margin) / $tile} {incr y} {
        dict set tiles "$x $y" 1
      }
    }
  }
  return [dict keys $tiles]
}

proc eco_tile_boxes {tiles tile} {
  lmap key $tiles {
    lassign $key x y
    list [expr {$x * $tile}] [expr {$y * $tile}] [expr {($x + 1) * $tile}] [expr {($y + 1) * $tile}]
  }
}

# fill shapes closer than space to a shape of the list on its layer, by the grown boxes, which
# errs on the safe side at corners
proc eco_fill_clearance {shapes space} {
  set tile [ord::microns_to_dbu 20.0]
  set grid [dict create]
  foreach fill [[ord::get_db_block] getFills] {
    set rect [$fill getRect]
    set layer [[$fill getTechLayer] getName]
    for {set x [expr {[$rect xMin] / $tile}]} {$x <= [$rect xMax] / $tile} {incr x} {
      for {set y [expr {[$rect yMin] / $tile}]} {$y <= [$rect yMax] / $tile} {incr y} {
        dict lappend grid "$layer $x $y" [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  set close [dict create]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set x0 [expr {$x0 - $space}]
    set y0 [expr {$y0 - $space}]
    set x1 [expr {$x1 + $space}]
    set y1 [expr {$y1 + $space}]
    for {set x [expr {$x0 / $tile}]} {$x <= $x1 / $tile} {incr x} {
      for {set y [expr {$y0 / $tile}]} {$y <= $y1 / $tile} {incr y} {
        if {![dict exists $grid "$layer $x $y"]} continue
        foreach rect [dict get $grid "$layer $x $y"] {
          lassign $rect fx0 fy0 fx1 fy1
          if {$fx1 > $x0 && $fx0 < $x1 && $fy1 > $y0 && $fy0 < $y1} {
            dict set close "$layer $rect" [list $layer {*}$rect]
          }
        }
      }
    }
  }
  return [dict values $close]
}

proc eco_remove_fill_tiles {tiles tile} {
  set wanted [dict create]
  foreach key $tiles { dict set wanted $key 1 }
  set removed 0
  foreach fill [[ord::get_db_block] getFills] {
    set rect [$fill getRect]
    set hit 0
    for {set x [expr {[$rect xMin] / $tile}]} {$x <= ([$rect xMax] - 1) / $tile && !$hit} {incr x} {
      for {set y [expr {[$rect yMin] / $tile}]} {$y <= ([$rect yMax] - 1) / $tile} {incr y} {
        if {[dict exists $wanted "$x $y"]} { set hit 1; break }
      }
    }
    if {$hit} {
      odb::dbFill_destroy $fill
      incr removed
    }
  }
  return $removed
}

# release 1.0's chip checks: pad sides and supplies, pad order, partition array, channels, band,
# layers and the top's scan chain
source scripts/check_floorplan_mauke_evb.tcl

# ring and core sizes from the specification
set ring_depth 370.0
set pad_offset 140.0
set pad_height 180.0
set pad_width 80.0
set pad_gap 2.0
set north_margin 40.0
set west_margin 20.0
set east_strip 100.0
set halo 10.0
set side_pads {west 32 north 30 east 30 south 31}

# outline: square, and core-limited by the partitions with the ring around them
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set master [[ord::get_db] findMaster $partition_master]
set partition_height [expr {[$master getHeight] / $dbu}]
set partition_width [expr {[$master getWidth] / $dbu}]
set core_needed [expr {max($west_margin + 2 * $partition_width + $max_channel + $east_strip, \
  $min_band + 2 * $partition_height + $max_channel + $north_margin)}]
set needed [expr {ceil((2 * $ring_depth + $core_needed) / 10.0) * 10.0}]
verdict outline [expr {$die_width == $die_height && $die_width == $needed}] \
  [format "die %.2f x %.2f um, %.0f um square wanted from %.2f um partitions" $die_width $die_height $needed $partition_height]
lassign [box_um $core] core_x0 core_y0 core_x1 core_y1
set ring_ok [expr {abs($core_x0 - $ring_depth) < 1.0 && abs($core_y0 - $ring_depth) < 1.0 \
  && abs($die_width - $core_x1 - $ring_depth) < 1.0 && abs($die_height - $core_y1 - $ring_depth) < 1.0}]
verdict ring_depth $ring_ok [format "core %.2f %.2f %.2f %.2f um, %.0f um from every die edge" $core_x0 $core_y0 $core_x1 $core_y1 $ring_depth]

# pad slots: as many 80 um slots with 2 um fillers as fit between the corner cells, every pad on one
set side_length [expr {$die_width - 2 * ($pad_offset + $pad_height)}]
set slot_pitch [expr {$pad_width + $pad_gap}]
set slot_count [expr {int(($side_length - $pad_gap) / $slot_pitch)}]
set slot_start [expr {$pad_offset + $pad_height + $pad_gap + floor(($side_length - $pad_gap - $slot_count * $slot_pitch) / 2.0)}]
set side_members [dict create west {} north {} east {} south {}]
foreach pad $pads {
  dict lappend side_members [side_of $pad] $pad
}
foreach {side wanted} $side_pads {
  set off_slot {}
  set slots {}
  foreach pad [dict get $side_members $side] {
    lassign [box_um [$pad getBBox]] x0 y0 x1 y1
    set low [expr {$side in {west east} ? $y0 : $x0}]
    set slot [expr {($low - $slot_start) / $slot_pitch}]
    if {abs($slot - round($slot)) > 0.001 || $slot < -0.001 || round($slot) >= $slot_count} {
      lappend off_slot [$pad getName]
    } else {
      lappend slots [expr {round($slot)}]
    }
  }
  set count [llength [dict get $side_members $side]]
  verdict pad_count/$side [expr {$count == $wanted && $slot_count >= $wanted}] "$count pads, $wanted wanted, $slot_count slots"
  set shared [expr {[llength $slots] - [llength [lsort -unique $slots]]}]
  verdict pad_slots/$side [expr {[llength $off_slot] == 0 && $shared == 0}] \
    "[llength $off_slot] pads off the slot grid [lrange $off_slot 0 2], $shared slots taken twice"
}

# west lanes: each partition's lane pins lie within the span of its lane's pads
proc lane_span {lane} {
  global pad_port
  set low ""
  set high ""
  dict for {pad port} $pad_port {
    if {![string match in${lane}_* $port] || [side_of $pad] ne "west"} continue
    lassign [box_um [$pad getBBox]] x0 y0 x1 y1
    set low [expr {$low eq "" ? $y0 : min($low, $y0)}]
    set high [expr {$high eq "" ? $y1 : max($high, $y1)}]
  }
  list $low $high
}
foreach lane {0 1} {
  set inst [$block findInst u_port$lane]
  if {$inst eq "NULL"} {
    verdict lane_pads/$lane 0 "no partition u_port$lane"
    continue
  }
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[regexp {^(lane_|throttle$)} [[$iterm getMTerm] getName]]} {
      lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
      set sum [expr {$sum + ($y0 + $y1) / 2}]
      incr count
    }
  }
  lassign [lane_span $lane] low high
  set middle [expr {$count ? $sum / $count : -1}]
  verdict lane_pads/$lane [expr {$count && $low ne "" && $middle >= $low && $middle <= $high}] \
    [format "lane pins of u_port%d at y %.1f um, lane %d pads from %s to %s um" $lane $middle $lane $low $high]
}

# north lanes: the supply pads between lanes 3 and 2 stand at the mouth of the vertical channel
set between {}
set north_rows [dict get $side_rows north]
set lane3_end [pad_index $side_rows north in3_rst_n]
set lane2_start [pad_index $side_rows north in2_rst_n]
if {$lane3_end >= 0 && $lane2_start > $lane3_end} {
  set between [lrange $north_rows [expr {$lane3_end + 1}] [expr {$lane2_start - 1}]]
}
if {$array_ok && [llength $between]} {
  set mouth [expr {([dict get $columns $west_x] + $east_x) / 2}]
  set middle [expr {([along [lindex $between 0]] + [along [lindex $between end]]) / 2}]
  verdict north_lanes [expr {abs($middle - $mouth) <= $slot_pitch}] \
    [format "pads between lanes 3 and 2 centred at x %.1f um, channel mouth at %.1f um" $middle $mouth]
} else {
  verdict north_lanes 0 "no pads between lanes 3 and 2 on the north side, or no partition array"
}

# partitions at the north of the core
if {$array_ok} {
  set margin [expr {$core_y1 - [dict get $rows $north_y]}]
  verdict north_margin [expr {$margin >= 0 && $margin <= $north_margin + 4.0}] \
    [format "%.1f um from the northern partitions to the core edge, %.0f um planned" $margin $north_margin]
} else {
  verdict north_margin 0 "no partition array"
}

# keep-outs: no row within the halo of a partition, and no cell in a partition or a channel
set grown {}
foreach inst $partitions {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend grown [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]
}
proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $x1 > $ox0 && $y0 < $oy1 && $y1 > $oy0} {
      return 1
    }
  }
  return 0
}
set crossing_rows 0
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $grown]} {
    incr crossing_rows
  }
}
verdict row_halo [expr {$crossing_rows == 0}] "$crossing_rows rows within $halo um of a partition"
set keep_out $grown
if {$array_ok} {
  lappend keep_out [list [dict get $columns $west_x] $south_y $east_x [expr {[dict get $rows $north_y]}]]
  lappend keep_out [list $west_x [dict get $rows $south_y] [dict get $columns $east_x] $north_y]
}
set intruders {}
foreach inst $cells {
  if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $keep_out]} {
    lappend intruders [$inst getName]
  }
}
verdict channel_cells [expr {$array_ok && [llength $intruders] == 0}] \
  "[llength $intruders] cells in a partition, its halo or a channel [lrange $intruders 0 2]"

source scripts/check_spares.tcl

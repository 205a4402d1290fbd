set design evb_port_deep

# pin shapes from joining wires
# The chip's router takes every obstruction for another net's. A partition wire that crosses the
# middle of its own pin then left the chip no clean way in (core_rst_n, Metal4), and one that
# only abuts the end of such a wire kept a top wire at cfg_word[31] too close to it. Wire
# rectangles that overlap or abut a pin on the pin's layer, directly or through other such
# rectangles, are written as shapes of that pin.
proc joins {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$ax0 > $bx1 || $ax1 < $bx0 || $ay0 > $by1 || $ay1 < $by0} {
    return 0
  }
  expr {min($ax1, $bx1) > max($ax0, $bx0) || min($ay1, $by1) > max($ay0, $by0)}
}

proc wire_like {rect} {
  lassign $rect x0 y0 x1 y1
  expr {min($x1 - $x0, $y1 - $y0) <= 1.0}
}

proc finish_abstract_lef {file} {
  set source [open $file]
  set lines [split [read $source] \n]
  close $source

  # pin rectangles by layer
  set pin ""
  set layer ""
  set in_obs 0
  set pin_rects {}
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^  OBS} $line]} {
      set in_obs 1
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {$pin ne "" && $layer in {Metal2 Metal3 Metal4 Metal5} && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      lappend pin_rects [list $pin $layer [list $x0 $y0 $x1 $y1]]
    }
  }

  # obstruction rectangles that join a pin, repeated until no more join
  set obstructions {}
  set in_obs 0
  foreach line $lines {
    if {[regexp {^  OBS} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^  END} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {$in_obs && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      set rect [list $x0 $y0 $x1 $y1]
      if {$layer in {Metal2 Metal3 Metal4 Metal5} && [wire_like $rect]} {
        lappend obstructions [list $layer $rect]
      }
    }
  }
  set owners {}
  set growing 1
  while {$growing} {
    set growing 0
    foreach shape $obstructions {
      if {[dict exists $owners $shape]} {
        continue
      }
      lassign $shape layer rect
      foreach entry $pin_rects {
        lassign $entry name pin_layer pin_rect
        if {$pin_layer eq $layer && [joins $rect $pin_rect]} {
          dict set owners $shape $name
          lappend pin_rects [list $name $layer $rect]
          set growing 1
          break
        }
      }
    }
  }

  set joined {}
  set kept {}
  set in_obs 0
  foreach line $lines {
    if {[regexp {^  OBS} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^  END} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    } elseif {$in_obs && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      set shape [list $layer [list $x0 $y0 $x1 $y1]]
      if {[dict exists $owners $shape]} {
        dict lappend joined [dict get $owners $shape] $shape
        continue
      }
    }
    lappend kept $line
  }

  # joined rectangles go into the pin's port
  set output {}
  set pin ""
  foreach line $kept {
    if {[regexp {^  PIN (\S+)} $line -> name]} {
      set pin $name
    }
    if {$pin ne "" && [dict exists $joined $pin] && [regexp {^    END$} $line]} {
      foreach shape [dict get $joined $pin] {
        lassign $shape layer rect
        lappend output "      LAYER $layer ;" "        RECT  [join $rect] ;"
      }
      set pin ""
    }
    lappend output $line
  }
  set target [open $file w]
  puts -nonewline $target [join $output \n]
  close $target
  set count 0
  dict for {name shapes} $joined { incr count [llength $shapes] }
  puts "$count obstruction rectangles joined [dict size $joined] pins: [dict keys $joined]"
}

source flow/evb_port/abstract.tcl

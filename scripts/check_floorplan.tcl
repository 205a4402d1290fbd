set design $::env(FLOW_BLOCK)
source flow/$design/setup.tcl
source flow/lib/kit.tcl
read_def $::env(FLOW_INPUT)

# damage that a failing case puts on the layout
if {[info exists ::env(FLOORPLAN_OVERLAY)] && $::env(FLOORPLAN_OVERLAY) ne ""} {
  source $::env(FLOORPLAN_OVERLAY)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {item ok text} {
  global failures
  if {$ok} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

proc box_um {box} {
  global dbu
  list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}

# Follow a scan chain from a net to the net of its end, through any buffers that repair put on
# the way. It stops after limit elements, so that a loop cannot hold it.
proc trace_chain {start_net end_net limit} {
  set frontier [list $start_net]
  set visited 0
  set latches 0
  set last ""
  set reached 0
  set split {}
  set elements {}
  while {[llength $frontier] && $visited + $latches <= $limit} {
    set next ""
    set buffers {}
    foreach net $frontier {
      if {$net eq $end_net} {
        set reached 1
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD" || ([string match sg13g2_dllrq* $master] && $pin eq "D")} {
          set next $inst
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && [$iterm isInputSignal]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend buffers [$output getNet]
            }
          }
        }
      }
    }
    if {$reached} {
      break
    }
    if {$next eq ""} {
      set frontier $buffers
      continue
    }
    if {[string match sg13g2_dllrq* [[$next getMaster] getName]]} {
      incr latches
    } else {
      incr visited
    }
    if {[regexp {^(.*\.)meta_q} [expr {$last eq "" ? "" : [$last getName]}] -> prefix] && [string first $prefix [$next getName]] != 0} {
      lappend split [$last getName]
    }
    set last $next
    lappend elements $next
    set frontier [list [[$next findITerm Q] getNet]]
  }
  set last_name [expr {$last eq "" ? "none" : [$last getName]}]
  dict create visited $visited latches $latches reached $reached split $split last $last_name elements $elements
}

# scan flops and plain flops among the cells
proc flop_census {cells} {
  set plain {}
  set scan {}
  foreach cell $cells {
    set name [[$cell getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
      lappend scan $cell
    } elseif {[string match sg13g2_df* $name]} {
      lappend plain [$cell getName]
    }
  }
  list $scan $plain
}

# chain checks shared by both levels
proc check_chain {chain flop_count latch_count} {
  verdict scan_chain [expr {[dict get $chain reached] && [dict get $chain visited] == $flop_count}] \
    "[dict get $chain visited] of $flop_count scan flops from the scan input to the scan output"
  verdict scan_lockup [expr {[dict get $chain latches] == $latch_count}] \
    "[dict get $chain latches] lockup latches in the chain, $latch_count wanted"
  set split [dict get $chain split]
  verdict scan_synchronizers [expr {[llength $split] == 0}] \
    "[llength $split] first stages followed by another flop than their own next stage [lrange $split 0 2]"
  set last [dict get $chain last]
  verdict scan_end [expr {$last ne "none" && ![string match *meta_q* $last]}] "chain ends on $last"
}

source scripts/check_floorplan_$design.tcl

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]

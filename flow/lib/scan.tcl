# scan twins of the flops that synthesis may use
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# net that a port reaches in the core, behind its pad cell where it has one
proc core_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          return [$output getNet]
        }
      }
    }
  }
  return $net
}

# Clock port behind a register's clock pin, through clock gates, buffers, inverters and pads,
# and whether the register takes the falling edge of it.
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" $inverted]
    }
    set cell [$driver getInst]
    if {[string match sg13g2_inv_* [[$cell getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set input ""
    foreach pin {CLK A pad} {
      set iterm [$cell findITerm $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      error "clock of [$inst getName] passes [$cell getName], which has no clock input"
    }
    set net [$input getNet]
  }
}

proc clock_root {inst} {
  lindex [clock_source $inst] 0
}

# A chain runs in a serpentine over bands of rows, from the top edge down and from the west
# edge in the first band. The stages of one synchronizer stay together in stage order, so that
# a first stage feeds nothing but its own next stage and never ends a chain.
proc scan_order {flops band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top [[$block getCoreArea] yMax]
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    set key $name
    set rank 0
    if {[regexp {^(.*\.)(meta_q|sync_q|release_q)(?:\\?\[(\d+)\\?\])?\$} $name -> prefix stage index]} {
      set key $prefix
      if {$stage eq "sync_q"} {
        set rank [expr {$index eq "" ? 1 : $index + 1}]
      } elseif {$index ne ""} {
        set rank $index
      }
    }
    dict lappend units $key [list $rank $inst]
  }
  set entries {}
  dict for {key members} $units {
    set members [lsort -integer -index 0 $members]
    lassign [[lindex $members 0 1] getLocation] x y
    set row [expr {int(($top - $y) / ($band * $dbu))}]
    set x [expr {$row % 2 ? -$x : $x}]
    lappend entries [list $row $x [lmap member $members {lindex $member 1}]]
  }
  set chain {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $entries]] {
    lappend chain {*}[lindex $entry 2]
  }
  return $chain
}

# The scan twin has two more pins, so each flop is rebuilt under its own name with the same
# connections and region membership.
proc scan_swap {twins enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [core_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} {
      continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master_name]] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    if {$group ne "NULL"} {
      $group addInst $twin
    }
    incr swapped
  }
  return $swapped
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# scan data through a chain of flops, returning the net of the last one
proc connect_chain {flops previous} {
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  return $previous
}

# A lockup latch opens while its clock is low. It holds scan data over the high phase, which
# gives the flop after it half a shift cycle of hold margin against the skew between trees.
proc lockup_latch {name master clock_net previous near} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [$db findMaster $master] $name]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_reset_n]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm D] connect $previous
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  lassign [$near getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $output
}

# Stitch one chain: the flops of the first clock, a lockup latch on that clock, then the flops
# of the second clock.
proc scan_stitch {scan_in scan_out first_clock second_clock lockup band} {
  set block [ord::get_db_block]
  set first {}
  set second {}
  foreach inst [scan_flops] {
    set root [clock_root $inst]
    if {$root eq $first_clock} {
      lappend first $inst
    } elseif {$root eq $second_clock} {
      lappend second $inst
    } else {
      error "scan flop [$inst getName] is clocked by '$root'"
    }
  }

  set chain [scan_order $first $band]
  set previous [connect_chain $chain [[$block findBTerm $scan_in] getNet]]
  set previous [lockup_latch scan_lockup $lockup [[$block findBTerm $first_clock] getNet] $previous [lindex $chain end]]
  set previous [connect_chain [scan_order $second $band] $previous]

  # the RTL ties the scan output low until now
  set port [$block findBTerm $scan_out]
  set tied [$port getNet]
  $port connect $previous
  foreach iterm [$tied getITerms] {
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      set input_net [$input getNet]
      if {[$input isInputSignal] && $input_net ne "NULL" && [llength [$input_net getITerms]] == 2} {
        foreach source [$input_net getITerms] {
          if {[$source getInst] ne $driver} {
            odb::dbInst_destroy [$source getInst]
          }
        }
        odb::dbNet_destroy $input_net
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $tied
  return [list [llength $first] [llength $second]]
}

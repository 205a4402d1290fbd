read_sdc $sdc_file

# ties at the SRAM pins
# Synthesis leaves one tie cell of each kind, and placement buffered their nets into trees that
# reach the banks' constant pins over long wires, too slowly for the macro's slew limit. Each
# constant SRAM pin gets a tie cell of its own beside it, and the trees are taken out.
proc constant_value {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
      return ""
    }
    set cell [$driver getInst]
    switch -glob [[$cell getMaster] getName] {
      sg13g2_tiehi { return [expr {!$inverted}] }
      sg13g2_tielo { return $inverted }
      sg13g2_inv_* { set inverted [expr {!$inverted}] }
      sg13g2_buf_* {}
      default { return "" }
    }
    set net [[$cell findITerm A] getNet]
  }
}

# Pins of one value within 20 um of each other share a tie, up to 8 of them.
set block [ord::get_db_block]
set ties 0
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set constant_pins {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set value [constant_value $net]
    if {$value ne ""} {
      lassign [$iterm getAvgXY] found x y
      lappend constant_pins [list $value $x $y $iterm]
    }
  }
  foreach value {0 1} {
    set group {}
    set pins [lsort -integer -index 1 [lsearch -all -inline -index 0 $constant_pins $value]]
    foreach pin [concat $pins [list {}]] {
      set span_end [expr {[llength $pin] ? [lindex $pin 1] : 0}]
      if {[llength $group] && (![llength $pin] || [llength $group] == 8 || $span_end - [lindex $group 0 1] > 20000)} {
        set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "sram_tie_$ties"]
        set tie_net [odb::dbNet_create $block "sram_tie_${ties}_net"]
        [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $tie_net
        foreach member $group {
          set iterm [lindex $member 3]
          $iterm disconnect
          $iterm connect $tie_net
        }
        $tie setLocation [lindex $group 0 1] [lindex $group 0 2]
        $tie setPlacementStatus PLACED
        incr ties
        set group {}
      }
      if {[llength $pin]} {
        lappend group $pin
      }
    }
  }
}

# buffers and ties left without loads
set removed 0
set dead 1
while {$dead} {
  set dead 0
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set net [$output getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $net
          incr removed
          set dead 1
        }
        break
      }
    }
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
detailed_placement
puts "$ties tie cells at the SRAM pins, $removed buffers and ties removed"
estimate_parasitics -placement

# clock trees
# The kit's fanout limit of 8 holds on clock nets too, so a leaf buffer drives at most 8 sinks.
# A skew bound of 0.1 ns cut the routed skew over all core sinks by a third against 0.15 ns,
# for 0.1 ns more insertion.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.1 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_propagated_clock [all_clocks]
hold_spares
estimate_parasitics -placement

# port budgets against the built tree, in every mode
# The constraints place port delays at the mean clock arrival of the registers, which exists
# only once the tree is built, so they are read again. Scan shift is timed too, so that its hold
# paths are repaired. Its clocks share one edge here, although the tester may drive them up to a
# quarter period apart, because only the lockup latch hop crosses between them and the latch
# leaves it about half a period either way.
set ::clock_tree_built 1
read_modes $block_modes
detailed_placement
estimate_parasitics -placement

# timing repair
# Hold is repaired to 0.1 ns, which the SRAM inputs need at the fast corner once the wires are
# extracted. The setup margin leaves room for the global routes.
repair_timing -setup_margin 0.3 -hold_margin 0.1
detailed_placement
estimate_parasitics -placement

# bank clock lead
# The deeper bank's clock-to-output leaves the read path about 0.03 ns, so each bank's clock
# pin is given 0.15 ns of lead over its read registers. The setup slack into the banks, several
# nanoseconds, pays for it, and hold at their inputs gains it. The lead is built after the
# repair, because the repair moves registers along late paths and with them their clock
# arrivals.
source flow/evb_port_deep/clock_lead.tcl
set lead 0.15
set lead_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set lead_slew 0.06
set lead_buffers {}
set index 0
foreach bank [banks] {
  lappend lead_buffers {*}[build_clock_lead $bank bank${index}_clock_lead $lead 40.0 $lead_sizes 600.0 $lead_slew]
  incr index
}
set_dont_touch [get_cells [lmap buffer $lead_buffers {$buffer getName}]]
global_connect
detailed_placement
estimate_parasitics -placement

# hold after the lead, which moves a few tree nets' loads
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement
estimate_parasitics -placement

# tree figures
report_cts -out_file $reports/cts.tree.rpt
report_clock_lead $reports/cts.lead.rpt
report_bank_paths $reports/cts.banks.rpt "clock lead built" w
report_clock_latency -digits 3 > $reports/cts.clocks.rpt
report_clock_skew -digits 3 >> $reports/cts.clocks.rpt
report_clock_skew -hold -digits 3 >> $reports/cts.clocks.rpt

# end-of-stage checks
if {[info exists ::env(STAGE_HOOK)]} { eval $::env(STAGE_HOOK) }

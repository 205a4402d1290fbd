set design mauke_evb
set stage eco
set reports $::env(FLOW_REPORTS)
set stage_start [clock seconds]

source flow/mauke_evb/setup.tcl
set kit_corner {slow fast}
set block_libs {}
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/eco.tcl

# release 1.0's routed and filled chip
read_def $::env(FLOW_INPUT)
set sdc_file $::env(FLOW_SDC)
source flow/lib/settings.tcl
read_corner_views
set ::clock_tree_built 1
read_modes $block_modes
set block [ord::get_db_block]
eco_start
global_route -start_incremental

# read address and settle count, each from a copy with room for one more load
set anchor [eco_inst {u_register_file.settle_q[0]}]
lassign [$anchor getLocation] anchor_x anchor_y
for {set k 0} {$k < 8} {incr k} {
  set address($k) [eco_nearest_copy [eco_pin_net [eco_inst u_register_file.read_address_q\[$k\]] Q] $anchor_x $anchor_y]
}
for {set k 0} {$k < 3} {incr k} {
  set settle($k) [eco_nearest_copy [eco_pin_net [eco_inst u_register_file.settle_q\[$k\]] Q] $anchor_x $anchor_y]
}

# status word registers
for {set b 0} {$b < 13} {incr b} {
  set word($b) [eco_inst u_register_file.status_word_q\[$b\]]
}

# status flags in the order of the status word
for {set i 0} {$i < 4} {incr i} {
  set partition [$block findInst u_port$i]
  set flag($i) [eco_pin_net $partition dsk_aligned]
  set flag([expr {4 + $i}]) [eco_pin_net $partition dsk_live]
  set flag([expr {8 + $i}]) [eco_pin_net [eco_inst g_lane_pad\[$i\].u_throttle.u_cell] c2p]
}
set flag(12) [eco_pin_net [eco_inst u_busy_pad.u_cell] c2p]

# read of address 0x94 in the cycle that loads the status word (settle count 1)
set address_low [eco_new_net eco_address_low]
set address_rest [eco_new_net eco_address_rest]
set address_high [eco_new_net eco_address_high]
eco_add_cell eco_status_decode0 sg13g2_nor4_1 [list A $address(1) B $address(3) C $address(5) D $address(6) Y $address_low] $anchor
eco_add_cell eco_status_decode1 sg13g2_nor3_1 [list A $address(0) B $settle(1) C $settle(2) Y $address_rest] $anchor
eco_add_cell eco_status_decode2 sg13g2_and4_1 [list A $address(7) B $address(4) C $address(2) D $settle(0) X $address_high] $anchor

# two drivers of the select, within the fanout limit of 8
for {set half 0} {$half < 2} {incr half} {
  set select($half) [eco_new_net eco_select$half]
  eco_add_cell eco_status_select$half sg13g2_and3_1 [list A $address_low B $address_rest C $address_high X $select($half)] $anchor
}

# each flag ORed into its status word bit, whose value at 0x94 was 0
# A flag from further than 300 um is taken through a buffer beside the tap, so that the start net
# carries one buffer input and not the new branch (a throttle output lost 0.29 ns of its port slack
# without one), and buffered again every 2 mm. Sign-off reads about 0.3 fF per um on these
# branches, against 1.2 pF that the buffer may drive.
set diode_master sg13g2_antennanp
set far [ord::microns_to_dbu 300.0]
set spacing [ord::microns_to_dbu 2000.0]
set branch_buffer sg13g2_buf_4
for {set b 0} {$b < 13} {incr b} {
  set flop $word($b)
  lassign [$flop getLocation] x y
  set tap [eco_nearest_copy $flag($b) $x $y]
  lassign [eco_nearest_pin $tap $x $y] tap_cell distance
  lassign [$tap_cell getLocation] tap_x tap_y
  set source $tap
  if {$distance > $far} {
    set source [eco_new_net eco_status_flag$b]
    eco_add_cell eco_status_tap$b $branch_buffer [list A $tap X $source] $tap_cell
    set source [eco_buffer_chain $source [list $tap_x $tap_y] [list $x $y] $spacing $branch_buffer eco_status_chain$b]
  }
  set old [eco_pin_net $flop D]
  set new [eco_new_net eco_status_next$b]
  set gate [eco_add_cell eco_status_bit$b sg13g2_a21o_1 \
    [list A1 $select([expr {$b / 7}]) A2 $source B1 $old X $new] $flop]
  eco_reconnect $flop D $new

  # as in the route stage, a gate that a partition drives gets a diode beside it
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      foreach load [$tap getITerms] {
        set cell [$load getInst]
        if {[lsearch -exact $eco_cells $cell] >= 0 && [$load isInputSignal]} {
          eco_add_cell eco_status_diode$b $diode_master [list A $tap] $cell
        }
      }
    }
  }
  puts "status bit $b: flag [$flag($b) getName] taken from [$tap getName], [format %.0f [ord::dbu_to_microns $distance]] um away"
}

# placement of the new cells into free sites
eco_place
check_placement

# electrical repair of the touched nets only: every other net and every start cell is held
set held_nets {}
foreach net [$block getNets] {
  if {$net ni $eco_nets && [$net getSigType] eq "SIGNAL"} { lappend held_nets [$net getName] }
}
set_dont_touch [get_nets $held_nets]
set_dont_touch [get_cells [dict keys $eco_start_cells]]
set_dont_touch [get_cells [lmap cell $eco_cells {$cell getName}]]
estimate_parasitics -placement
repair_design -cap_margin 20 -slew_margin 20
eco_place
check_placement

# The touched nets again on their global routes, with a margin of two fifths, because estimates
# fall short of sign-off's extraction on long wires (337 fF read where 300 fF is the limit, after a
# repair on placement estimates with a margin of a fifth).
global_route -end_incremental
estimate_parasitics -global_routing
repair_design -cap_margin 40 -slew_margin 20
eco_place
check_placement
global_route -start_incremental

# routing of the touched nets
# The router is given the new and changed nets without their old wires. Metal fill is taken off
# the tiles that their guides cross and put back after detailed routing.
global_route -end_incremental -guide_file $reports/eco.guide
set touched_nets [eco_touched_nets]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set fill_tiles [eco_guide_tiles $touched_nets [ord::microns_to_dbu 20.0]]
puts "metal fill: [eco_remove_fill $fill_tiles] shapes taken off [llength $fill_tiles] tiles"
detailed_route -or_seed 7 -droute_time_limit 1200 -output_drc $reports/eco.drc.rpt
puts "metal fill: [eco_refill $fill_tiles flow/lib/fill_rules_chip.json] shapes put back"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# final checks
detailed_route -check_only -output_drc $reports/eco.check.rpt
check_antennas -report_file $reports/eco.antenna.rpt

# parasitics and netlist of the ECO chip
set output_stem [file rootname $::env(FLOW_OUTPUT)]
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $output_stem.spef
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules -for_timing
set parasitics_extracted 1
write_verilog $output_stem.v

# new cells, touched nets and the paths through the new gates
set cell_report [open $reports/eco.cells.rpt w]
foreach inst [eco_new_cells] {
  lassign [$inst getLocation] x y
  puts $cell_report [format "%-24s %-18s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $cell_report
set net_report [open $reports/eco.nets.rpt w]
foreach net $touched_nets {
  puts $net_report [$net getName]
}
close $net_report
report_checks -path_delay max -through [get_pins eco_status_bit*/X] -group_path_count 13 -format end > $reports/eco.paths.rpt
report_checks -path_delay min -through [get_pins eco_status_bit*/X] -group_path_count 13 -format end >> $reports/eco.paths.rpt
report_checks -path_delay max -through [get_pins eco_status_bit*/A2] -digits 3 >> $reports/eco.paths.rpt

# end-of-stage checks
if {[info exists ::env(STAGE_HOOK)]} { eval $::env(STAGE_HOOK) }
write_def $::env(FLOW_OUTPUT)
report_stage eco [expr {[clock seconds] - $stage_start}]

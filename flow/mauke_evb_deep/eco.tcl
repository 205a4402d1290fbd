set design mauke_evb_deep
set stage eco
set reports $::env(FLOW_REPORTS)
set stage_start [clock seconds]

source flow/mauke_evb_deep/setup.tcl
set kit_corner {slow fast}
set block_libs {}
source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/eco.tcl

# the spare-cell base, routed and filled
read_def $::env(FLOW_INPUT)
set sdc_file $::env(FLOW_SDC)
source flow/lib/settings.tcl
read_corner_views
set ::clock_tree_built 1
read_modes $block_modes
set block [ord::get_db_block]
eco_start
global_route -start_incremental

# signals the change reads
set port0 [$block findInst u_port0]
set signal(V) [eco_pin_net $port0 cfg_valid]
foreach bit {31 30 29 28 27 26 25 24 0} {
  set signal(C$bit) [eco_pin_net $port0 cfg_word\[$bit\]]
}
set anchor [eco_inst {u_register_file.settle_q[0]}]
lassign [$anchor getLocation] anchor_x anchor_y
foreach bit {0 1 2} {
  set signal(S$bit) [eco_nearest_copy [eco_pin_net [eco_inst u_register_file.settle_q\[$bit\]] Q] $anchor_x $anchor_y]
}
for {set bit 0} {$bit < 8} {incr bit} {
  set signal(A$bit) [eco_nearest_copy [eco_pin_net [eco_inst u_register_file.read_address_q\[$bit\]] Q] $anchor_x $anchor_y]
}
for {set output 0} {$output < 4} {incr output} {
  set handshake g_output\[$output\].u_path.u_tx_buffer.u_wr_handshake
  foreach {key flop} [list DN $handshake.done_q RS $handshake.u_request_sync.sync_q AK $handshake.acknowledge_q] {
    set flop [eco_inst $flop]
    lassign [$flop getLocation] x y
    set signal($key$output) [eco_nearest_copy [eco_pin_net $flop Q] $x $y]
  }
}

# registers whose next state changes
set word0 [eco_inst {u_register_file.status_word_q[0]}]
set word13 [eco_inst {u_register_file.status_word_q[13]}]
set busy [eco_inst u_free_space.busy_q]
set signal(D0) [eco_pin_net $word0 D]
set signal(D13) [eco_pin_net $word13 D]
set signal(DB) [eco_pin_net $busy D]

# busy_tx takes the register file's first spare flop, whose clock, reset and chain stay
set busy_tx [eco_spare_take sg13g2_sdfrbpq_1 register_file]
set signal(BTX) [eco_pin_net $busy_tx Q]

# the change in spare gates: name, cell, inputs, output, and where the gate is taken, near the
# register that its chain ends on or at it
# The write of 0x0A on lane 0's configuration word loads busy_tx. The status word's bit 0 takes
# busy_tx on a read of 0x8A and bit 13 the transmit side in reset (not every transmit buffer's
# core side ready) on a read of 0x94, both in the cycle that loads the word (settle count 1),
# where the old value of either bit is 0. The busy register also rises with busy_tx and the flag.
# The flag comes from the four transmit buffers across the band, so it enters each register's
# last gate.
set gates [subst -nocommands {
  write_high_a   sg13g2_nor2_1  {A C31 B C30}                     Y -
  write_high_b   sg13g2_nor2_1  {A C29 B C28}                     Y -
  write_high     sg13g2_nand2_1 {A write_high_a B write_high_b}   Y -
  write_ones     sg13g2_nand2_1 {A C27 B C25}                     Y -
  write_zeros    sg13g2_nor2_1  {A C26 B C24}                     Y -
  write_nibbles  sg13g2_nor2_1  {A write_high B write_ones}       Y -
  write_address  sg13g2_and2_1  {A write_nibbles B write_zeros}   X {near $busy_tx}
  write_select   sg13g2_and2_1  {A write_address B V}             X {near $busy_tx}
  busy_tx_next   sg13g2_mux2_1  {A0 BTX A1 C0 S write_select}     X {at $busy_tx}
  settle_low     sg13g2_nor2_1  {A S2 B S1}                       Y -
  read_high      sg13g2_nor2_1  {A A6 B A5}                       Y -
  read_common_a  sg13g2_nand2_1 {A settle_low B read_high}        Y -
  read_common_b  sg13g2_nand2_1 {A S0 B A7}                       Y -
  read_common_n  sg13g2_or2_1   {A read_common_a B read_common_b} X -
  read_common    sg13g2_nor2_1  {A read_common_n B A0}            Y -
  read_8a_zeros  sg13g2_nor2_1  {A A4 B A2}                       Y -
  read_8a_ones   sg13g2_nand2_1 {A A3 B A1}                       Y -
  read_8a_value  sg13g2_nand2_1 {A read_8a_zeros B BTX}           Y -
  read_8a        sg13g2_nor2_1  {A read_8a_ones B read_8a_value}  Y {near $word0}
  word0_next_n   sg13g2_a21oi_1 {A1 read_common A2 read_8a B1 D0} Y {at $word0}
  word0_next     sg13g2_inv_2   {A word0_next_n}                  Y {at $word0}
  idle0          sg13g2_nor2_1  {A RS0 B AK0}                     Y -
  not_ready0     sg13g2_nand2_1 {A DN0 B idle0}                   Y -
  idle1          sg13g2_nor2_1  {A RS1 B AK1}                     Y -
  not_ready1     sg13g2_nand2_1 {A DN1 B idle1}                   Y -
  idle2          sg13g2_nor2_1  {A RS2 B AK2}                     Y -
  not_ready2     sg13g2_nand2_1 {A DN2 B idle2}                   Y -
  idle3          sg13g2_nor2_1  {A RS3 B AK3}                     Y -
  not_ready3     sg13g2_nand2_1 {A DN3 B idle3}                   Y -
  ready_east     sg13g2_nor2_1  {A not_ready0 B not_ready1}       Y -
  ready_south    sg13g2_nor2_1  {A not_ready2 B not_ready3}       Y -
  tx_reset       sg13g2_nand2_1 {A ready_east B ready_south}      Y {near $word13}
  read_94_zeros  sg13g2_or2_1   {A A3 B A1}                       X -
  read_94_ones   sg13g2_nand2_1 {A A4 B A2}                       Y -
  read_94        sg13g2_nor2_1  {A read_94_ones B read_94_zeros}  Y {near $word13}
  read_94_select sg13g2_and2_1  {A read_common B read_94}         X {near $word13}
  word13_next_n  sg13g2_a21oi_1 {A1 read_94_select A2 tx_reset B1 D13} Y {at $word13}
  word13_next    sg13g2_inv_2   {A word13_next_n}                 Y {at $word13}
  busy_next_n    sg13g2_a21oi_1 {A1 BTX A2 tx_reset B1 DB}        Y {at $busy}
  busy_next      sg13g2_inv_2   {A busy_next_n}                   Y {at $busy}
}]

set used [eco_spare_gates $gates signal]
eco_reconnect $busy_tx D $signal(busy_tx_next)
eco_reconnect $word0 D $signal(word0_next)
eco_reconnect $word13 D $signal(word13_next)
eco_reconnect $busy D $signal(busy_next)

# A gate that a partition pin drives gets a spare diode of its own beside it, because the
# router judges such a net only through the partition's abstract, which has no antenna figures.
set diodes [eco_spare_diodes $used]
puts "[expr {[llength $used] / 2}] spare gates and [llength $diodes] spare diodes taken"

# routing of the touched nets
# The router is given the changed nets, the spare pins' tie nets among them, without their old
# wires. Metal fill is taken off the tiles that their guides cross and put back after routing.
global_route -end_incremental -guide_file $reports/eco.guide
set touched_nets [eco_touched_nets]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set fill_tile [ord::microns_to_dbu 20.0]
set fill_tiles [eco_guide_tiles $touched_nets $fill_tile]
puts "metal fill: [eco_remove_fill $fill_tiles] shapes taken off [llength $fill_tiles] tiles"
set wires_before [eco_wire_snapshot]
detailed_route -or_seed 7 -droute_time_limit 1200 -output_drc $reports/eco.drc.rpt

# fill beside moved wires
# The router also reroutes some untouched neighbours, and their new wires can pass beside fill
# outside the guides' tiles (Metal3 0.41 um from fill against the kit's 0.42 um). Every tile within
# 2 um of a new wire shape is filled again as well, and the stage stops if fill is still too close.
set fill_space [ord::microns_to_dbu 0.42]
lassign [eco_new_shapes $wires_before] moved_nets new_shapes
set close [eco_fill_clearance $new_shapes $fill_space]
puts "metal fill: $moved_nets nets with new wires, [llength $new_shapes] new wire shapes, [llength $close] fill shapes within 0.42 um of them"
set guide_keys [lmap box $fill_tiles { list [expr {[lindex $box 0] / $fill_tile}] [expr {[lindex $box 1] / $fill_tile}] }]
set more_tiles {}
foreach key [eco_shape_tiles $new_shapes $fill_tile [ord::microns_to_dbu 2.0]] {
  if {$key ni $guide_keys} { lappend more_tiles $key }
}
puts "metal fill: [eco_remove_fill_tiles $more_tiles $fill_tile] shapes taken off [llength $more_tiles] more tiles"
set fill_boxes [concat $fill_tiles [eco_tile_boxes $more_tiles $fill_tile]]
puts "metal fill: [eco_refill $fill_boxes flow/lib/fill_rules_chip.json] shapes put back"
set close [eco_fill_clearance $new_shapes $fill_space]
if {[llength $close]} {
  error "[llength $close] fill shapes within 0.42 um of a new wire, first [lindex $close 0]"
}
puts "metal fill: no fill shape within 0.42 um of a new wire"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# final checks
detailed_route -check_only -output_drc $reports/eco.check.rpt
check_antennas -report_file $reports/eco.antenna.rpt

# parasitics and netlist of the changed chip
set output_stem [file rootname $::env(FLOW_OUTPUT)]
extracted_parasitics $output_stem.spef
set parasitics_extracted 1
write_verilog $output_stem.v

# spares taken, touched nets and the paths through the change
set cell_report [open $reports/eco.cells.rpt w]
foreach {gate inst} $used {
  lassign [$inst getLocation] x y
  puts $cell_report [format "%-16s %-24s %-18s %9.2f %9.2f" $gate [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach inst $diodes {
  lassign [$inst getLocation] x y
  puts $cell_report [format "%-16s %-24s %-18s %9.2f %9.2f" diode [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $cell_report
set net_report [open $reports/eco.nets.rpt w]
foreach net $touched_nets {
  puts $net_report [$net getName]
}
close $net_report
set ends [get_pins [list [$busy_tx getName]/D [$word0 getName]/D [$word13 getName]/D [$busy getName]/D]]
report_checks -path_delay max -to $ends -group_path_count 4 -format end > $reports/eco.paths.rpt
report_checks -path_delay min -to $ends -group_path_count 4 -format end >> $reports/eco.paths.rpt
report_checks -path_delay max -to $ends -digits 3 >> $reports/eco.paths.rpt

# end-of-stage checks
if {[info exists ::env(STAGE_HOOK)]} { eval $::env(STAGE_HOOK) }
write_def $::env(FLOW_OUTPUT)
report_stage eco [expr {[clock seconds] - $stage_start}]

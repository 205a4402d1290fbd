read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails reach Metal5 through narrow Metal4 straps, which also carry the rails under the
# TopMetal1 band. The TopMetal1 straps are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.84 -pitch 100.8 -offset 50.4
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 40.32 -offset 20.16

# TopMetal1 straps
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set strap_pitch 65.6
set strap_width 4.0
if {$feedthrough_width > 0} {
  # west and east of the feedthrough band
  set die_middle [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]
  set band_left [expr {$die_middle - $feedthrough_width / 2}]
  set band_right [expr {$die_middle + $feedthrough_width / 2}]
  set strap_clearance 3.28
  set west_last [expr {$band_left - $strap_clearance - $strap_width / 2}]
  set sets [expr {int(($west_last - $core_left - $strap_pitch / 2) / $strap_pitch) + 1}]
  set west_offset [expr {$west_last - ($sets - 1) * $strap_pitch - $strap_pitch / 2 - $core_left}]
  set east_offset [expr {$band_right + $strap_clearance + $strap_width / 2 - $core_left}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $west_offset -number_of_straps $sets
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $east_offset -number_of_straps $sets

  # The grid generator restarts the strap pattern in the channels between the banks, so a
  # TopMetal1 obstruction holds the band free while the grid is built and is removed after.
  set top_metal [[[ord::get_db] getTech] findLayer TopMetal1]
  set die [$block getDieArea]
  set band_hold [odb::dbObstruction_create $block $top_metal \
    [expr {round($band_left * $dbu)}] [$die yMin] [expr {round($band_right * $dbu)}] [$die yMax]]
  puts [format "TopMetal1 feedthrough band x %.2f to %.2f um" $band_left $band_right]
} else {
  # across the whole core, centred
  set sets [expr {int(($core_right - $core_left - $strap_pitch / 2 - $strap_width) / $strap_pitch) + 1}]
  set offset [expr {($core_right - $core_left - ($sets - 1) * $strap_pitch - $strap_pitch / 2) / 2}]
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $offset -number_of_straps $sets
  puts [format "%d TopMetal1 strap pairs across the core" $sets]
}

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# banks
# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them at a short pitch.
define_pdn_grid -name bank -macro -cells $block_macros -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid bank -layer Metal5 -width 2.2 -pitch 20.16 -offset 5.04
add_pdn_connect -grid bank -layers {Metal4 Metal5}
add_pdn_connect -grid bank -layers {Metal5 TopMetal1}

pdngen
if {[info exists band_hold]} {
  odb::dbObstruction_destroy $band_hold
}

# end-of-stage checks: a supply pin left off the grid
if {[info exists ::env(STAGE_HOOK)]} { eval $::env(STAGE_HOOK) }

read_sdc $sdc_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# supply nets of the cells, the partitions and the pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The ring and the TopMetal2 straps carry the supply from the pads. TopMetal1 straps reach down to the cell
# rails, and they are left off the partitions so that TopMetal1 there stays free for the northern
# partitions' wires. The ring's rails are 10 um wide and run the length of each side, so on TopMetal2 they
# stand at least 5 um apart (the kit's TM2.bR: beside a line wider than 5 um over a run of more than 50 um).
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 6.0 \
    -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 8.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# partitions
# Each partition brings its supply up as TopMetal1 straps; the top joins them from its TopMetal2 straps.
define_pdn_grid -name partition_grid -macro -cells $partition_master -halo 10.0
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

# TopMetal1 is held over the partitions while the grid is built, so the core straps stop at their edges
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} continue
    set box [$inst getBBox]
    lappend held [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach obstruction $held { odb::dbObstruction_destroy $obstruction }

# stage hook of the tool
if {[info exists ::env(STAGE_HOOK)]} { eval $::env(STAGE_HOOK) }

set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# technology and cells
read_lef $kit_platform/lef/sg13g2_tech.lef
read_lef $kit_platform/lef/sg13g2_stdcell.lef
foreach macro $block_macros {
  read_lef $kit_sram/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# timing corners, slow unless the script sets kit_corner first
# The SRAM has no fast view at -40 C, so its -55 C view stands in. With several corners each
# library goes into a corner of its own.
if {![info exists kit_corner]} {
  set kit_corner slow
}
set kit_cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set kit_sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set kit_cell_corner [dict get $kit_cell_corners [lindex $kit_corner 0]]
if {[llength $kit_corner] > 1} {
  define_corners {*}$kit_corner
}
foreach corner $kit_corner {
  set corner_option [expr {[llength $kit_corner] > 1 ? [list -corner $corner] : {}}]
  read_liberty {*}$corner_option $kit_platform/lib/sg13g2_stdcell_[dict get $kit_cell_corners $corner].lib
  foreach macro $block_macros {
    read_liberty {*}$corner_option $kit_sram/lib/${macro}_[dict get $kit_sram_corners $corner].lib
  }
  foreach lib $block_libs {
    read_liberty {*}$corner_option $lib
  }
}

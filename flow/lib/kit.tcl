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

# timing corner, slow unless the script sets kit_corner first
# The SRAM has no fast view at -40 C, so its -55 C view stands in.
if {![info exists kit_corner]} {
  set kit_corner slow
}
set kit_cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $kit_corner]
set kit_sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $kit_corner]
read_liberty $kit_platform/lib/sg13g2_stdcell_$kit_cell_corner.lib
foreach macro $block_macros {
  read_liberty $kit_sram/lib/${macro}_$kit_sram_corner.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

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

# slow corner
read_liberty $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $block_macros {
  read_liberty $kit_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

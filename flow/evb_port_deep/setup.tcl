set block_macros {RM_IHPSG13_1P_1024x32_c2_bm_bist}
set block_lefs {}
set block_libs {}
set block_top_layer Metal5

# sign-off's wire capacitance factors of the slow, typical and fast corners
set wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# TopMetal1 straps across the whole core
# The 400 um band of release 1.0 lies here over the middle channel between the banks and the
# logic above it, which it then fed over Metal5 alone (0.86% static drop). The chip's TopMetal1
# wires pass between the straps.
set feedthrough_width 0.0

# slow and fast corners from the clock tree on, so that hold is repaired at both
if {[info exists stage] && $stage in {cts route eco finish}} {
  set kit_corner {slow fast}
}

# modes that the clock tree, routing and final stages time and repair together
set block_modes {func shift}

# spare cell groups
source flow/lib/spares.tcl

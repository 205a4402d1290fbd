set block_macros {RM_IHPSG13_1P_512x32_c2_bm_bist}
set block_lefs {}
set block_libs {}
set block_top_layer Metal5

# TopMetal1 band kept free of straps for the northern partitions' wires, centred on the die
set feedthrough_width 400.0

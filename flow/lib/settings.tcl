# wires
source $kit_platform/setRC.tcl
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal Metal2-$block_top_layer
}

# cells the flow places only by name
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# repair
# The gates in front of reset pins stay as synthesized, so that the netlist still pairs with
# the RTL register by register.
set_opt_config -keep_reset_gates 1

# wires
source $kit_platform/setRC.tcl
source flow/lib/parasitics.tcl
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal Metal2-$block_top_layer
}

# cells the flow places only by name
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# repair
# The gates in front of reset pins stay as synthesized, so that the netlist still pairs with
# the RTL register by register.
set_opt_config -keep_reset_gates 1

# constraints of every mode, each timed at every corner
# The first mode's file is FLOW_SDC, and the others lie beside it under their own mode names.
# A mode after the first gets its scenes here, from the libraries that kit.tcl read.
proc read_modes {modes} {
  global sdc_file kit_corner kit_platform kit_sram kit_cell_corners kit_sram_corners block_macros
  foreach mode $modes {
    read_sdc -mode $mode [string map [list .[lindex $modes 0].sdc .$mode.sdc] $sdc_file]
    if {$mode ne [lindex $modes 0] && ![info exists ::mode_scenes($mode)]} {
      foreach corner $kit_corner {
        set libraries [list $kit_platform/lib/sg13g2_stdcell_[dict get $kit_cell_corners $corner].lib]
        foreach macro $block_macros {
          lappend libraries $kit_sram/lib/${macro}_[dict get $kit_sram_corners $corner].lib
        }
        define_scene ${mode}_$corner -mode $mode -liberty $libraries
      }
      set ::mode_scenes($mode) 1
    }
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $modes 0]
}

# spare cells of a level that has them
if {[llength [info procs hold_spares]]} {
  hold_spares [expr {![info exists stage] || $stage ne "cts"}]
}

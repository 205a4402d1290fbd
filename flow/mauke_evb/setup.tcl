set block_macros {}
set block_top_layer TopMetal1
set block_lefs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef]
set block_libs [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set build build/mauke_evb
file mkdir $build

# partition views
# The placed partition's abstract and slow timing view are used once they exist. Before that, the partition
# is a black box with the planned outline (1180 x 1040 um), lane pins on the west edge near the northwest
# corner and every other pin on the south edge, so floorplan figures that rest on it are estimates.
set partition_lef build/evb_port/abstract/evb_port.lef
set partition_lib build/evb_port/abstract/evb_port_slow.lib
if {[info exists ::env(PARTITION_LEF)]} { set partition_lef $::env(PARTITION_LEF) }
if {[info exists ::env(PARTITION_LIB)]} { set partition_lib $::env(PARTITION_LIB) }

if {![file exists $partition_lef]} {
    set partition_lef $build/evb_port_estimate.lef
    set width 1180.0
    set height 1040.0
    set lane_pins {lane_clk lane_rst_n lane_ctrl lane_data[7:0]}
    set core_pins {
        core_clk core_rst_n throttle xbar_ready[3:0] xbar_len[27:0] xbar_pop[3:0] xbar_valid[3:0]
        xbar_data[127:0] fs_held[11:0] fs_free[13:0] dsk_aligned dsk_marker dsk_live dsk_release dsk_drop
        cfg_k_norm[2:0] cfg_k_mon[2:0] cfg_k_fair[2:0] cfg_wm_high[11:0] cfg_wm_low[11:0] cfg_d_low[4:0]
        cfg_q_head[8:0] cfg_count_sel[1:0] cfg_valid cfg_word[31:0] cfg_count[15:0]
        scan_en scan_in scan_out test_mode
    }
    set outputs {throttle xbar_ready xbar_len xbar_valid xbar_data fs_held dsk_aligned dsk_marker cfg_valid cfg_word cfg_count scan_out}

    set bits {}
    foreach group [list $lane_pins $core_pins] edge {west south} {
        foreach pin $group {
            if {[regexp {^(\w+)\[(\d+):0\]$} $pin -> name top]} {
                for {set bit 0} {$bit <= $top} {incr bit} { lappend bits [list "$name\[$bit\]" $name $edge] }
            } else {
                lappend bits [list $pin $pin $edge]
            }
        }
    }

    set lef [open $partition_lef w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    puts $lef "MACRO evb_port\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY $height ;"
    set west_y [expr {$height - 20.0}]
    set south_count [llength [lsearch -all -index 2 $bits south]]
    set south_pitch [expr {floor(($width - 40.0) / $south_count / 0.48) * 0.48}]
    set south_x 20.0
    foreach bit $bits {
        lassign $bit pin name edge
        set direction [expr {$name in $outputs ? "OUTPUT" : "INPUT"}]
        if {$edge eq "west"} {
            set box [format "LAYER Metal3 ; RECT 0 %.3f 1.0 %.3f ;" [expr {$west_y - 0.15}] [expr {$west_y + 0.15}]]
            set west_y [expr {$west_y - 4.2}]
        } else {
            set box [format "LAYER Metal4 ; RECT %.3f 0 %.3f 1.0 ;" [expr {$south_x - 0.15}] [expr {$south_x + 0.15}]]
            set south_x [expr {$south_x + $south_pitch}]
        }
        puts $lef "  PIN $pin\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      $box\n    END\n  END $pin"
    }

    # supply straps on TopMetal1, 2.2 um wide in pairs every 75.6 um, none in the middle 400 um
    foreach net {VDD VSS} use {POWER GROUND} offset {13.6 51.4} {
        puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
        for {set x $offset} {$x + 2.2 < $width} {set x [expr {$x + 75.6}]} {
            if {abs($x + 1.1 - $width / 2) < 200.0} continue
            puts $lef [format "      LAYER TopMetal1 ; RECT %.3f 2.0 %.3f %.3f ;" $x [expr {$x + 2.2}] [expr {$height - 2.0}]]
        }
        puts $lef "    END\n  END $net"
    }
    puts $lef "  OBS\n    LAYER Metal1 ; RECT 0 0 $width $height ;\n    LAYER Metal2 ; RECT 1.0 1.0 $width $height ;"
    puts $lef "    LAYER Metal3 ; RECT 1.0 0 $width $height ;\n    LAYER Metal4 ; RECT 1.0 1.0 $width $height ;"
    puts $lef "    LAYER Metal5 ; RECT 0 0 $width $height ;\n  END\nEND evb_port\n\nEND LIBRARY"
    close $lef
}
lappend block_lefs $partition_lef
if {[file exists $partition_lib]} {
    lappend block_libs $partition_lib
}

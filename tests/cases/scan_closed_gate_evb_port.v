// The clock gate of the descriptor row has its test enable tied low instead of to test_mode,
// so the two flops behind it never shift.
module evb_port (cfg_count,
    cfg_count_sel,
    cfg_d_low,
    cfg_k_fair,
    cfg_k_mon,
    cfg_k_norm,
    cfg_q_head,
    cfg_valid,
    cfg_wm_high,
    cfg_wm_low,
    cfg_word,
    core_clk,
    core_rst_n,
    dsk_aligned,
    dsk_drop,
    dsk_live,
    dsk_marker,
    dsk_release,
    fs_free,
    fs_held,
    lane_clk,
    lane_ctrl,
    lane_data,
    lane_rst_n,
    scan_en,
    scan_in,
    scan_out,
    test_mode,
    throttle,
    xbar_data,
    xbar_len,
    xbar_pop,
    xbar_ready,
    xbar_valid);
 output cfg_valid;
 input core_clk;
 input core_rst_n;
 output dsk_aligned;
 input dsk_drop;
 input dsk_live;
 output dsk_marker;
 input dsk_release;
 input lane_clk;
 input lane_ctrl;
 input lane_rst_n;
 input scan_en;
 input scan_in;
 output scan_out;
 input test_mode;
 output throttle;
 output [15:0] cfg_count;
 input [1:0] cfg_count_sel;
 input [4:0] cfg_d_low;
 input [2:0] cfg_k_fair;
 input [2:0] cfg_k_mon;
 input [2:0] cfg_k_norm;
 input [8:0] cfg_q_head;
 input [11:0] cfg_wm_high;
 input [11:0] cfg_wm_low;
 output [31:0] cfg_word;
 input [13:0] fs_free;
 output [11:0] fs_held;
 input [7:0] lane_data;
 output [127:0] xbar_data;
 output [27:0] xbar_len;
 input [3:0] xbar_pop;
 output [3:0] xbar_ready;
 output [3:0] xbar_valid;
 wire lane_chain_0;
 wire lane_chain_1;
 wire scan_lockup_q;
 wire scan_lockup_reset_n;
 wire core_chain_0;
 wire core_chain_1;
 wire core_chain_2;
 wire gate_off;
 wire row_clk;

 sg13g2_sdfrbpq_1 \u_receiver.byte_q[0]$_DFF_PN0_  (.D(lane_data[0]),
    .RESET_B(lane_rst_n),
    .SCD(scan_in),
    .SCE(scan_en),
    .CLK(lane_clk),
    .Q(lane_chain_0));
 sg13g2_sdfrbpq_1 \u_receiver.byte_q[1]$_DFF_PN0_  (.D(lane_data[1]),
    .RESET_B(lane_rst_n),
    .SCD(lane_chain_0),
    .SCE(scan_en),
    .CLK(lane_clk),
    .Q(lane_chain_1));
 sg13g2_dllrq_1 scan_lockup (.D(lane_chain_1),
    .GATE_N(lane_clk),
    .RESET_B(scan_lockup_reset_n),
    .Q(scan_lockup_q));
 sg13g2_tiehi scan_lockup_tie (.L_HI(scan_lockup_reset_n));
 sg13g2_sdfrbpq_1 \u_queues.head_q[0]$_DFF_PN0_  (.D(xbar_pop[0]),
    .RESET_B(core_rst_n),
    .SCD(scan_lockup_q),
    .SCE(scan_en),
    .CLK(core_clk),
    .Q(core_chain_0));
 sg13g2_tielo gate_tie (.L_LO(gate_off));
 sg13g2_slgcp_1 \u_queues.g_desc[0].u_gate.u_cell  (.GATE(gate_off),
    .SCE(gate_off),
    .CLK(core_clk),
    .GCLK(row_clk));
 sg13g2_sdfrbpq_1 \u_queues.g_desc[0].descriptor_q[0]$_DFF_P_  (.D(xbar_pop[1]),
    .RESET_B(core_rst_n),
    .SCD(core_chain_0),
    .SCE(scan_en),
    .CLK(row_clk),
    .Q(core_chain_1));
 sg13g2_sdfrbpq_1 \u_queues.g_desc[0].descriptor_q[1]$_DFF_P_  (.D(xbar_pop[2]),
    .RESET_B(core_rst_n),
    .SCD(core_chain_1),
    .SCE(scan_en),
    .CLK(row_clk),
    .Q(core_chain_2));
 sg13g2_sdfrbpq_1 \u_queues.tail_q[0]$_DFF_PN0_  (.D(xbar_pop[3]),
    .RESET_B(core_rst_n),
    .SCD(core_chain_2),
    .SCE(scan_en),
    .CLK(core_clk),
    .Q(scan_out));
endmodule

// Two-tile cluster with two chains crossed

module l2c_cluster (clk_fab,
    clk_l2,
    hdir_req_ready,
    rst_fab_n,
    rst_l2_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk_fab;
 input clk_l2;
 output hdir_req_ready;
 input rst_fab_n;
 input rst_l2_n;
 input scan_en;
 input test_mode;
 input [11:0] scan_in;
 output [11:0] scan_out;

 wire enable_high;
 wire l2_first;
 wire l2_synced;
 wire tile_rst_n;
 wire clk_hub;
 wire clk_link;
 wire spare_qn;
 wire grant_0;
 wire grant_1;
 wire credit;
 wire control;
 wire state_0;
 wire state_1;
 wire ready_0;
 wire ready_1;

 TIEHIx1_ASAP7_75t_R tie_high (.H(enable_high));
 DFFASRHQNx1_ASAP7_75t_L \u_reset_tree/u_l2_sync.first_stage$_DFF_PN0_  (.CLK(clk_l2),
    .D(enable_high),
    .RESETN(rst_l2_n),
    .SETN(enable_high),
    .QN(l2_first));
 INVx1_ASAP7_75t_R reset_inverter (.A(l2_first),
    .Y(l2_synced));
 BUFx2_ASAP7_75t_R reset_buffer (.A(l2_synced),
    .Y(tile_rst_n));
 BUFx4_ASAP7_75t_R clkbuf_hub (.A(clk_l2),
    .Y(clk_hub));
 ICGx1_ASAP7_75t_L link_gate (.CLK(clk_hub),
    .ENA(tile_rst_n),
    .SE(scan_en),
    .GCLK(clk_link));

 SDFHx1_ASAP7_75t_L \u_hub/spare_reg  (.CLK(clk_hub),
    .D(tile_rst_n),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(spare_qn));

 SDFHx1_ASAP7_75t_L \u_hub/grant_reg[0]  (.CLK(clk_hub),
    .D(tile_rst_n),
    .SE(scan_en),
    .SI(scan_in[8]),
    .QN(grant_0));
 SDFHx1_ASAP7_75t_L \u_hub/grant_reg[1]  (.CLK(clk_hub),
    .D(grant_0),
    .SE(scan_en),
    .SI(grant_0),
    .QN(grant_1));
 BUFx2_ASAP7_75t_R output_buffer_8 (.A(grant_1),
    .Y(scan_out[8]));

 SDFHx1_ASAP7_75t_L \u_link/credit_reg  (.CLK(clk_link),
    .D(grant_1),
    .SE(scan_en),
    .SI(scan_in[9]),
    .QN(credit));
 BUFx2_ASAP7_75t_R output_buffer_9 (.A(credit),
    .Y(scan_out[9]));

 SDFHx1_ASAP7_75t_L \u_register/control_reg  (.CLK(clk_l2),
    .D(credit),
    .SE(scan_en),
    .SI(scan_in[10]),
    .QN(control));
 INVx1_ASAP7_75t_R ready_driver (.A(control),
    .Y(hdir_req_ready));
 BUFx2_ASAP7_75t_R output_buffer_10 (.A(control),
    .Y(scan_out[10]));

 SDFHx1_ASAP7_75t_L \u_ahb/state_reg[0]  (.CLK(clk_fab),
    .D(rst_fab_n),
    .SE(scan_en),
    .SI(scan_in[11]),
    .QN(state_0));
 SDFHx1_ASAP7_75t_L \u_ahb/state_reg[1]  (.CLK(clk_fab),
    .D(state_0),
    .SE(scan_en),
    .SI(state_0),
    .QN(state_1));
 BUFx2_ASAP7_75t_R output_buffer_11 (.A(state_1),
    .Y(scan_out[11]));

 l2c_tile \g_tile[0].u_tile  (.ack_valid(ready_0),
    .clk_l2(clk_hub),
    .rst_l2_n(tile_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({spare_qn,
    scan_in[2],
    scan_in[1],
    scan_in[0]}),
    .scan_out({scan_out[3],
    scan_out[2],
    scan_out[1],
    scan_out[0]}));
 // Fault: scan_in[5] and scan_in[6] enter the tile's chains 2 and 1
 l2c_tile \g_tile[1].u_tile  (.ack_valid(ready_1),
    .clk_l2(clk_hub),
    .rst_l2_n(tile_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[7],
    scan_in[5],
    scan_in[6],
    scan_in[4]}),
    .scan_out({scan_out[7],
    scan_out[6],
    scan_out[5],
    scan_out[4]}));
endmodule

// Tile with every control flop reset

module l2c_tile (ack_hold,
    ack_valid,
    bcast_slot,
    clk_l2,
    rst_l2_n,
    scan_en,
    test_mode,
    ack_sharers,
    scan_in,
    scan_out);
 output ack_hold;
 output ack_valid;
 input bcast_slot;
 input clk_l2;
 input rst_l2_n;
 input scan_en;
 input test_mode;
 output [1:0] ack_sharers;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire pending_qn;
 wire pending_toggle;
 wire pending_d;
 wire hold_qn;
 wire hold_d;
 wire sharer_0_qn;
 wire sharer_0_d;
 wire sharer_1_qn;
 wire sharer_1_d;

 XNOR2x2_ASAP7_75t_R pending_next (.A(pending_qn),
    .B(bcast_slot),
    .Y(pending_toggle));
 AND2x2_ASAP7_75t_R pending_reset (.A(rst_l2_n),
    .B(pending_toggle),
    .Y(pending_d));
 SDFHx1_ASAP7_75t_L pending_reg (.CLK(clk_l2),
    .D(pending_d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(pending_qn));
 INVx1_ASAP7_75t_R valid_driver (.A(pending_qn),
    .Y(ack_valid));

 AND2x2_ASAP7_75t_R hold_reset (.A(rst_l2_n),
    .B(bcast_slot),
    .Y(hold_d));
 SDFHx1_ASAP7_75t_L hold_reg (.CLK(clk_l2),
    .D(hold_d),
    .SE(scan_en),
    .SI(pending_qn),
    .QN(hold_qn));
 INVx1_ASAP7_75t_R hold_driver (.A(hold_qn),
    .Y(ack_hold));

 XNOR2x2_ASAP7_75t_R sharer_0_next (.A(sharer_0_qn),
    .B(bcast_slot),
    .Y(sharer_0_d));
 SDFHx1_ASAP7_75t_L \sharers_reg[0]  (.CLK(clk_l2),
    .D(sharer_0_d),
    .SE(scan_en),
    .SI(hold_qn),
    .QN(sharer_0_qn));
 INVx1_ASAP7_75t_R sharer_0_driver (.A(sharer_0_qn),
    .Y(ack_sharers[0]));
 XNOR2x2_ASAP7_75t_R sharer_1_next (.A(sharer_1_qn),
    .B(bcast_slot),
    .Y(sharer_1_d));
 SDFHx1_ASAP7_75t_L \sharers_reg[1]  (.CLK(clk_l2),
    .D(sharer_1_d),
    .SE(scan_en),
    .SI(sharer_0_qn),
    .QN(sharer_1_qn));
 INVx1_ASAP7_75t_R sharer_1_driver (.A(sharer_1_qn),
    .Y(ack_sharers[1]));

 BUFx2_ASAP7_75t_R scan_buffer_0 (.A(sharer_1_qn),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_buffer_1 (.A(scan_in[1]),
    .Y(scan_out[1]));
 BUFx2_ASAP7_75t_R scan_buffer_2 (.A(scan_in[2]),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_R scan_buffer_3 (.A(scan_in[3]),
    .Y(scan_out[3]));
endmodule

// Tile with a flop left out of its chain

module l2c_tile (ack_valid,
    clk_l2,
    rst_l2_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 output ack_valid;
 input clk_l2;
 input rst_l2_n;
 input scan_en;
 input test_mode;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clk_leaf;
 wire clk_gated;
 wire enable_off;
 wire scan_in_buffered;
 wire d_next;
 wire q0a;
 wire q0b;
 wire q0c;
 wire q1a;
 wire q1b;
 wire q1c;
 wire q1d;
 wire q2a;
 wire q2b;
 wire q3a;

 TAPCELL_ASAP7_75t_L TAP_0 ();
 TIELOx1_ASAP7_75t_L tie_low (.L(enable_off));
 BUFx2_ASAP7_75t_R clkbuf_leaf (.A(clk_l2),
    .Y(clk_leaf));
 ICGx1_ASAP7_75t_L clock_gate (.CLK(clk_l2),
    .ENA(enable_off),
    .SE(scan_en),
    .GCLK(clk_gated));
 AND2x2_ASAP7_75t_R reset_gate (.A(rst_l2_n),
    .B(q0c),
    .Y(d_next));
 INVx1_ASAP7_75t_SL ack_driver (.A(q0c),
    .Y(ack_valid));
 BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[0]),
    .Y(scan_in_buffered));

 SDFHx1_ASAP7_75t_L \u_ctrl/state_reg[0]  (.CLK(clk_leaf),
    .D(d_next),
    .SE(scan_en),
    .SI(scan_in_buffered),
    .QN(q0a));
 SDFHx1_ASAP7_75t_L \u_ctrl/state_reg[1]  (.CLK(clk_leaf),
    .D(q0a),
    .SE(scan_en),
    .SI(q0a),
    .QN(q0b));
 // Fault: the last flop of chain 0 takes SI from the first, passing over the second
 SDFHx2_ASAP7_75t_L \u_ctrl/state_reg[2]  (.CLK(clk_leaf),
    .D(q0b),
    .SE(scan_en),
    .SI(q0a),
    .QN(q0c));
 BUFx2_ASAP7_75t_R output_buffer_0 (.A(q0c),
    .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_L \u_data/word_reg[0]  (.CLK(clk_gated),
    .D(d_next),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(q1a));
 SDFHx1_ASAP7_75t_L \u_data/word_reg[1]  (.CLK(clk_gated),
    .D(q1a),
    .SE(scan_en),
    .SI(q1a),
    .QN(q1b));
 SDFHx1_ASAP7_75t_L \u_data/word_reg[2]  (.CLK(clk_gated),
    .D(q1b),
    .SE(scan_en),
    .SI(q1b),
    .QN(q1c));
 SDFHx1_ASAP7_75t_L \u_data/word_reg[3]  (.CLK(clk_gated),
    .D(q1c),
    .SE(scan_en),
    .SI(q1c),
    .QN(q1d));
 BUFx2_ASAP7_75t_R output_buffer_1 (.A(q1d),
    .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_SL \u_tx/count_reg[0]  (.CLK(clk_l2),
    .D(d_next),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(q2a));
 SDFHx1_ASAP7_75t_SL \u_tx/count_reg[1]  (.CLK(clk_l2),
    .D(q2a),
    .SE(scan_en),
    .SI(q2a),
    .QN(q2b));
 BUFx2_ASAP7_75t_R output_buffer_2 (.A(q2b),
    .Y(scan_out[2]));

 SDFHx1_ASAP7_75t_R valid_reg (.CLK(clk_leaf),
    .D(d_next),
    .SE(scan_en),
    .SI(scan_in[3]),
    .QN(q3a));
 BUFx2_ASAP7_75t_R output_buffer_3 (.A(q3a),
    .Y(scan_out[3]));
endmodule

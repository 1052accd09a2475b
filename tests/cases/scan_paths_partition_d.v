// ----------------------------------------------------------------------------
// scan_paths_partition_d.v : scan_in buffer that also drives a D pin
// ----------------------------------------------------------------------------
module csu_partition (core_clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire scan_in_buffered_0;
 wire scan_in_buffered_1;
 wire scan_en_buffered;
 wire \u_regs/flop_a_q ;
 wire \u_regs/flop_b_q ;
 wire flop_c_q;
 wire hold_net;
 wire data_gated;

 BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(scan_in_buffered_0));
 BUFx2_ASAP7_75t_R scan_in_buffer_1 (.A(scan_in[1]),
    .Y(hold_net));
 HB1xp67_ASAP7_75t_R hold_buffer_1 (.A(hold_net),
    .Y(scan_in_buffered_1));
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 SDFHx1_ASAP7_75t_R \u_regs/flop_a  (.CLK(core_clk),
    .D(data_in),
    .QN(\u_regs/flop_a_q ),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_0));
 SDFHx1_ASAP7_75t_R \u_regs/flop_b  (.CLK(core_clk),
    .D(data_gated),
    .QN(\u_regs/flop_b_q ),
    .SE(scan_en_buffered),
    .SI(\u_regs/flop_a_q ));
 SDFHx1_ASAP7_75t_R u_flop_c (.CLK(core_clk),
    .D(scan_in_buffered_0),
    .QN(flop_c_q),
    .SE(scan_en),
    .SI(scan_in_buffered_1));
 AND2x2_ASAP7_75t_R u_logic (.A(\u_regs/flop_a_q ),
    .B(flop_c_q),
    .Y(data_gated));
 BUFx2_ASAP7_75t_R data_out_buffer (.A(data_gated),
    .Y(data_out));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(\u_regs/flop_b_q ),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(flop_c_q),
    .Y(scan_out[1]));
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule

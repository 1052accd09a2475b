// ----------------------------------------------------------------------------
// scan_paths_cluster_and.v : top scan_out driven through an AND gate
// ----------------------------------------------------------------------------
module csu_cluster (core_clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input scan_en;
 input data_in;
 output data_out;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire partition_scan_in_0;
 wire partition_scan_in_1;
 wire partition_scan_out_0;
 wire partition_scan_out_1;
 wire hold_net;
 wire inverted_net;
 wire scan_in_buffered_2;
 wire scan_en_buffered;
 wire partition_data_out;
 wire flop_a_q;
 wire flop_b_q;
 wire out_gated;

 BUFx2_ASAP7_75t_R scan_in_buffer_0 (.A(scan_in[0]),
    .Y(partition_scan_in_0));
 BUFx2_ASAP7_75t_R scan_in_buffer_1 (.A(scan_in[1]),
    .Y(partition_scan_in_1));
 BUFx2_ASAP7_75t_R scan_in_buffer_2 (.A(scan_in[2]),
    .Y(scan_in_buffered_2));
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 csu_partition u_partition (.core_clk(core_clk),
    .data_in(flop_a_q),
    .data_out(partition_data_out),
    .scan_en(scan_en_buffered),
    .scan_in({partition_scan_in_1,
    partition_scan_in_0}),
    .scan_out({partition_scan_out_1,
    partition_scan_out_0}));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(partition_scan_out_0),
    .Y(scan_out[0]));
 HB1xp67_ASAP7_75t_R hold_buffer_1 (.A(partition_scan_out_1),
    .Y(hold_net));
 INVx1_ASAP7_75t_R delay_inverter_1 (.A(hold_net),
    .Y(inverted_net));
 INVx1_ASAP7_75t_R scan_out_buffer_1 (.A(inverted_net),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R u_flop_a (.CLK(core_clk),
    .D(data_in),
    .QN(flop_a_q),
    .SE(scan_en_buffered),
    .SI(scan_in_buffered_2));
 SDFHx1_ASAP7_75t_R u_flop_b (.CLK(core_clk),
    .D(partition_data_out),
    .QN(flop_b_q),
    .SE(scan_en_buffered),
    .SI(flop_a_q));
 AND2x2_ASAP7_75t_R u_out_gate (.A(flop_b_q),
    .B(data_in),
    .Y(out_gated));
 BUFx2_ASAP7_75t_R data_out_buffer (.A(out_gated),
    .Y(data_out));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(out_gated),
    .Y(scan_out[2]));
endmodule

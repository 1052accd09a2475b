// ----------------------------------------------------------------------------
// csu_request_queue_diff_tb.sv : request queue against an earlier version
// ----------------------------------------------------------------------------
module csu_request_queue_diff_tb;
  import csu_pkg::*;
  localparam int W = 1 + ENGINE_WIDTH + 2 + PRIORITY_WIDTH + TAG_WIDTH + BEAT_WIDTH;
  logic core_clk = 0, reset_n = 0;
  always #5 core_clk = !core_clk;
  logic beat_valid; logic [W-1:0] beat; logic ready;
  logic v_b, v_a, pop_b, pop_a; logic [W-1:0] o_b, o_a;
  int outstanding, mismatches, pops, seed, phase;
  int valid_pct, ready_pct;
  queue_before u_b (.core_clk, .reset_n, .scan_en(1'b0), .beat_valid, .beat_write(beat[W-1]),
    .beat_engine(beat[W-2 -: ENGINE_WIDTH]), .beat_index(beat[W-2-ENGINE_WIDTH -: 2]),
    .beat_priority(beat[W-4-ENGINE_WIDTH -: PRIORITY_WIDTH]), .beat_tag(beat[BEAT_WIDTH +: TAG_WIDTH]),
    .beat_data(beat[BEAT_WIDTH-1:0]), .beat_pop(pop_b), .cluster_request_valid(v_b), .cluster_request_ready(ready),
    .cluster_request_write(o_b[W-1]), .cluster_request_engine(o_b[W-2 -: ENGINE_WIDTH]),
    .cluster_request_beat(o_b[W-2-ENGINE_WIDTH -: 2]), .cluster_request_priority(o_b[W-4-ENGINE_WIDTH -: PRIORITY_WIDTH]),
    .cluster_request_tag(o_b[BEAT_WIDTH +: TAG_WIDTH]), .cluster_request_data(o_b[BEAT_WIDTH-1:0]));
  queue_after u_a (.core_clk, .reset_n, .scan_en(1'b0), .beat_valid, .beat_write(beat[W-1]),
    .beat_engine(beat[W-2 -: ENGINE_WIDTH]), .beat_index(beat[W-2-ENGINE_WIDTH -: 2]),
    .beat_priority(beat[W-4-ENGINE_WIDTH -: PRIORITY_WIDTH]), .beat_tag(beat[BEAT_WIDTH +: TAG_WIDTH]),
    .beat_data(beat[BEAT_WIDTH-1:0]), .beat_pop(pop_a), .cluster_request_valid(v_a), .cluster_request_ready(ready),
    .cluster_request_write(o_a[W-1]), .cluster_request_engine(o_a[W-2 -: ENGINE_WIDTH]),
    .cluster_request_beat(o_a[W-2-ENGINE_WIDTH -: 2]), .cluster_request_priority(o_a[W-4-ENGINE_WIDTH -: PRIORITY_WIDTH]),
    .cluster_request_tag(o_a[BEAT_WIDTH +: TAG_WIDTH]), .cluster_request_data(o_a[BEAT_WIDTH-1:0]));
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    beat_valid = 0; ready = 0; beat = '0; outstanding = 0; mismatches = 0; pops = 0;
    repeat (3) @(posedge core_clk);
    #1 reset_n = 1;
    for (int cycle = 0; cycle < 400000; cycle++) begin
      if (cycle % 2000 == 0) begin valid_pct = $urandom % 101; ready_pct = $urandom % 101; end
      @(negedge core_clk);
      // compare the outputs of the last edge
      if (v_b !== v_a || pop_b !== pop_a || (v_b && o_b !== o_a)) begin
        mismatches++;
        if (mismatches < 5) $display("MISMATCH cycle %0d valid %b/%b pop %b/%b", cycle, v_b, v_a, pop_b, pop_a);
      end
      ready = ($urandom % 100) < ready_pct;
      // Beats only within the arbiter's credit of eight
      beat_valid = (outstanding < 8) && (($urandom % 100) < valid_pct);
      for (int w = 0; w < W; w += 32) beat[w +: 32] = $urandom;
      @(posedge core_clk);
      outstanding = outstanding + beat_valid - (v_b && ready);
      if (v_b && ready) pops++;
    end
    $display("%s: %0d mismatches, %0d beats popped", mismatches ? "FAIL" : "PASS", mismatches, pops);
    $finish;
  end
endmodule

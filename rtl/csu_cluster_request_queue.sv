// ----------------------------------------------------------------------------
// csu_cluster_request_queue.sv : cluster memory request queue at the west edge
// ----------------------------------------------------------------------------
module csu_cluster_request_queue
  import csu_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // Beats from the column stages
  input  logic                       beat_valid,
  input  logic                       beat_write,
  input  logic [ENGINE_WIDTH-1:0]    beat_engine,
  input  logic [1:0]                 beat_index,
  input  logic [TAG_WIDTH-1:0]       beat_tag,
  input  logic [PRIORITY_WIDTH-1:0]  beat_priority,
  input  logic [BEAT_WIDTH-1:0]      beat_data,
  output logic                       beat_pop,

  // Cluster memory request port
  output logic                       cluster_request_valid,
  input  logic                       cluster_request_ready,
  output logic                       cluster_request_write,
  output logic [ENGINE_WIDTH-1:0]    cluster_request_engine,
  output logic [TAG_WIDTH-1:0]       cluster_request_tag,
  output logic [1:0]                 cluster_request_beat,
  output logic [PRIORITY_WIDTH-1:0]  cluster_request_priority,
  output logic [BEAT_WIDTH-1:0]      cluster_request_data
);

  // The port register is the eighth entry, so the credit of eight beats in
  // the arbiter covers seven stored entries plus the port.
  localparam int STORED_ENTRIES = 7;
  localparam int POINTER_WIDTH  = $clog2(STORED_ENTRIES);
  localparam int COUNT_WIDTH    = $clog2(STORED_ENTRIES + 1);
  localparam int PAYLOAD_WIDTH  = 1 + ENGINE_WIDTH + 2 + PRIORITY_WIDTH + TAG_WIDTH + BEAT_WIDTH;

  logic [PAYLOAD_WIDTH-1:0]  incoming;
  logic [PAYLOAD_WIDTH-1:0]  entry [STORED_ENTRIES];
  logic [STORED_ENTRIES-1:0] entry_clock;
  logic [STORED_ENTRIES-1:0] entry_load;
  logic [PAYLOAD_WIDTH-1:0]  head;
  logic [PAYLOAD_WIDTH-1:0]  port_next;
  logic [POINTER_WIDTH-1:0]  write_pointer;
  logic [POINTER_WIDTH-1:0]  read_pointer;
  logic [COUNT_WIDTH-1:0]    stored_count;
  logic                      pop;
  logic                      port_free;
  logic                      take_stored;
  logic                      bypass;
  logic                      store;
  logic                      port_load;
  logic                      port_clock;

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(STORED_ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign incoming = {beat_write, beat_engine, beat_index, beat_priority, beat_tag, beat_data};

  // ==========================================================================
  // Flow control
  // ==========================================================================
  assign pop         = cluster_request_valid & cluster_request_ready;
  assign port_free   = !cluster_request_valid | pop;
  assign take_stored = port_free & (stored_count != '0);
  assign bypass      = port_free & (stored_count == '0) & beat_valid;
  assign store       = beat_valid & !bypass;
  assign port_load   = take_stored | bypass;

  // The credit of a popped beat goes back to the arbiter one cycle late,
  // from this register, so that cluster_request_ready ends at the west edge
  // and never crosses the spine in the cycle it arrives (R12).
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_pointer         <= '0;
      read_pointer          <= '0;
      stored_count          <= '0;
      cluster_request_valid <= 1'b0;
      beat_pop              <= 1'b0;
    end else begin
      beat_pop              <= pop;
      if (store) begin
        write_pointer <= advance(write_pointer);
      end
      if (take_stored) begin
        read_pointer <= advance(read_pointer);
      end
      stored_count          <= stored_count + COUNT_WIDTH'(store) - COUNT_WIDTH'(take_stored);
      cluster_request_valid <= port_load | (cluster_request_valid & !pop);
    end
  end

  // ==========================================================================
  // Stored entries
  // ==========================================================================
  // An entry takes every arriving beat at the write pointer, bypassed or
  // not: with no stored entry the slot is free, and the pointer moves only
  // on a store. The entries' clock-gate enables therefore do not depend on
  // cluster_request_ready, whose path through the bypass decision to the
  // gates missed setup by 9.1 ps at SS on the routed top (R12).
  for (genvar index = 0; index < STORED_ENTRIES; index++) begin : gen_entry
    assign entry_load[index] = beat_valid && (write_pointer == POINTER_WIDTH'(index));

    csu_clock_gate u_entry_gate (
      .clock       (core_clk),
      .enable      (entry_load[index]),
      .test_enable (scan_en),
      .gated_clock (entry_clock[index])
    );

    logic [PAYLOAD_WIDTH-1:0] payload;

    always_ff @(posedge entry_clock[index]) begin
      payload <= incoming;
    end

    assign entry[index] = payload;
  end

  // The port loads the head whenever an entry is stored and the arriving
  // beat otherwise, so the select needs no cluster_request_ready.
  assign head      = entry[read_pointer];
  assign port_next = (stored_count != '0) ? head : incoming;

  // ==========================================================================
  // Port register
  // ==========================================================================
  csu_clock_gate u_port_gate (
    .clock       (core_clk),
    .enable      (port_load | !reset_n),
    .test_enable (scan_en),
    .gated_clock (port_clock)
  );

  // The qualifiers reset so that no control output is unknown after reset.
  always_ff @(posedge port_clock) begin
    if (!reset_n) begin
      cluster_request_write    <= 1'b0;
      cluster_request_engine   <= '0;
      cluster_request_beat     <= '0;
      cluster_request_priority <= '0;
    end else begin
      cluster_request_write    <= port_next[PAYLOAD_WIDTH-1];
      cluster_request_engine   <= port_next[PAYLOAD_WIDTH-2 -: ENGINE_WIDTH];
      cluster_request_beat     <= port_next[PAYLOAD_WIDTH-2-ENGINE_WIDTH -: 2];
      cluster_request_priority <= port_next[PAYLOAD_WIDTH-4-ENGINE_WIDTH -: PRIORITY_WIDTH];
    end
  end

  always_ff @(posedge port_clock) begin
    cluster_request_tag  <= port_next[BEAT_WIDTH +: TAG_WIDTH];
    cluster_request_data <= port_next[BEAT_WIDTH-1:0];
  end

endmodule

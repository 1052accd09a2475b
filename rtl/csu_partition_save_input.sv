// ----------------------------------------------------------------------------
// csu_partition_save_input.sv : engine save port register slice
// ----------------------------------------------------------------------------
module csu_partition_save_input
  import csu_pkg::*;
(
  input  logic                            clock,
  input  logic                            reset,
  input  logic                            scan_enable,
  input  logic                            engine_save_valid,
  output logic                            engine_save_ready,
  input  logic [BEAT_WIDTH-1:0]           engine_save_data,
  input  logic [TAG_WIDTH-1:0]            engine_save_tag,
  input  logic [PRIORITY_WIDTH-1:0]       engine_save_priority,
  input  logic [BEATS-1:0]                slot_valid_next,
  input  logic                            entry_free_any,
  input  logic [RECORD_INDEX_WIDTH:0]     record_count,
  input  logic [RECORD_INDEX_WIDTH:0]     record_limit,
  input  logic                            record_credit,
  output logic                            move_valid,
  output logic [1:0]                      move_beat,
  output logic [BEAT_WIDTH-1:0]           move_data,
  output logic [TAG_WIDTH-1:0]            move_tag,
  output logic [PRIORITY_WIDTH-1:0]       move_priority,
  output logic                            save_accepted
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic       input_valid;
  logic [1:0] port_beat;
  logic       accept;
  logic       data_clock;
  logic       key_clock;

  assign accept = engine_save_valid & engine_save_ready;

  csu_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    move_data <= engine_save_data;
    move_beat <= port_beat;
  end

  // Tag and priority come with beat 0 only
  csu_clock_gate u_key_gate (
    .clock       (clock),
    .enable      (accept & (port_beat == 2'd0)),
    .test_enable (scan_enable),
    .gated_clock (key_clock)
  );

  always_ff @(posedge key_clock) begin
    move_tag      <= engine_save_tag;
    move_priority <= engine_save_priority;
  end

  // --------------------------------------------------------------------------
  // Move into the spill buffer
  // --------------------------------------------------------------------------
  // A beat is taken only when its slot is free in the next cycle, so it
  // always moves on in the cycle after the transfer.
  assign move_valid = input_valid;

  // --------------------------------------------------------------------------
  // Ready for the next cycle
  // --------------------------------------------------------------------------
  // Ready is a register, so it is worked out from next-cycle state. The next
  // beat is taken only if its spill slot is already free, which holds beat b
  // of a save back until beat b of the last one has left. Beat 0 also needs
  // a free entry, a record below the limit or the record credit of a fetched
  // context, and no other allocation can take it before the beat moves.
  logic [1:0] port_beat_next;
  logic       slot_room;
  logic       space;
  logic       ready_next;

  assign port_beat_next = port_beat + {1'b0, accept};
  assign slot_room      = ~slot_valid_next[port_beat_next];
  assign space          = (port_beat_next != 2'd0) | entry_free_any | (record_count < record_limit)
                        | record_credit;
  assign ready_next     = slot_room & space;

  always_ff @(posedge clock) begin
    if (reset) begin
      input_valid       <= 1'b0;
      port_beat         <= 2'd0;
      engine_save_ready <= 1'b0;
      save_accepted     <= 1'b0;
    end else begin
      input_valid       <= accept;
      port_beat         <= port_beat_next;
      engine_save_ready <= ready_next;
      save_accepted     <= accept & (port_beat == 2'd0);
    end
  end

endmodule

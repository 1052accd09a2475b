// ----------------------------------------------------------------------------
// csu_partition.sv : context save and refill partition of one engine
// ----------------------------------------------------------------------------
module csu_partition
  import csu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         engine_save_valid,
  output logic         engine_save_ready,
  input  logic [255:0] engine_save_data,
  input  logic [23:0]  engine_save_tag,
  input  logic [2:0]   engine_save_priority,
  output logic         engine_restore_valid,
  input  logic         engine_restore_ready,
  output logic [255:0] engine_restore_data,
  output logic [23:0]  engine_restore_tag,
  output logic         engine_restore_last,
  input  logic [3:0]   hint_valid,
  input  logic [95:0]  hint_tag,
  output logic         spill_request,
  output logic         spill_request_write,
  input  logic         spill_grant,
  output logic         spill_valid,
  output logic         spill_write,
  output logic [1:0]   spill_beat,
  output logic         spill_last,
  output logic [23:0]  spill_tag,
  output logic [2:0]   spill_priority,
  output logic [255:0] spill_data,
  input  logic         fill_valid,
  input  logic [1:0]   fill_beat,
  input  logic [23:0]  fill_tag,
  input  logic         fill_error,
  input  logic [255:0] fill_data,
  input  logic [4:0]   config_overflow_limit,
  output logic [PARKED_WIDTH-1:0] status_parked_count,
  output logic [4:0]   status_record_count,
  output logic         status_save_accepted,
  output logic         status_restore_done,
  output logic         status_writearound_sent,
  output logic         status_fetch_sent,
  output logic         status_unknown_hint,
  output logic         status_fetch_error,
  output logic         status_dropped_fill,
  input  logic         scan_en,
  // Scan chains are stitched by the flow, so scan_in has no load in RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // One more stage after the top's reset pipeline. It has no reset of its
  // own, being the reset.
  logic reset_n_delayed;
  logic reset;

  always_ff @(posedge core_clk) begin
    reset_n_delayed <= core_rst_n;
  end

  assign reset    = ~reset_n_delayed;

  // The engine ports' ready and valid registers clear one edge earlier,
  // from the pin itself, so that no transfer completes on the edge at which
  // the logic behind the port is reset.
  logic port_reset;

  assign port_reset = reset | ~core_rst_n;
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  logic [RECORD_INDEX_WIDTH:0] record_limit;

  assign record_limit = (config_overflow_limit > 5'(RECORDS)) ? 5'(RECORDS) : config_overflow_limit;

  // --------------------------------------------------------------------------
  // Signals between units
  // --------------------------------------------------------------------------
  logic                                               move_valid;
  logic [1:0]                                         move_beat;
  logic [BEAT_WIDTH-1:0]                              move_data;
  logic [TAG_WIDTH-1:0]                               move_tag;
  logic [PRIORITY_WIDTH-1:0]                          move_priority;

  logic [BEATS-1:0][BEAT_WIDTH-1:0]                   spill_slot_data;
  logic [BEATS-1:0]                                   spill_slot_valid;
  logic [BEATS-1:0]                                   spill_slot_valid_next;
  logic [1:0]                                         half_record;
  logic [1:0][SLOT_WIDTH-1:0]                         half_index;
  logic                                               current_record;
  logic [SLOT_WIDTH-1:0]                              current_index;

  logic                                               entry_free_any;
  logic [SLOT_WIDTH-1:0]                              entry_free_slot;
  logic [CONTEXTS_PER_ENGINE-1:0][TAG_WIDTH-1:0]      entry_tag;
  logic [CONTEXTS_PER_ENGINE-1:0][PRIORITY_WIDTH-1:0] entry_priority;
  logic [CONTEXTS_PER_ENGINE-1:0][AGE_WIDTH-1:0]      entry_age;
  logic [CONTEXTS_PER_ENGINE-1:0]                     entry_used;
  logic [CONTEXTS_PER_ENGINE-1:0]                     entry_wakeable;
  logic [CONTEXTS_PER_ENGINE-1:0]                     entry_eligible;
  logic [CONTEXTS_PER_ENGINE-1:0]                     wake;
  logic [TAG_WIDTH-1:0]                               access_tag;
  logic [SLOT_WIDTH:0]                                parked_count;

  logic [RECORD_INDEX_WIDTH-1:0]                      free_record;
  logic [RECORDS-1:0]                                 fetch_request;
  logic [RECORDS-1:0][TAG_WIDTH-1:0]                  record_tag;
  logic [RECORDS-1:0]                                 record_used;
  logic [RECORDS-1:0]                                 record_fetchable;
  logic [RECORD_INDEX_WIDTH:0]                        record_count;
  logic [RECORD_INDEX_WIDTH-1:0]                      channel_record;
  logic [TAG_WIDTH-1:0]                               channel_tag;
  logic [PRIORITY_WIDTH-1:0]                          channel_priority;

  logic                                               winner_valid;
  logic [SLOT_WIDTH-1:0]                              winner_slot;

  logic                                               access_valid;
  logic                                               access_write;
  logic [SLOT_WIDTH-1:0]                              access_slot;
  logic [1:0]                                         access_row;
  logic [BEATS-1:0]                                   access_select;
  logic                                               arrive_valid;
  logic [BEATS-1:0]                                   arrive_select;
  logic                                               refill_busy;

  logic [BANKS-1:0][BANK_WIDTH-1:0]                   write_row;
  logic [BANKS-1:0][BANK_WIDTH-1:0]                   read_row;
  logic [BANKS-1:0][BANK_WIDTH-1:0]                   read_beat;

  logic [BEATS-1:0]                                   staging_valid;
  logic                                               fetch_outstanding;
  logic                                               record_release;
  logic [RECORD_INDEX_WIDTH-1:0]                      record_release_index;
  logic                                               drain_valid;
  logic                                               drain_ready;
  logic [BEAT_WIDTH-1:0]                              drain_data;
  logic [TAG_WIDTH-1:0]                               drain_tag;
  logic                                               drain_last;

  logic [BEATS-1:0]                                   send_select;
  logic                                               fetch_hold;
  logic                                               fetch_start;

  // --------------------------------------------------------------------------
  // Allocation at beat 0
  // --------------------------------------------------------------------------
  logic                  allocate;
  logic                  allocate_entry;
  logic                  allocate_record;
  logic [SLOT_WIDTH-1:0] allocate_index;
  logic                  park;

  assign allocate        = move_valid & (move_beat == 2'd0);
  assign allocate_entry  = allocate & entry_free_any;
  assign allocate_record = allocate & ~entry_free_any;
  assign allocate_index  = entry_free_any ? entry_free_slot : SLOT_WIDTH'(free_record);
  assign park            = move_valid & (move_beat == 2'd3) & ~current_record;

  // --------------------------------------------------------------------------
  // Record credit of a fetched context
  // --------------------------------------------------------------------------
  // A fetched context frees its record but no entry, and the engine may hold
  // it until a save has been taken for it. With OVERFLOW_LIMIT written below
  // the records in use, that save would have no place. The credit lets it
  // take a record from the fetch's beat 3 until the next allocation or until
  // the fetched context's first beat is taken, so a record above the limit
  // is taken only while a fetched context waits at the restore port, and one
  // is always free then.
  logic fetch_credit;
  logic restore_first;
  logic restore_taken;

  assign restore_taken = engine_restore_valid & engine_restore_ready;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      restore_first <= 1'b1;
    end else if (restore_taken) begin
      restore_first <= engine_restore_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      fetch_credit <= 1'b0;
    end else begin
      fetch_credit <= (record_release & ~fill_error)
                    | (fetch_credit & ~allocate & ~(restore_taken & restore_first));
    end
  end

  // --------------------------------------------------------------------------
  // Save path
  // --------------------------------------------------------------------------
  csu_partition_save_input u_save_input (
    .clock                (core_clk),
    .reset                (port_reset),
    .scan_enable          (scan_en),
    .engine_save_valid    (engine_save_valid),
    .engine_save_ready    (engine_save_ready),
    .engine_save_data     (engine_save_data),
    .engine_save_tag      (engine_save_tag),
    .engine_save_priority (engine_save_priority),
    .slot_valid_next      (spill_slot_valid_next),
    .entry_free_any       (entry_free_any),
    .record_count         (record_count),
    .record_limit         (record_limit),
    .record_credit        (fetch_credit),
    .move_valid           (move_valid),
    .move_beat            (move_beat),
    .move_data            (move_data),
    .move_tag             (move_tag),
    .move_priority        (move_priority),
    .save_accepted        (status_save_accepted)
  );

  csu_partition_spill_buffer u_spill_buffer (
    .clock           (core_clk),
    .reset           (reset),
    .scan_enable     (scan_en),
    .move_valid      (move_valid),
    .move_beat       (move_beat),
    .move_data       (move_data),
    .allocate_record (allocate_record),
    .allocate_index  (allocate_index),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_select       (access_select),
    .send_select     (send_select),
    .slot_data       (spill_slot_data),
    .slot_valid      (spill_slot_valid),
    .slot_valid_next (spill_slot_valid_next),
    .half_record     (half_record),
    .half_index      (half_index),
    .current_record  (current_record),
    .current_index   (current_index)
  );

  // --------------------------------------------------------------------------
  // Thread state and write-around records
  // --------------------------------------------------------------------------
  csu_partition_state_table u_state_table (
    .clock             (core_clk),
    .reset             (reset),
    .scan_enable       (scan_en),
    .allocate          (allocate_entry),
    .allocate_tag      (move_tag),
    .allocate_priority (move_priority),
    .free_any          (entry_free_any),
    .free_slot         (entry_free_slot),
    .park              (park),
    .park_slot         (current_index),
    .wake              (wake),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_slot           (access_slot),
    .access_row            (access_row),
    .access_tag            (access_tag),
    .entry_tag         (entry_tag),
    .entry_priority    (entry_priority),
    .entry_age         (entry_age),
    .entry_used        (entry_used),
    .entry_wakeable    (entry_wakeable),
    .entry_eligible    (entry_eligible),
    .parked_count      (parked_count)
  );

  csu_partition_records u_records (
    .clock             (core_clk),
    .reset             (reset),
    .scan_enable       (scan_en),
    .allocate          (allocate_record),
    .allocate_tag      (move_tag),
    .allocate_priority (move_priority),
    .free_record       (free_record),
    .fetch_set         (fetch_request),
    .release_valid     (record_release),
    .release_record    (record_release_index),
    .read_record       (channel_record),
    .read_tag          (channel_tag),
    .read_priority     (channel_priority),
    .record_tag        (record_tag),
    .record_used       (record_used),
    .record_fetchable  (record_fetchable),
    .record_count      (record_count)
  );

  // --------------------------------------------------------------------------
  // Hint match and selection
  // --------------------------------------------------------------------------
  csu_partition_hint_match u_hint_match (
    .clock            (core_clk),
    .reset            (reset),
    .scan_enable      (scan_en),
    .hint_valid       (hint_valid),
    .hint_tag         (hint_tag),
    .entry_tag        (entry_tag),
    .entry_used       (entry_used),
    .entry_wakeable   (entry_wakeable),
    .record_tag       (record_tag),
    .record_used      (record_used),
    .record_fetchable (record_fetchable),
    .wake             (wake),
    .fetch_request    (fetch_request),
    .unknown_hint     (status_unknown_hint)
  );

  csu_partition_selection u_selection (
    .clock          (core_clk),
    .reset          (reset),
    .eligible       (entry_eligible),
    .entry_priority (entry_priority),
    .entry_age      (entry_age),
    .winner_valid   (winner_valid),
    .winner_slot    (winner_slot)
  );

  // --------------------------------------------------------------------------
  // Backing store
  // --------------------------------------------------------------------------
  csu_partition_bank_scheduler u_bank_scheduler (
    .clock          (core_clk),
    .reset          (reset),
    .winner_valid   (winner_valid),
    .winner_slot    (winner_slot),
    .refill_allowed (~fetch_hold & ~fetch_outstanding),
    .staging_valid  (staging_valid),
    .spill_valid    (spill_slot_valid),
    .half_record    (half_record),
    .half_index     (half_index),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_slot        (access_slot),
    .access_row         (access_row),
    .access_select      (access_select),
    .arrive_valid   (arrive_valid),
    .arrive_select  (arrive_select),
    .refill_busy    (refill_busy)
  );

  csu_partition_rotation u_rotation (
    .write_select (access_select),
    .write_beat   (spill_slot_data),
    .write_row    (write_row),
    .read_select  (arrive_select),
    .read_row     (read_row),
    .read_beat    (read_beat)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    csu_sram_bank u_bank (
      .clock      (core_clk),
      .enable     (access_valid),
      .write      (access_write),
      .address    (ROW_ADDRESS_WIDTH'({access_slot, access_row})),
      .write_data (write_row[bank]),
      .read_data  (read_row[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Restore path
  // --------------------------------------------------------------------------
  csu_partition_staging_buffer u_staging_buffer (
    .clock                (core_clk),
    .reset                (reset),
    .scan_enable          (scan_en),
    .arrive_valid         (arrive_valid),
    .arrive_select        (arrive_select),
    .arrive_data          (read_beat),
    .refill_begin         (access_valid & ~access_write & (access_row == 2'd0)),
    .refill_tag_next      (access_tag),
    .fetch_start          (fetch_start),
    .fetch_start_tag      (spill_tag),
    .fetch_start_record   (channel_record),
    .fill_valid           (fill_valid),
    .fill_beat            (fill_beat),
    .fill_tag             (fill_tag),
    .fill_error           (fill_error),
    .fill_data            (fill_data),
    .drain_ready          (drain_ready),
    .drain_valid          (drain_valid),
    .drain_data           (drain_data),
    .drain_tag            (drain_tag),
    .drain_last           (drain_last),
    .slot_valid           (staging_valid),
    .fetch_outstanding    (fetch_outstanding),
    .record_release       (record_release),
    .record_release_index (record_release_index),
    .fetch_error          (status_fetch_error),
    .dropped_fill         (status_dropped_fill)
  );

  csu_partition_restore_output u_restore_output (
    .clock                (core_clk),
    .reset                (port_reset),
    .scan_enable          (scan_en),
    .beat_valid           (drain_valid),
    .beat_ready           (drain_ready),
    .beat_data            (drain_data),
    .beat_tag             (drain_tag),
    .beat_last            (drain_last),
    .engine_restore_valid (engine_restore_valid),
    .engine_restore_ready (engine_restore_ready),
    .engine_restore_data  (engine_restore_data),
    .engine_restore_tag   (engine_restore_tag),
    .engine_restore_last  (engine_restore_last),
    .restore_done         (status_restore_done)
  );

  // --------------------------------------------------------------------------
  // Spill channel
  // --------------------------------------------------------------------------
  logic restore_stalled;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      restore_stalled <= 1'b0;
    end else begin
      restore_stalled <= engine_restore_valid & ~engine_restore_ready;
    end
  end

  csu_partition_spill_channel u_spill_channel (
    .clock               (core_clk),
    .reset               (reset),
    .place_write         (allocate_record),
    .place_record        (free_record),
    .fetch_request       (fetch_request),
    .write_ready         ((&spill_slot_valid) & half_record[1]),
    .staging_idle        (~|staging_valid & ~refill_busy & ~fetch_outstanding),
    .restore_stalled     (restore_stalled),
    .channel_record      (channel_record),
    .record_tag          (channel_tag),
    .record_priority     (channel_priority),
    .slot_data           (spill_slot_data),
    .spill_request       (spill_request),
    .spill_request_write (spill_request_write),
    .spill_grant         (spill_grant),
    .spill_valid         (spill_valid),
    .spill_write         (spill_write),
    .spill_beat          (spill_beat),
    .spill_last          (spill_last),
    .spill_tag           (spill_tag),
    .spill_priority      (spill_priority),
    .spill_data          (spill_data),
    .send_select         (send_select),
    .fetch_hold          (fetch_hold),
    .fetch_start         (fetch_start),
    .writearound_sent    (status_writearound_sent),
    .fetch_sent          (status_fetch_sent)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  assign status_parked_count = parked_count;
  assign status_record_count = record_count;

endmodule

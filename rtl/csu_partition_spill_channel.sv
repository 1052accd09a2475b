// ----------------------------------------------------------------------------
// csu_partition_spill_channel.sv : write-arounds and fetches to the spill arbiter
// ----------------------------------------------------------------------------
module csu_partition_spill_channel
  import csu_pkg::*;
(
  input  logic                                clock,
  input  logic                                reset,
  input  logic                                place_write,
  input  logic [RECORD_INDEX_WIDTH-1:0]       place_record,
  input  logic [RECORDS-1:0]                  fetch_request,
  input  logic                                write_ready,
  input  logic                                staging_idle,
  input  logic                                restore_stalled,
  output logic [RECORD_INDEX_WIDTH-1:0]       channel_record,
  input  logic [TAG_WIDTH-1:0]                record_tag,
  input  logic [PRIORITY_WIDTH-1:0]           record_priority,
  input  logic [BEATS-1:0][BEAT_WIDTH-1:0]    slot_data,
  output logic                                spill_request,
  output logic                                spill_request_write,
  input  logic                                spill_grant,
  output logic                                spill_valid,
  output logic                                spill_write,
  output logic [1:0]                          spill_beat,
  output logic                                spill_last,
  output logic [TAG_WIDTH-1:0]                spill_tag,
  output logic [PRIORITY_WIDTH-1:0]           spill_priority,
  output logic [BEAT_WIDTH-1:0]               spill_data,
  output logic [BEATS-1:0]                    send_select,
  output logic                                fetch_hold,
  output logic                                fetch_start,
  output logic                                writearound_sent,
  output logic                                fetch_sent
);

  // --------------------------------------------------------------------------
  // Pending write-around
  // --------------------------------------------------------------------------
  // At most one write-around waits at a time, because the next save's beat 0
  // enters the spill buffer only after this one's beat 0 has been sent.
  logic                          write_pending;
  logic [RECORD_INDEX_WIDTH-1:0] write_record;

  // --------------------------------------------------------------------------
  // Queued fetches and their order
  // --------------------------------------------------------------------------
  // Bit pair(i, j) of older, for i < j, is set when the fetch of record i
  // was queued before that of record j. Fetches queued in one cycle go in
  // record order, and ahead_of_write marks fetches queued before the
  // pending write-around.
  localparam int PAIRS = RECORDS * (RECORDS - 1) / 2;

  function automatic int pair(input int i, input int j);
    return i * (RECORDS - 1) - i * (i - 1) / 2 + j - i - 1;
  endfunction

  logic [RECORDS-1:0]              queued;
  logic [PAIRS-1:0]                older;
  logic [RECORDS-1:0]              ahead_of_write;
  logic [RECORDS-1:0]              oldest;
  logic [RECORD_INDEX_WIDTH-1:0]   oldest_record;

  always_comb begin
    oldest_record = '0;
    for (int i = 0; i < RECORDS; i++) begin
      oldest[i] = queued[i];
      for (int j = 0; j < RECORDS; j++) begin
        if (j < i) begin
          oldest[i] = oldest[i] & ~(queued[j] & older[pair(j, i)]);
        end else if (j > i) begin
          oldest[i] = oldest[i] & ~(queued[j] & ~older[pair(i, j)]);
        end
      end
      oldest_record = oldest_record | (RECORD_INDEX_WIDTH'(i) & {RECORD_INDEX_WIDTH{oldest[i]}});
    end
  end

  // --------------------------------------------------------------------------
  // Head of the channel
  // --------------------------------------------------------------------------
  // Requests leave in issue order, except that the pending write-around
  // passes an older fetch that waits for the staging buffer while the engine
  // leaves a restore beat untaken. The engine may hold that restore until its
  // next save is taken, and that save needs the spill slots that the
  // write-around holds.
  logic fetch_first;
  logic head_write;
  logic head_fetch;
  logic head_ready;

  assign fetch_first = |(oldest & ahead_of_write);
  assign head_write  = write_pending & (~fetch_first | (~staging_idle & restore_stalled));
  assign head_fetch  = |oldest & ~head_write;
  assign head_ready  = head_write ? write_ready : (head_fetch & staging_idle);

  // --------------------------------------------------------------------------
  // Request, grant and burst
  // --------------------------------------------------------------------------
  localparam logic [1:0] CHANNEL_IDLE    = 2'd0;
  localparam logic [1:0] CHANNEL_REQUEST = 2'd1;
  localparam logic [1:0] CHANNEL_BURST   = 2'd2;

  logic [1:0] channel_state;
  logic       grant;
  logic       write_granted;
  logic       fetch_granted;

  assign grant         = (channel_state == CHANNEL_REQUEST) & spill_grant;
  assign write_granted = grant & spill_request_write;
  assign fetch_granted = grant & ~spill_request_write;

  always_ff @(posedge clock) begin
    if (reset) begin
      channel_state <= CHANNEL_IDLE;
      spill_request <= 1'b0;
      spill_valid   <= 1'b0;
      spill_write   <= 1'b0;
      spill_beat    <= 2'd0;
      spill_last    <= 1'b0;
      send_select   <= '0;
    end else begin
      case (channel_state)
        CHANNEL_IDLE: begin
          if (head_ready) begin
            channel_state <= CHANNEL_REQUEST;
            spill_request <= 1'b1;
          end
        end
        CHANNEL_REQUEST: begin
          if (spill_grant) begin
            channel_state <= CHANNEL_BURST;
            spill_request <= 1'b0;
            spill_valid   <= 1'b1;
            spill_write   <= spill_request_write;
            spill_beat    <= 2'd0;
            spill_last    <= ~spill_request_write;
            send_select   <= {{(BEATS-1){1'b0}}, spill_request_write};
          end
        end
        default: begin
          if (spill_last) begin
            channel_state <= CHANNEL_IDLE;
            spill_valid   <= 1'b0;
            spill_last    <= 1'b0;
            send_select   <= '0;
          end else begin
            spill_beat  <= spill_beat + 2'd1;
            spill_last  <= spill_beat == 2'd2;
            send_select <= {send_select[BEATS-2:0], 1'b0};
          end
        end
      endcase
    end
  end

  // Kind and record are held from the request to the end of the burst
  always_ff @(posedge clock) begin
    if (reset) begin
      spill_request_write <= 1'b0;
    end else if (channel_state == CHANNEL_IDLE && head_ready) begin
      spill_request_write <= head_write;
    end
  end

  always_ff @(posedge clock) begin
    if (channel_state == CHANNEL_IDLE && head_ready) begin
      channel_record <= head_write ? write_record : oldest_record;
    end
  end

  // A fetch sends its key alone
  always_ff @(posedge clock) begin
    if (grant) begin
      spill_tag      <= record_tag;
      spill_priority <= spill_request_write ? record_priority : '0;
    end
  end

  always_comb begin
    spill_data = '0;
    for (int beat = 0; beat < BEATS; beat++) begin
      spill_data = spill_data | (slot_data[beat] & {BEAT_WIDTH{send_select[beat]}});
    end
  end

  // --------------------------------------------------------------------------
  // Channel contents
  // --------------------------------------------------------------------------
  always_ff @(posedge clock) begin
    if (reset) begin
      write_pending <= 1'b0;
      queued        <= '0;
    end else begin
      if (place_write) begin
        write_pending <= 1'b1;
      end else if (write_granted) begin
        write_pending <= 1'b0;
      end
      for (int record = 0; record < RECORDS; record++) begin
        if (fetch_request[record]) begin
          queued[record] <= 1'b1;
        end else if (fetch_granted && channel_record == RECORD_INDEX_WIDTH'(record)) begin
          queued[record] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (place_write) begin
      write_record <= place_record;
    end
  end

  // Fetches queued in the cycle of a placement go ahead of it
  always_ff @(posedge clock) begin
    for (int i = 0; i < RECORDS; i++) begin
      if (place_write) begin
        ahead_of_write[i] <= queued[i] | fetch_request[i];
      end else if (fetch_request[i]) begin
        ahead_of_write[i] <= 1'b0;
      end
      for (int j = 0; j < RECORDS; j++) begin
        if (j > i && fetch_request[j]) begin
          older[pair(i, j)] <= 1'b1;
        end else if (j > i && fetch_request[i]) begin
          older[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging buffer hold, fetch start and status
  // --------------------------------------------------------------------------
  // A fetch next in issue order stops new refills so that the staging buffer
  // empties for it, also while the write-around passes it, and keeps them
  // stopped until its burst has left.
  assign fetch_hold  = (|oldest & (fetch_first | ~write_pending))
                     | ((channel_state != CHANNEL_IDLE) & ~spill_request_write);
  assign fetch_start = spill_valid & ~spill_write;

  always_ff @(posedge clock) begin
    if (reset) begin
      writearound_sent <= 1'b0;
      fetch_sent       <= 1'b0;
    end else begin
      writearound_sent <= spill_valid & spill_write & spill_last;
      fetch_sent       <= spill_valid & ~spill_write;
    end
  end

endmodule

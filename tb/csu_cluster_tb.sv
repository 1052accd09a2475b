// ----------------------------------------------------------------------------
// csu_cluster_tb.sv : self-checking testbench of the cluster
// ----------------------------------------------------------------------------
module csu_cluster_tb;

  // ==========================================================================
  // Sizes, limits and register map
  // ==========================================================================
  localparam int ENGINE_COUNT = csu_pkg::ENGINES;
  localparam int LANE_COUNT   = csu_pkg::HINT_LANES;
  localparam int STORE_DEPTH  = csu_pkg::CONTEXTS_PER_ENGINE;
  localparam int RECORD_DEPTH = csu_pkg::RECORDS;
  localparam int SCAN_CHAINS  = csu_pkg::SCAN_CHAINS;

  localparam int UNCONTENDED_LATENCY = 14;
  localparam int SAME_CYCLE_LATENCY  = 16;
  localparam int SAVE_HOLD_LATENCY   = 13;
  localparam int HINT_LEAD           = 16;

  // Hints at edge 0 for refills B and C: B's rows are read at 6 to 9, C's
  // rows 0 and 1 at 10 and 11, two save halves at 12 to 15, the last save
  // beats are taken by 17 and the 8 restore beats by 25. One swap period
  // more gives the bound.
  localparam int REFILL_SAVE_BOUND   = 32;

  // A sample of core_rst_n reaches the logic through three register stages,
  // and the ready and valid outputs are registers behind that logic.
  localparam int RESET_DELAY = 4;

  localparam int MAXIMUM_FAILURES = 8;
  localparam int QUIET_CYCLES     = 24;

  localparam logic [11:0] REGISTER_ID           = 12'h000;
  localparam logic [11:0] REGISTER_LIMIT        = 12'h004;
  localparam logic [11:0] REGISTER_STATE        = 12'h008;
  localparam logic [11:0] REGISTER_ERROR        = 12'h010;
  localparam logic [11:0] REGISTER_PARKED_LOW   = 12'h014;
  localparam logic [11:0] REGISTER_PARKED_HIGH  = 12'h018;
  localparam logic [11:0] REGISTER_RECORDS_LOW  = 12'h01C;
  localparam logic [11:0] REGISTER_RECORDS_HIGH = 12'h020;
  localparam logic [11:0] REGISTER_SAVES        = 12'h024;
  localparam logic [11:0] REGISTER_RESTORES     = 12'h028;
  localparam logic [11:0] REGISTER_WRITEAROUNDS = 12'h02C;
  localparam logic [11:0] REGISTER_FETCHES      = 12'h030;
  localparam logic [11:0] REGISTER_DROPPED      = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h4353_5501;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef struct {
    logic [23:0]      tag;
    logic [2:0]       level;
    logic [3:0][7:0]  gap;
    int               start_edge;
    bit               generated;
    int               hint_delay;
  } save_job_t;

  typedef struct {
    logic [23:0]   tag;
    logic [2:0]    level;
    logic [1023:0] data;
    int            beats_saved;
    int            first_save_edge;
    int            last_save_edge;
    bit            hinted;
    int            hint_edge;
    int            written_beats;
    bit            lose_in_memory;
    int            allocation;
  } context_t;

  typedef struct {
    logic [23:0] tag;
    logic [2:0]  level;
    int          hint_edge;
    int          first_edge;
    int          last_edge;
    int          latency;
    int          saved_edge;
    bit          fetched;
  } restore_note_t;

  typedef struct {
    int          engine;
    logic [23:0] tag;
    int          lane;
    int          at_edge;
    int          not_before;
    bit          live;
  } hint_request_t;

  typedef struct {
    logic [23:0]  tag;
    logic [1:0]   beat;
    logic [2:0]   level;
    logic         error;
    logic [255:0] data;
    int           ready_edge;
    bit           stray;
  } response_beat_t;

  typedef struct {
    int          engine;
    logic [23:0] tag;
    bit          write;
    int          beat;
    int          taken_edge;
  } request_note_t;

  typedef struct {
    int            beats;
    logic [2:0]    level;
    logic [1023:0] data;
  } memory_record_t;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic                     core_clk;
  logic                     core_rst_n;

  logic [ENGINE_COUNT-1:0]  save_valid;
  logic [ENGINE_COUNT-1:0]  save_ready;
  logic [255:0]             save_data     [ENGINE_COUNT];
  logic [23:0]              save_tag      [ENGINE_COUNT];
  logic [2:0]               save_level    [ENGINE_COUNT];
  logic [ENGINE_COUNT-1:0]  restore_valid;
  logic [ENGINE_COUNT-1:0]  restore_ready;
  logic [255:0]             restore_data  [ENGINE_COUNT];
  logic [23:0]              restore_tag   [ENGINE_COUNT];
  logic [ENGINE_COUNT-1:0]  restore_last;

  logic [LANE_COUNT-1:0]    hint_valid;
  logic [31:0]              hint_data     [LANE_COUNT];

  logic                     cluster_request_valid;
  logic                     cluster_request_ready;
  logic                     cluster_request_write;
  logic [2:0]               cluster_request_engine;
  logic [23:0]              cluster_request_tag;
  logic [1:0]               cluster_request_beat;
  logic [2:0]               cluster_request_priority;
  logic [255:0]             cluster_request_data;
  logic                     cluster_response_valid;
  logic                     cluster_response_ready;
  logic [2:0]               cluster_response_engine;
  logic [23:0]              cluster_response_tag;
  logic [1:0]               cluster_response_beat;
  logic [2:0]               cluster_response_priority;
  logic                     cluster_response_error;
  logic [255:0]             cluster_response_data;

  logic                     apb_pclk;
  logic                     apb_presetn;
  logic [11:0]              apb_paddr;
  logic                     apb_psel;
  logic                     apb_penable;
  logic                     apb_pwrite;
  logic [31:0]              apb_pwdata;
  logic [31:0]              apb_prdata;
  logic                     apb_pready;
  logic                     apb_pslverr;

  logic                     scan_en;
  logic [SCAN_CHAINS-1:0]   scan_in;
  logic [SCAN_CHAINS-1:0]   scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================
  csu_cluster dut (
    .core_clk                  (core_clk),
    .core_rst_n                (core_rst_n),
    .engine0_save_valid        (save_valid[0]),
    .engine0_save_ready        (save_ready[0]),
    .engine0_save_data         (save_data[0]),
    .engine0_save_tag          (save_tag[0]),
    .engine0_save_priority     (save_level[0]),
    .engine0_restore_valid     (restore_valid[0]),
    .engine0_restore_ready     (restore_ready[0]),
    .engine0_restore_data      (restore_data[0]),
    .engine0_restore_tag       (restore_tag[0]),
    .engine0_restore_last      (restore_last[0]),
    .engine1_save_valid        (save_valid[1]),
    .engine1_save_ready        (save_ready[1]),
    .engine1_save_data         (save_data[1]),
    .engine1_save_tag          (save_tag[1]),
    .engine1_save_priority     (save_level[1]),
    .engine1_restore_valid     (restore_valid[1]),
    .engine1_restore_ready     (restore_ready[1]),
    .engine1_restore_data      (restore_data[1]),
    .engine1_restore_tag       (restore_tag[1]),
    .engine1_restore_last      (restore_last[1]),
    .engine2_save_valid        (save_valid[2]),
    .engine2_save_ready        (save_ready[2]),
    .engine2_save_data         (save_data[2]),
    .engine2_save_tag          (save_tag[2]),
    .engine2_save_priority     (save_level[2]),
    .engine2_restore_valid     (restore_valid[2]),
    .engine2_restore_ready     (restore_ready[2]),
    .engine2_restore_data      (restore_data[2]),
    .engine2_restore_tag       (restore_tag[2]),
    .engine2_restore_last      (restore_last[2]),
    .engine3_save_valid        (save_valid[3]),
    .engine3_save_ready        (save_ready[3]),
    .engine3_save_data         (save_data[3]),
    .engine3_save_tag          (save_tag[3]),
    .engine3_save_priority     (save_level[3]),
    .engine3_restore_valid     (restore_valid[3]),
    .engine3_restore_ready     (restore_ready[3]),
    .engine3_restore_data      (restore_data[3]),
    .engine3_restore_tag       (restore_tag[3]),
    .engine3_restore_last      (restore_last[3]),
    .engine4_save_valid        (save_valid[4]),
    .engine4_save_ready        (save_ready[4]),
    .engine4_save_data         (save_data[4]),
    .engine4_save_tag          (save_tag[4]),
    .engine4_save_priority     (save_level[4]),
    .engine4_restore_valid     (restore_valid[4]),
    .engine4_restore_ready     (restore_ready[4]),
    .engine4_restore_data      (restore_data[4]),
    .engine4_restore_tag       (restore_tag[4]),
    .engine4_restore_last      (restore_last[4]),
    .engine5_save_valid        (save_valid[5]),
    .engine5_save_ready        (save_ready[5]),
    .engine5_save_data         (save_data[5]),
    .engine5_save_tag          (save_tag[5]),
    .engine5_save_priority     (save_level[5]),
    .engine5_restore_valid     (restore_valid[5]),
    .engine5_restore_ready     (restore_ready[5]),
    .engine5_restore_data      (restore_data[5]),
    .engine5_restore_tag       (restore_tag[5]),
    .engine5_restore_last      (restore_last[5]),
    .engine6_save_valid        (save_valid[6]),
    .engine6_save_ready        (save_ready[6]),
    .engine6_save_data         (save_data[6]),
    .engine6_save_tag          (save_tag[6]),
    .engine6_save_priority     (save_level[6]),
    .engine6_restore_valid     (restore_valid[6]),
    .engine6_restore_ready     (restore_ready[6]),
    .engine6_restore_data      (restore_data[6]),
    .engine6_restore_tag       (restore_tag[6]),
    .engine6_restore_last      (restore_last[6]),
    .engine7_save_valid        (save_valid[7]),
    .engine7_save_ready        (save_ready[7]),
    .engine7_save_data         (save_data[7]),
    .engine7_save_tag          (save_tag[7]),
    .engine7_save_priority     (save_level[7]),
    .engine7_restore_valid     (restore_valid[7]),
    .engine7_restore_ready     (restore_ready[7]),
    .engine7_restore_data      (restore_data[7]),
    .engine7_restore_tag       (restore_tag[7]),
    .engine7_restore_last      (restore_last[7]),
    .hint0_valid               (hint_valid[0]),
    .hint0_data                (hint_data[0]),
    .hint1_valid               (hint_valid[1]),
    .hint1_data                (hint_data[1]),
    .hint2_valid               (hint_valid[2]),
    .hint2_data                (hint_data[2]),
    .hint3_valid               (hint_valid[3]),
    .hint3_data                (hint_data[3]),
    .cluster_request_valid     (cluster_request_valid),
    .cluster_request_ready     (cluster_request_ready),
    .cluster_request_write     (cluster_request_write),
    .cluster_request_engine    (cluster_request_engine),
    .cluster_request_tag       (cluster_request_tag),
    .cluster_request_beat      (cluster_request_beat),
    .cluster_request_priority  (cluster_request_priority),
    .cluster_request_data      (cluster_request_data),
    .cluster_response_valid    (cluster_response_valid),
    .cluster_response_ready    (cluster_response_ready),
    .cluster_response_engine   (cluster_response_engine),
    .cluster_response_tag      (cluster_response_tag),
    .cluster_response_beat     (cluster_response_beat),
    .cluster_response_priority (cluster_response_priority),
    .cluster_response_error    (cluster_response_error),
    .cluster_response_data     (cluster_response_data),
    .apb_pclk                  (apb_pclk),
    .apb_presetn               (apb_presetn),
    .apb_paddr                 (apb_paddr),
    .apb_psel                  (apb_psel),
    .apb_penable               (apb_penable),
    .apb_pwrite                (apb_pwrite),
    .apb_pwdata                (apb_pwdata),
    .apb_prdata                (apb_prdata),
    .apb_pready                (apb_pready),
    .apb_pslverr               (apb_pslverr),
    .scan_en                   (scan_en),
    .scan_in                   (scan_in),
    .scan_out                  (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real core_period_ns;

  initial begin : core_clock_source
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 1.111;
    end
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    low_ns  = core_period_ns - high_ns;
    core_clk = 1'b0;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // The APB clock starts at an odd offset so that its edges walk slowly
  // across the core clock's.
  initial begin : apb_clock_source
    apb_pclk = 1'b0;
    #(3.7);
    forever begin
      apb_pclk = 1'b1;
      #(5.0);
      apb_pclk = 1'b0;
      #(5.0);
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  // Drives for the next core cycle, applied at the falling edge
  logic                     core_rst_n_next;
  logic                     core_rst_n_drive;
  logic [ENGINE_COUNT-1:0]  save_valid_next;
  logic [255:0]             save_data_next     [ENGINE_COUNT];
  logic [23:0]              save_tag_next      [ENGINE_COUNT];
  logic [2:0]               save_level_next    [ENGINE_COUNT];
  logic [ENGINE_COUNT-1:0]  restore_ready_next;
  logic [LANE_COUNT-1:0]    hint_valid_next;
  logic [31:0]              hint_data_next     [LANE_COUNT];
  logic                     request_ready_next;
  logic                     response_valid_next;
  logic [2:0]               response_engine_next;
  logic [23:0]              response_tag_next;
  logic [1:0]               response_beat_next;
  logic [2:0]               response_level_next;
  logic                     response_error_next;
  logic [255:0]             response_data_next;

  // Time and reset
  int          cycle;
  int          edges_seen;
  int          reset_low_edge;
  int          reset_high_edge;
  logic [7:0]  reset_history;
  bit          models_in_reset;
  bit          reset_noise;
  bit          idle_noise;
  int          failures;
  string       test_name;
  string       review_fault;

  // Saved contexts by {engine, tag}
  context_t    board [bit [31:0]];

  // Engine save side
  save_job_t   save_jobs    [ENGINE_COUNT][$];
  save_job_t   save_current [ENGINE_COUNT];
  logic [1023:0] save_pattern [ENGINE_COUNT];
  bit          save_active  [ENGINE_COUNT];
  int          save_beat    [ENGINE_COUNT];
  int          save_wait    [ENGINE_COUNT];
  int          next_serial  [ENGINE_COUNT];
  int          saves_taken  [ENGINE_COUNT];
  logic [23:0] stored_tags  [ENGINE_COUNT][$];
  logic [23:0] around_tags  [ENGINE_COUNT][$];

  // Engine restore side
  int            pending_restores   [ENGINE_COUNT];
  int            restore_beat       [ENGINE_COUNT];
  logic [23:0]   restore_current    [ENGINE_COUNT];
  int            restore_first_edge [ENGINE_COUNT];
  restore_note_t restore_log        [ENGINE_COUNT][$];
  int            ready_percent      [ENGINE_COUNT];
  bit            hold_restore       [ENGINE_COUNT];
  bit            restore_after_save [ENGINE_COUNT];
  bit            restore_per_save   [ENGINE_COUNT];
  int            save_credits       [ENGINE_COUNT];
  bit            lead_check;
  int            worst_lead;

  // Hints
  hint_request_t hint_requests [$];
  hint_request_t hints_on_port [$];
  int            lane_rotation;
  int            dropped_hints;

  // Outputs waiting for acceptance
  bit            restore_waiting      [ENGINE_COUNT];
  logic [255:0]  restore_data_seen    [ENGINE_COUNT];
  logic [23:0]   restore_tag_seen     [ENGINE_COUNT];
  logic          restore_last_seen    [ENGINE_COUNT];
  bit            request_waiting;
  logic [295:0]  request_seen;

  // Cluster memory
  memory_record_t cluster_store [bit [31:0]];
  response_beat_t responses     [ENGINE_COUNT][$];
  request_note_t  request_log   [$];
  int             response_offered;
  int             response_rotation;
  int             response_delay;
  int             response_delay_spread;
  int             response_gap_percent;
  bit             response_shuffle;
  int             request_ready_percent;
  int             stall_engine;
  int             stall_after_beat;
  bit             request_stalled;
  int             stray_before_fetch [ENGINE_COUNT];
  int             response_at_edge   [ENGINE_COUNT];
  int             burst_next;
  logic [2:0]     burst_engine;
  logic [23:0]    burst_tag;

  // Expected register contents
  logic [23:0] expected_errors;
  logic [23:0] error_free;
  int          expected_saves;
  int          expected_restores;
  int          expected_writearounds;
  int          expected_fetches;
  int          expected_dropped;

  // APB master
  int          apb_jobs_issued;
  int          apb_jobs_done;
  int          apb_phase;
  int          apb_waited;
  bit          apb_job_write;
  logic [11:0] apb_job_address;
  logic [31:0] apb_job_data;
  logic [31:0] apb_job_result;
  logic        apb_job_slverr;

  // Traffic generators
  bit          generator_enabled       [ENGINE_COUNT];
  int          generator_save_period   [ENGINE_COUNT];
  int          generator_save_percent  [ENGINE_COUNT];
  int          generator_fill_target   [ENGINE_COUNT];
  int          generator_backlog       [ENGINE_COUNT];
  int          generator_phase         [ENGINE_COUNT];
  int          generator_hint_period   [ENGINE_COUNT];
  int          generator_hint_percent  [ENGINE_COUNT];
  int          generator_pool_target   [ENGINE_COUNT];
  bit          generator_pool_at_beat0 [ENGINE_COUNT];
  int          generator_hint_age      [ENGINE_COUNT];
  bit          generator_hint_oldest   [ENGINE_COUNT];
  bit          generator_hint_started  [ENGINE_COUNT];
  int          generator_gap_percent   [ENGINE_COUNT];
  int          generator_gap_longest   [ENGINE_COUNT];
  logic [23:0] generator_pool_tag      [ENGINE_COUNT][$];
  int          generator_pool_edge     [ENGINE_COUNT][$];

  // Throughput window
  bit          window_open;
  int          window_save_edges    [ENGINE_COUNT][$];
  int          window_restore_edges [ENGINE_COUNT][$];

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    if (failures == MAXIMUM_FAILURES) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // A wait that runs out leaves nothing worth checking after it.
  function automatic void fail_and_stop(string message);
    failures++;
    $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // ==========================================================================
  // Patterns and keys
  // ==========================================================================
  function automatic bit [31:0] key_of(int engine, logic [23:0] tag);
    return {5'd0, engine[2:0], tag};
  endfunction

  function automatic int engine_of(bit [31:0] key);
    return int'(key[26:24]);
  endfunction

  // Multiplying by an odd constant is a bijection on 24 bits, so tags drawn
  // from one engine's serial numbers never repeat, while every engine walks
  // the same sequence and the engines share tags.
  function automatic logic [23:0] tag_of_serial(int serial);
    logic [23:0] scrambled;
    scrambled = 24'(serial) * 24'h5BD1E9 + 24'h3C6EF3;
    return scrambled;
  endfunction

  function automatic logic [23:0] fresh_tag(int engine);
    logic [23:0] tag;
    tag = tag_of_serial(next_serial[engine]);
    next_serial[engine]++;
    return tag;
  endfunction

  function automatic logic [255:0] noise_256();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[word*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  // The low byte of each 32-bit word is its engine and word position,
  // scrambled by one random byte for the whole context. The 32 words of a
  // context therefore always differ, so that a wrong bank rotation or beat
  // order never reads back as right, and every bit still toggles.
  function automatic logic [1023:0] context_pattern(int engine);
    logic [1023:0] data;
    logic [31:0]   word_value;
    logic [7:0]    scramble;
    scramble = 8'($urandom);
    for (int word = 0; word < 32; word++) begin
      word_value = $urandom;
      word_value[7:0] = {engine[2:0], word[4:0]} ^ scramble;
      data[word*32 +: 32] = word_value;
    end
    return data;
  endfunction

  function automatic save_job_t make_job(int engine, logic [23:0] tag, logic [2:0] level,
                                         int start_edge, int gap0, int gap1, int gap2, int gap3);
    save_job_t job;
    job.tag        = tag;
    job.level      = level;
    job.gap[0]     = 8'(gap0);
    job.gap[1]     = 8'(gap1);
    job.gap[2]     = 8'(gap2);
    job.gap[3]     = 8'(gap3);
    job.start_edge = start_edge;
    job.generated  = 1'b0;
    job.hint_delay = -1;
    return job;
  endfunction

  // ==========================================================================
  // Reset and protocol rules at the ports
  // ==========================================================================
  function automatic logic [288:0] request_fields();
    return {cluster_request_write, cluster_request_engine, cluster_request_tag,
            cluster_request_beat, cluster_request_priority, cluster_request_data};
  endfunction

  // The core domain takes its reset at edges L+3 to H+2, where L is the
  // first edge that samples core_rst_n low and H the first that samples it
  // high again, and its ready and valid outputs are 0 at edges L+3 to H+3.
  // Outputs are judged only once a sample of core_rst_n has had time to
  // reach them, since a gate-level run starts from random state.
  function automatic bit outputs_in_reset();
    return !reset_history[3] || !reset_history[4];
  endfunction

  function automatic string reset_edge_name();
    if (!core_rst_n || cycle - reset_low_edge < reset_high_edge - reset_low_edge) begin
      return $sformatf("edge L+%0d", cycle - reset_low_edge);
    end
    return $sformatf("edge H+%0d", cycle - reset_high_edge);
  endfunction

  function automatic void check_reset_rules();
    if (!core_rst_n && reset_history[1]) begin
      reset_low_edge = cycle;
    end
    if (core_rst_n && !reset_history[1]) begin
      reset_high_edge = cycle;
    end
    if (edges_seen <= RESET_DELAY) begin
      return;
    end
    if (outputs_in_reset()) begin
      if (save_ready != '0) begin
        fail($sformatf("save_ready %b at %s of a core reset", save_ready, reset_edge_name()));
      end
      if (restore_valid != '0) begin
        fail($sformatf("restore_valid %b at %s of a core reset", restore_valid, reset_edge_name()));
      end
      if (cluster_request_valid) begin
        fail($sformatf("cluster_request_valid at %s of a core reset", reset_edge_name()));
      end
    end
    if (cluster_response_ready == outputs_in_reset()) begin
      fail($sformatf("cluster_response_ready is %b at %s of a core reset", cluster_response_ready,
                     reset_edge_name()));
    end
  endfunction

  // A valid output that was not accepted must hold its beat, unless a reset
  // reached the logic at the edge in between.
  function automatic void check_held_outputs();
    if (outputs_in_reset() || edges_seen <= RESET_DELAY) begin
      return;
    end
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      if (restore_waiting[engine]) begin
        if (!restore_valid[engine]) begin
          fail($sformatf("engine %0d dropped restore_valid before the beat was accepted", engine));
        end else if (restore_data[engine] != restore_data_seen[engine]
                     || restore_tag[engine] != restore_tag_seen[engine]
                     || restore_last[engine] != restore_last_seen[engine]) begin
          fail($sformatf("engine %0d changed its restore beat before it was accepted", engine));
        end
      end
    end
    if (request_waiting) begin
      if (!cluster_request_valid) begin
        fail("cluster_request_valid dropped before the request was accepted");
      end else if (request_fields() != request_seen[288:0]) begin
        fail("cluster request changed before it was accepted");
      end
    end
  endfunction

  function automatic void remember_waiting_outputs();
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      restore_waiting[engine]   = restore_valid[engine] && !restore_ready[engine];
      restore_data_seen[engine] = restore_data[engine];
      restore_tag_seen[engine]  = restore_tag[engine];
      restore_last_seen[engine] = restore_last[engine];
    end
    request_waiting = cluster_request_valid && !cluster_request_ready;
    request_seen    = 296'(request_fields());
  endfunction

  // ==========================================================================
  // Engine save side
  // ==========================================================================
  function automatic void pool_add(int engine, logic [23:0] tag, int eligible_edge);
    generator_pool_tag[engine].push_back(tag);
    generator_pool_edge[engine].push_back(eligible_edge);
  endfunction

  function automatic void accept_save_beat(int engine);
    save_job_t  job;
    context_t   entry;
    int         beat;
    bit [31:0]  key;
    job  = save_current[engine];
    beat = save_beat[engine];
    key  = key_of(engine, job.tag);
    if (beat == 0) begin
      if (board.exists(key)) begin
        fail($sformatf("bench reused tag %h on engine %0d", job.tag, engine));
      end
      entry.tag             = job.tag;
      entry.level           = job.level;
      entry.data            = save_pattern[engine];
      entry.beats_saved     = 1;
      entry.first_save_edge = cycle;
      entry.last_save_edge  = cycle;
      entry.hinted          = 1'b0;
      entry.hint_edge       = 0;
      entry.written_beats   = 0;
      entry.lose_in_memory  = 1'b0;
      entry.allocation      = saves_taken[engine];
      board[key] = entry;
      saves_taken[engine]++;
      expected_saves++;
      if (job.hint_delay > 0) begin
        hint_from(engine, job.tag, cycle + job.hint_delay);
      end
      if (job.generated && generator_pool_at_beat0[engine]) begin
        pool_add(engine, job.tag, cycle + $urandom_range(3, 1));
      end
    end else if (board.exists(key)) begin
      board[key].beats_saved    = beat + 1;
      board[key].last_save_edge = cycle;
    end
    save_beat[engine]++;
    if (save_beat[engine] == 4) begin
      save_active[engine] = 1'b0;
      save_credits[engine]++;
      if (job.generated && !generator_pool_at_beat0[engine]) begin
        pool_add(engine, job.tag, cycle + generator_hint_age[engine]);
      end
      if (window_open) begin
        window_save_edges[engine].push_back(cycle);
      end
    end else begin
      save_wait[engine] = int'(job.gap[save_beat[engine]]);
    end
  endfunction

  function automatic void plan_save(int engine);
    if (!save_active[engine] && save_jobs[engine].size() > 0
        && save_jobs[engine][0].start_edge <= cycle + 1) begin
      save_current[engine] = save_jobs[engine].pop_front();
      save_pattern[engine] = context_pattern(engine);
      save_active[engine]  = 1'b1;
      save_beat[engine]    = 0;
      save_wait[engine]    = int'(save_current[engine].gap[0]);
    end
    save_valid_next[engine] = 1'b0;
    if (idle_noise) begin
      save_data_next[engine]  = noise_256();
      save_tag_next[engine]   = 24'($urandom);
      save_level_next[engine] = 3'($urandom);
    end
    if (save_active[engine]) begin
      if (save_wait[engine] > 0) begin
        save_wait[engine]--;
      end else begin
        save_valid_next[engine] = 1'b1;
        save_data_next[engine]  = save_pattern[engine][save_beat[engine]*256 +: 256];
        if (save_beat[engine] == 0) begin
          save_tag_next[engine]   = save_current[engine].tag;
          save_level_next[engine] = save_current[engine].level;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Engine restore side
  // ==========================================================================
  function automatic void accept_restore_beat(int engine);
    bit [31:0]     key;
    int            beat;
    restore_note_t entry;
    beat = restore_beat[engine];
    if (beat == 0) begin
      key = key_of(engine, restore_tag[engine]);
      if (!board.exists(key)) begin
        fail($sformatf("engine %0d restored tag %h, which it does not wait for (never saved, lost or restored before)",
                       engine, restore_tag[engine]));
      end else if (!board[key].hinted) begin
        fail($sformatf("engine %0d restored tag %h before its hint", engine, restore_tag[engine]));
      end else if (board[key].beats_saved < 4) begin
        fail($sformatf("engine %0d restored tag %h before its save finished", engine, restore_tag[engine]));
      end
      if (restore_per_save[engine]) begin
        if (save_credits[engine] == 0) begin
          fail($sformatf("bench: engine %0d took restore tag %h with no save in hand", engine, restore_tag[engine]));
        end
        save_credits[engine]--;
      end
      restore_current[engine]    = restore_tag[engine];
      restore_first_edge[engine] = cycle;
    end else if (restore_tag[engine] != restore_current[engine]) begin
      fail($sformatf("engine %0d restore tag changed from %h to %h at beat %0d",
                     engine, restore_current[engine], restore_tag[engine], beat));
    end
    key = key_of(engine, restore_current[engine]);
    if (board.exists(key)) begin
      if (restore_data[engine] != board[key].data[beat*256 +: 256]) begin
        for (int word = 0; word < 8; word++) begin
          if (restore_data[engine][word*32 +: 32] != board[key].data[beat*256 + word*32 +: 32]) begin
            fail($sformatf("engine %0d tag %h beat %0d word %0d is %h, saved %h", engine,
                           restore_current[engine], beat, word, restore_data[engine][word*32 +: 32],
                           board[key].data[beat*256 + word*32 +: 32]));
            break;
          end
        end
      end
    end
    if (restore_last[engine] != (beat == 3)) begin
      fail($sformatf("engine %0d restore_last is %b on beat %0d", engine, restore_last[engine], beat));
    end
    restore_beat[engine]++;
    if (restore_beat[engine] == 4) begin
      restore_beat[engine] = 0;
      expected_restores++;
      if (board.exists(key)) begin
        entry.tag        = restore_current[engine];
        entry.level      = board[key].level;
        entry.hint_edge  = board[key].hint_edge;
        entry.first_edge = restore_first_edge[engine];
        entry.last_edge  = cycle;
        entry.latency    = cycle - board[key].hint_edge;
        entry.saved_edge = board[key].first_save_edge;
        entry.fetched    = board[key].written_beats == 4;
        restore_log[engine].push_back(entry);
        if (lead_check) begin
          if (entry.latency > worst_lead) begin
            worst_lead = entry.latency;
          end
          if (entry.latency > HINT_LEAD) begin
            fail($sformatf("engine %0d tag %h restored %0d cycles after its hint, beyond the %0d-cycle lead",
                           engine, entry.tag, entry.latency, HINT_LEAD));
          end
        end
        board.delete(key);
        pending_restores[engine]--;
      end
      if (window_open) begin
        window_restore_edges[engine].push_back(cycle);
      end
    end
  endfunction

  // An engine with all its threads resident may take a restore only once
  // its own pending save has gone in, which restore_after_save models.
  // restore_per_save holds the first beat of each restore until a save has
  // been taken for it, one save for each restore, and never longer.
  function automatic void plan_restore_ready(int engine);
    bit save_pending;
    bit unpaid;
    save_pending = save_active[engine] || save_jobs[engine].size() > 0;
    unpaid       = restore_per_save[engine] && restore_beat[engine] == 0 && save_credits[engine] == 0;
    restore_ready_next[engine] = !hold_restore[engine]
                                 && !(restore_after_save[engine] && save_pending) && !unpaid
                                 && ($urandom_range(99, 0) < ready_percent[engine]);
  endfunction

  // ==========================================================================
  // Hints
  // ==========================================================================
  function automatic void register_hint(int engine, logic [23:0] tag, int edge_number, bit live);
    bit [31:0] key;
    key = key_of(engine, tag);
    if (!live) begin
      dropped_hints++;
      return;
    end
    if (board.exists(key)) begin
      if (!board[key].hinted) begin
        board[key].hinted    = 1'b1;
        board[key].hint_edge = edge_number;
        pending_restores[engine]++;
      end
    end else begin
      expected_errors[engine] = 1'b1;
    end
  endfunction

  // Hints are placed for the next cycle and take effect at the edge that
  // samples them, after any save beat of that edge. A hint is live when no
  // reset will stand in the hint pipeline's first three stages as it passes.
  function automatic void plan_hints();
    hint_request_t request;
    bit            live;
    int            lane;
    hint_request_t waiting [$];
    hint_valid_next = '0;
    if (idle_noise) begin
      for (int index = 0; index < LANE_COUNT; index++) begin
        hint_data_next[index] = $urandom;
      end
    end
    live = (reset_history[2:0] == 3'b111) && core_rst_n_drive;
    while (hint_requests.size() > 0) begin
      request = hint_requests.pop_front();
      if (request.at_edge > cycle + 1 || request.not_before > cycle + 1) begin
        waiting.push_back(request);
        continue;
      end
      if (request.at_edge >= 0 && request.at_edge < cycle + 1) begin
        fail($sformatf("bench missed the hint slot at cycle %0d", request.at_edge));
        continue;
      end
      lane = request.lane;
      if (lane < 0) begin
        for (int step = 0; step < LANE_COUNT; step++) begin
          if (!hint_valid_next[(lane_rotation + step) % LANE_COUNT]) begin
            lane = (lane_rotation + step) % LANE_COUNT;
            break;
          end
        end
        lane_rotation = (lane_rotation + 1) % LANE_COUNT;
      end
      if (lane < 0 || hint_valid_next[lane]) begin
        if (request.at_edge >= 0) begin
          fail($sformatf("bench placed two hints on lane %0d at cycle %0d", request.lane, request.at_edge));
        end else begin
          waiting.push_back(request);
        end
        continue;
      end
      hint_valid_next[lane] = 1'b1;
      hint_data_next[lane]  = {request.engine[2:0], 5'($urandom), request.tag};
      request.live          = live;
      hints_on_port.push_back(request);
    end
    hint_requests = waiting;
  endfunction

  // ==========================================================================
  // Cluster memory
  // ==========================================================================
  function automatic void memory_write();
    int        engine;
    int        beat;
    bit [31:0] key;
    string     where;
    engine = int'(cluster_request_engine);
    beat   = int'(cluster_request_beat);
    key    = key_of(engine, cluster_request_tag);
    where  = $sformatf("write-around of engine %0d tag %h beat %0d", engine, cluster_request_tag, beat);
    if (!board.exists(key)) begin
      fail({where, ": the engine saved no such context"});
    end else begin
      if (board[key].beats_saved <= beat) begin
        fail({where, ": sent before the engine saved that beat"});
      end else if (cluster_request_data != board[key].data[beat*256 +: 256]) begin
        fail({where, ": data differs from the saved beat"});
      end
      if (cluster_request_priority != board[key].level) begin
        fail($sformatf("%s: priority %0d, saved %0d", where, cluster_request_priority, board[key].level));
      end
      board[key].written_beats = beat + 1;
    end
    if (beat == 0) begin
      if (cluster_store.exists(key)) begin
        fail({where, ": cluster memory already holds the key"});
      end
      cluster_store[key].beats = 1;
      cluster_store[key].level = cluster_request_priority;
      cluster_store[key].data[255:0] = cluster_request_data;
    end else if (!cluster_store.exists(key) || cluster_store[key].beats != beat) begin
      fail({where, ": beat out of order"});
    end else begin
      cluster_store[key].beats = beat + 1;
      cluster_store[key].data[beat*256 +: 256] = cluster_request_data;
    end
    if (beat == 3) begin
      expected_writearounds++;
    end
  endfunction

  function automatic void memory_fetch();
    int             engine;
    bit [31:0]      key;
    bit             found;
    int             ready_edge;
    response_beat_t answer;
    string          where;
    engine = int'(cluster_request_engine);
    key    = key_of(engine, cluster_request_tag);
    where  = $sformatf("fetch of engine %0d tag %h", engine, cluster_request_tag);
    expected_fetches++;
    if (cluster_request_beat != 2'd0 || cluster_request_data != '0) begin
      fail($sformatf("%s: beat %0d and data not 0", where, cluster_request_beat));
    end
    if (!board.exists(key)) begin
      fail({where, ": the engine waits for no such context"});
    end else if (!board[key].hinted) begin
      fail({where, ": issued before its hint"});
    end
    found = cluster_store.exists(key) && cluster_store[key].beats == 4;
    if (cluster_store.exists(key) && cluster_store[key].beats != 4) begin
      fail({where, ": arrived ahead of its own write-around"});
    end
    if (board.exists(key) && board[key].lose_in_memory) begin
      found = 1'b0;
    end
    ready_edge = cycle + 1 + response_delay;
    if (response_delay_spread > 0) begin
      ready_edge += $urandom_range(response_delay_spread, 0);
    end
    if (response_at_edge[engine] >= 0) begin
      if (response_at_edge[engine] <= cycle) begin
        fail($sformatf("bench: the fetch of engine %0d came after its planned answer", engine));
      end
      ready_edge = response_at_edge[engine];
      response_at_edge[engine] = -1;
    end
    if (stray_before_fetch[engine] >= 0) begin
      answer.tag        = cluster_request_tag;
      answer.beat       = 2'(stray_before_fetch[engine]);
      answer.level      = 3'($urandom);
      answer.error      = 1'b0;
      answer.data       = noise_256();
      answer.ready_edge = ready_edge;
      answer.stray      = 1'b1;
      responses[engine].push_back(answer);
      stray_before_fetch[engine] = -1;
    end
    answer.tag        = cluster_request_tag;
    answer.ready_edge = ready_edge;
    answer.stray      = 1'b0;
    if (found) begin
      for (int beat = 0; beat < 4; beat++) begin
        answer.beat  = 2'(beat);
        answer.level = cluster_store[key].level;
        answer.error = 1'b0;
        answer.data  = cluster_store[key].data[beat*256 +: 256];
        responses[engine].push_back(answer);
      end
    end else begin
      answer.beat  = 2'd0;
      answer.level = 3'($urandom);
      answer.error = 1'b1;
      answer.data  = noise_256();
      responses[engine].push_back(answer);
    end
    if (cluster_store.exists(key)) begin
      cluster_store.delete(key);
    end
  endfunction

  // The four beats of a write-around leave on consecutive transfers with no
  // other request between them.
  function automatic void check_burst_order();
    if (burst_next >= 0) begin
      if (!cluster_request_write || cluster_request_engine != burst_engine
          || cluster_request_tag != burst_tag || int'(cluster_request_beat) != burst_next) begin
        fail($sformatf("a request (write %b engine %0d tag %h beat %0d) came between beats of the write-around of engine %0d tag %h",
                       cluster_request_write, cluster_request_engine, cluster_request_tag, cluster_request_beat,
                       burst_engine, burst_tag));
      end
    end
    if (cluster_request_write && cluster_request_beat != 2'd3) begin
      burst_next   = int'(cluster_request_beat) + 1;
      burst_engine = cluster_request_engine;
      burst_tag    = cluster_request_tag;
    end else begin
      burst_next = -1;
    end
  endfunction

  function automatic void accept_request();
    request_note_t request;
    request.engine     = int'(cluster_request_engine);
    request.tag        = cluster_request_tag;
    request.write      = cluster_request_write;
    request.beat       = int'(cluster_request_beat);
    request.taken_edge = cycle;
    request_log.push_back(request);
    check_burst_order();
    if (cluster_request_write) begin
      memory_write();
    end else begin
      memory_fetch();
    end
    if (stall_after_beat >= 0 && cluster_request_write
        && int'(cluster_request_engine) == stall_engine
        && int'(cluster_request_beat) == stall_after_beat) begin
      request_stalled  = 1'b1;
      stall_after_beat = -1;
    end
  endfunction

  function automatic void accept_response();
    response_beat_t answer;
    int             engine;
    bit [31:0]      key;
    engine = response_offered;
    if (engine < 0 || responses[engine].size() == 0) begin
      fail("bench accepted a response it did not offer");
      return;
    end
    answer = responses[engine].pop_front();
    response_offered = -1;
    if (answer.stray) begin
      expected_dropped++;
      expected_errors[16 + engine] = 1'b1;
    end else if (answer.error) begin
      expected_errors[8 + engine] = 1'b1;
      key = key_of(engine, answer.tag);
      if (board.exists(key)) begin
        if (board[key].hinted) begin
          pending_restores[engine]--;
        end
        board.delete(key);
      end
    end
  endfunction

  function automatic void drive_response(int engine);
    response_valid_next  = 1'b1;
    response_engine_next = 3'(engine);
    response_tag_next    = responses[engine][0].tag;
    response_beat_next   = responses[engine][0].beat;
    response_level_next  = responses[engine][0].level;
    response_error_next  = responses[engine][0].error;
    response_data_next   = responses[engine][0].data;
  endfunction

  function automatic void plan_cluster_memory();
    int candidates [$];
    int engine;
    request_ready_next = !request_stalled && ($urandom_range(99, 0) < request_ready_percent);
    response_valid_next = 1'b0;
    if (idle_noise) begin
      response_engine_next = 3'($urandom);
      response_tag_next    = 24'($urandom);
      response_beat_next   = 2'($urandom);
      response_level_next  = 3'($urandom);
      response_error_next  = 1'($urandom);
      response_data_next   = noise_256();
    end
    if (response_offered >= 0) begin
      drive_response(response_offered);
      return;
    end
    if (response_gap_percent > 0 && $urandom_range(99, 0) < response_gap_percent) begin
      return;
    end
    for (int step = 0; step < ENGINE_COUNT; step++) begin
      engine = (response_rotation + step) % ENGINE_COUNT;
      if (responses[engine].size() > 0 && responses[engine][0].ready_edge <= cycle + 1) begin
        candidates.push_back(engine);
      end
    end
    if (candidates.size() == 0) begin
      return;
    end
    engine = response_shuffle ? candidates[$urandom_range(candidates.size() - 1, 0)] : candidates[0];
    response_rotation = (engine + 1) % ENGINE_COUNT;
    response_offered  = engine;
    drive_response(engine);
  endfunction

  // ==========================================================================
  // Traffic generators
  // ==========================================================================
  function automatic void queue_generated_save(int engine);
    save_job_t job;
    int        gaps [4];
    for (int beat = 0; beat < 4; beat++) begin
      gaps[beat] = 0;
      if (generator_gap_percent[engine] > 0 && $urandom_range(99, 0) < generator_gap_percent[engine]) begin
        gaps[beat] = $urandom_range(generator_gap_longest[engine], 1);
      end
    end
    job = make_job(engine, fresh_tag(engine), 3'($urandom), 0, gaps[0], gaps[1], gaps[2], gaps[3]);
    job.generated = 1'b1;
    save_jobs[engine].push_back(job);
  endfunction

  function automatic void generate_hint(int engine);
    int            pick;
    int            eligible [$];
    hint_request_t request;
    if (!generator_hint_started[engine]) begin
      if (generator_pool_tag[engine].size() < generator_pool_target[engine]) begin
        return;
      end
      generator_hint_started[engine] = generator_hint_period[engine] > 0;
    end
    for (int index = 0; index < generator_pool_tag[engine].size(); index++) begin
      if (generator_pool_edge[engine][index] <= cycle + 1) begin
        eligible.push_back(index);
        if (generator_hint_oldest[engine]) begin
          break;
        end
      end
    end
    if (eligible.size() == 0) begin
      return;
    end
    pick = eligible[$urandom_range(eligible.size() - 1, 0)];
    request.engine  = engine;
    request.tag     = generator_pool_tag[engine][pick];
    request.lane    = -1;
    request.at_edge = -1;
    if (generator_hint_period[engine] > 0) begin
      request.lane    = engine % LANE_COUNT;
      request.at_edge = cycle + 1;
    end
    generator_pool_tag[engine].delete(pick);
    generator_pool_edge[engine].delete(pick);
    hint_requests.push_back(request);
  endfunction

  function automatic void run_generator(int engine);
    bit offer;
    bit slot;
    int phase;
    if (!generator_enabled[engine]) begin
      return;
    end
    if (generator_save_period[engine] > 0) begin
      offer = (cycle - generator_phase[engine]) % generator_save_period[engine] == 0;
    end else begin
      offer = $urandom_range(99, 0) < generator_save_percent[engine]
              || generator_pool_tag[engine].size() < generator_fill_target[engine];
    end
    if (offer && save_jobs[engine].size() < generator_backlog[engine]) begin
      queue_generated_save(engine);
    end
    if (generator_hint_period[engine] > 0) begin
      phase = generator_phase[engine] + generator_hint_period[engine] / 2;
      slot  = (cycle - phase) % generator_hint_period[engine] == 0;
    end else begin
      slot = $urandom_range(99, 0) < generator_hint_percent[engine];
    end
    if (slot) begin
      generate_hint(engine);
    end
  endfunction

  // ==========================================================================
  // Reset of the bench's own models
  // ==========================================================================
  // The engines, the lookup engines and cluster memory are reset with the
  // cluster, so every expectation is dropped with it.
  function automatic void clear_models();
    board.delete();
    cluster_store.delete();
    request_log.delete();
    hint_requests.delete();
    hints_on_port.delete();
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      save_jobs[engine].delete();
      save_active[engine]      = 1'b0;
      save_beat[engine]        = 0;
      save_wait[engine]        = 0;
      saves_taken[engine]      = 0;
      save_credits[engine]     = 0;
      pending_restores[engine] = 0;
      restore_beat[engine]     = 0;
      responses[engine].delete();
      stray_before_fetch[engine] = -1;
      response_at_edge[engine]   = -1;
      generator_pool_tag[engine].delete();
      generator_pool_edge[engine].delete();
      generator_hint_started[engine] = 1'b0;
    end
    response_offered      = -1;
    burst_next            = -1;
    request_stalled       = 1'b0;
    stall_after_beat      = -1;
    expected_errors       = '0;
    error_free            = '0;
    expected_saves        = 0;
    expected_restores     = 0;
    expected_writearounds = 0;
    expected_fetches      = 0;
    expected_dropped      = 0;
  endfunction

  function automatic void plan_reset_values();
    save_valid_next     = '0;
    restore_ready_next  = '0;
    hint_valid_next     = '0;
    request_ready_next  = 1'b0;
    response_valid_next = 1'b0;
    if (reset_noise) begin
      save_valid_next      = ENGINE_COUNT'($urandom);
      restore_ready_next   = ENGINE_COUNT'($urandom);
      hint_valid_next      = LANE_COUNT'($urandom);
      request_ready_next   = 1'($urandom);
      response_valid_next  = 1'($urandom);
      response_engine_next = 3'($urandom);
      response_tag_next    = 24'($urandom);
      response_beat_next   = 2'($urandom);
      response_error_next  = 1'($urandom);
      response_data_next   = noise_256();
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        save_data_next[engine] = noise_256();
        save_tag_next[engine]  = 24'($urandom);
      end
      for (int lane = 0; lane < LANE_COUNT; lane++) begin
        hint_data_next[lane] = $urandom;
      end
    end
  endfunction

  // ==========================================================================
  // Core-side models
  // ==========================================================================
  always @(posedge core_clk) begin
    cycle++;
    edges_seen++;
    reset_history = {reset_history[6:0], core_rst_n};

    check_reset_rules();
    check_held_outputs();

    if (core_rst_n) begin
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        if (save_valid[engine] && save_ready[engine]) begin
          accept_save_beat(engine);
        end
        if (restore_valid[engine] && restore_ready[engine]) begin
          accept_restore_beat(engine);
        end
      end
      if (cluster_request_valid && cluster_request_ready) begin
        accept_request();
      end
      if (cluster_response_valid && cluster_response_ready) begin
        accept_response();
      end
    end
    foreach (hints_on_port[index]) begin
      register_hint(hints_on_port[index].engine, hints_on_port[index].tag, cycle, hints_on_port[index].live);
    end
    hints_on_port.delete();
    remember_waiting_outputs();

    core_rst_n_drive = core_rst_n_next;
    if (!core_rst_n_drive) begin
      if (!models_in_reset) begin
        clear_models();
      end
      models_in_reset = 1'b1;
      plan_reset_values();
    end else begin
      models_in_reset = 1'b0;
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        run_generator(engine);
      end
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        plan_save(engine);
        plan_restore_ready(engine);
      end
      plan_hints();
      plan_cluster_memory();
    end
  end

  // A gate-level run starts with random values in the bench as well, and the
  // clock may then fall at time 0, before the bench has set its drives.
  always @(negedge core_clk) begin
    if ($time != 0) begin
      core_rst_n                <= core_rst_n_drive;
      save_valid                <= save_valid_next;
      save_data                 <= save_data_next;
      save_tag                  <= save_tag_next;
      save_level                <= save_level_next;
      restore_ready             <= restore_ready_next;
      hint_valid                <= hint_valid_next;
      hint_data                 <= hint_data_next;
      cluster_request_ready     <= request_ready_next;
      cluster_response_valid    <= response_valid_next;
      cluster_response_engine   <= response_engine_next;
      cluster_response_tag      <= response_tag_next;
      cluster_response_beat     <= response_beat_next;
      cluster_response_priority <= response_level_next;
      cluster_response_error    <= response_error_next;
      cluster_response_data     <= response_data_next;
    end
  end

  // ==========================================================================
  // Bench tasks: core side
  // ==========================================================================
  // Loops over the engines in the program are kept rolled. Verilator inlines
  // every task and function into the program, and unrolled copies of those
  // loops would make the bench several times larger to compile.
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic void save_context(int engine, logic [23:0] tag, logic [2:0] level);
    save_jobs[engine].push_back(make_job(engine, tag, level, 0, 0, 0, 0, 0));
  endfunction

  function automatic void save_context_with_gaps(int engine, logic [23:0] tag, logic [2:0] level,
                                                 int start_edge, int gap0, int gap1, int gap2, int gap3);
    save_jobs[engine].push_back(make_job(engine, tag, level, start_edge, gap0, gap1, gap2, gap3));
  endfunction

  function automatic void hint(int engine, logic [23:0] tag, int lane, int at_edge);
    hint_request_t request;
    request.engine     = engine;
    request.tag        = tag;
    request.lane       = lane;
    request.at_edge    = at_edge;
    request.not_before = 0;
    request.live       = 1'b0;
    hint_requests.push_back(request);
  endfunction

  // A hint on the first free lane at or after a given cycle.
  function automatic void hint_from(int engine, logic [23:0] tag, int first_edge);
    hint(engine, tag, -1, -1);
    hint_requests[hint_requests.size() - 1].not_before = first_edge;
  endfunction

  function automatic bit has_context(int engine, logic [23:0] tag);
    return board.exists(key_of(engine, tag));
  endfunction

  function automatic bit context_saved(int engine, logic [23:0] tag);
    bit [31:0] key;
    key = key_of(engine, tag);
    return board.exists(key) && board[key].beats_saved == 4;
  endfunction

  function automatic bit context_written(int engine, logic [23:0] tag);
    bit [31:0] key;
    key = key_of(engine, tag);
    return board.exists(key) && board[key].written_beats == 4;
  endfunction

  function automatic bit hints_pending_for(int engine);
    foreach (hint_requests[index]) begin
      if (hint_requests[index].engine == engine) begin
        return 1'b1;
      end
    end
    foreach (hints_on_port[index]) begin
      if (hints_on_port[index].engine == engine) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit engine_idle(int engine);
    return !save_active[engine] && save_jobs[engine].size() == 0 && pending_restores[engine] == 0
           && restore_beat[engine] == 0 && !hints_pending_for(engine) && responses[engine].size() == 0;
  endfunction

  function automatic bit partial_writes();
    foreach (cluster_store[key]) begin
      if (cluster_store[key].beats != 4) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit cluster_quiet();
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      if (!engine_idle(engine) || generator_enabled[engine]) begin
        return 1'b0;
      end
    end
    return hint_requests.size() == 0 && hints_on_port.size() == 0 && response_offered < 0 && !cluster_request_valid
           && !partial_writes() && restore_valid == '0;
  endfunction

  function automatic void report_stuck(string where);
    int shown;
    $display("BENCH FAIL at cycle %0d: %s did not settle", cycle, where);
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      $display("  engine %0d: %0d restores pending, save %s with %0d queued, %0d response beats queued",
               engine, pending_restores[engine], save_active[engine] ? "active" : "idle",
               save_jobs[engine].size(), responses[engine].size());
    end
    shown = 0;
    foreach (board[key]) begin
      if (board[key].hinted && shown < 8) begin
        $display("  waiting: engine %0d tag %h hinted at %0d, %0d beats saved, %0d written around",
                 engine_of(key), board[key].tag, board[key].hint_edge, board[key].beats_saved,
                 board[key].written_beats);
        shown++;
      end
    end
    failures++;
    $finish;
  endfunction

  task automatic wait_quiet(int limit, string where);
    int calm;
    int waited;
    calm   = 0;
    waited = 0;
    while (calm < QUIET_CYCLES) begin
      @(negedge core_clk);
      waited++;
      calm = cluster_quiet() ? calm + 1 : 0;
      if (waited > limit) begin
        report_stuck(where);
      end
    end
  endtask

  task automatic wait_engine_idle(int engine, int limit, string where);
    int waited;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        report_stuck(where);
      end
    end while (!engine_idle(engine));
  endtask

  task automatic wait_saved(int engine, logic [23:0] tag, int limit, string where);
    int waited;
    waited = 0;
    while (!context_saved(engine, tag)) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail_and_stop($sformatf("%s: engine %0d never finished saving tag %h", where, engine, tag));
      end
    end
  endtask

  task automatic wait_written(int engine, logic [23:0] tag, int limit, string where);
    int waited;
    waited = 0;
    while (!context_written(engine, tag)) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail_and_stop($sformatf("%s: engine %0d never wrote tag %h around", where, engine, tag));
      end
    end
  endtask

  // The save port must stay shut for the whole span while a save waits.
  task automatic expect_save_held(int engine, logic [23:0] tag, int span, string where);
    repeat (span) begin
      @(negedge core_clk);
      if (has_context(engine, tag)) begin
        fail($sformatf("%s: engine %0d save of tag %h was accepted", where, engine, tag));
        return;
      end
    end
  endtask

  task automatic wait_save_taken(int engine, int limit, string where);
    int waited;
    waited = 0;
    while (save_active[engine] || save_jobs[engine].size() > 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail_and_stop($sformatf("%s: engine %0d save was never accepted", where, engine));
      end
    end
  endtask

  function automatic void clear_restore_logs();
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      restore_log[engine].delete();
    end
  endfunction

  function automatic int latency_of(int engine, logic [23:0] tag);
    foreach (restore_log[engine][index]) begin
      if (restore_log[engine][index].tag == tag) begin
        return restore_log[engine][index].latency;
      end
    end
    fail($sformatf("engine %0d tag %h was never restored", engine, tag));
    return 1000;
  endfunction

  // Saves contexts that are meant to stay in the store and keeps their tags,
  // oldest first.
  function automatic void fill_store(int engine, int count);
    logic [23:0] tag;
    for (int index = 0; index < count; index++) begin
      tag = fresh_tag(engine);
      stored_tags[engine].push_back(tag);
      save_context(engine, tag, 3'($urandom));
    end
  endfunction

  // Saves contexts that are meant to go around the full store.
  function automatic void write_around(int engine, int count);
    logic [23:0] tag;
    for (int index = 0; index < count; index++) begin
      tag = fresh_tag(engine);
      around_tags[engine].push_back(tag);
      save_context(engine, tag, 3'($urandom));
    end
  endfunction

  function automatic void inject_stray(int engine, logic [23:0] tag, int beat, int ready_edge);
    response_beat_t answer;
    answer.tag        = tag;
    answer.beat       = 2'(beat);
    answer.level      = 3'($urandom);
    answer.error      = 1'($urandom);
    answer.data       = noise_256();
    answer.ready_edge = ready_edge;
    answer.stray      = 1'b1;
    responses[engine].push_back(answer);
  endfunction

  function automatic int parked_in_store(int engine);
    int count;
    count = 0;
    foreach (board[key]) begin
      if (engine_of(key) == engine && board[key].written_beats == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int records_in_use(int engine);
    int count;
    count = 0;
    foreach (board[key]) begin
      if (engine_of(key) == engine && board[key].written_beats == 4) begin
        count++;
      end
    end
    return count;
  endfunction

  // ==========================================================================
  // Bench tasks: APB master
  // ==========================================================================
  task automatic apb_idle_values();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'($urandom);
    apb_paddr   = 12'($urandom);
    apb_pwdata  = $urandom;
  endtask

  // Accesses are handed to the master below, so that the program's many
  // reads do not each carry a copy of the bus sequence.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic slverr);
    apb_job_write   = write;
    apb_job_address = address;
    apb_job_data    = write_data;
    apb_jobs_issued++;
    wait (apb_jobs_done == apb_jobs_issued);
    read_data = apb_job_result;
    slverr    = apb_job_slverr;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output logic slverr);
    apb_access(1'b0, address, 32'd0, value, slverr);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output logic slverr);
    logic [31:0] ignored;
    apb_access(1'b1, address, value, ignored, slverr);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic expected_slverr, string what);
    logic [31:0] value;
    logic        slverr;
    apb_read(address, value, slverr);
    if (slverr !== expected_slverr || value !== expected) begin
      fail($sformatf("%s: read of %h gave %h with pslverr %b, expected %h with pslverr %b",
                     what, address, value, slverr, expected, expected_slverr));
    end
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] value, logic expected_slverr, string what);
    logic slverr;
    apb_write(address, value, slverr);
    if (slverr !== expected_slverr) begin
      fail($sformatf("%s: write of %h to %h gave pslverr %b", what, value, address, slverr));
    end
  endtask

  task automatic wait_configuration(string where);
    logic [31:0] value;
    logic        slverr;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb_read(REGISTER_STATE, value, slverr);
      if (!value[1]) begin
        return;
      end
    end
    fail_and_stop($sformatf("%s: STATE.config_busy never fell", where));
  endtask

  task automatic set_limit(int limit, string where);
    expect_write(REGISTER_LIMIT, limit, 1'b0, where);
    wait_configuration(where);
  endtask

  task automatic wait_core_active(logic active, string where);
    logic [31:0] value;
    logic        slverr;
    for (int attempt = 0; attempt < 60; attempt++) begin
      apb_read(REGISTER_STATE, value, slverr);
      if (value[0] == active && !slverr) begin
        return;
      end
    end
    fail_and_stop($sformatf("%s: STATE.core_active never became %b", where, active));
  endtask

  function automatic string register_name(logic [11:0] address);
    case (address)
      REGISTER_ID:           return "ID";
      REGISTER_LIMIT:        return "OVERFLOW_LIMIT";
      REGISTER_STATE:        return "STATE";
      REGISTER_ERROR:        return "ERROR";
      REGISTER_PARKED_LOW:   return "PARKED_LOW";
      REGISTER_PARKED_HIGH:  return "PARKED_HIGH";
      REGISTER_RECORDS_LOW:  return "RECORDS_LOW";
      REGISTER_RECORDS_HIGH: return "RECORDS_HIGH";
      REGISTER_SAVES:        return "SAVE_COUNT";
      REGISTER_RESTORES:     return "RESTORE_COUNT";
      REGISTER_WRITEAROUNDS: return "WRITEAROUND_COUNT";
      REGISTER_FETCHES:      return "FETCH_COUNT";
      REGISTER_DROPPED:      return "DROPPED_FILL_COUNT";
      default:               return $sformatf("offset %h", address);
    endcase
  endfunction

  function automatic logic [31:0] bytes_of(int counts [ENGINE_COUNT], int first);
    logic [31:0] value;
    for (int index = 0; index < 4; index++) begin
      value[index*8 +: 8] = 8'(counts[first + index]);
    end
    return value;
  endfunction

  // Compares every core register with the bench's own account. Call it only
  // when the cluster is quiet.
  task automatic check_registers(string where);
    int          parked   [ENGINE_COUNT];
    int          records  [ENGINE_COUNT];
    logic [11:0] address  [9];
    logic [31:0] expected [9];
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      parked[engine]  = parked_in_store(engine);
      records[engine] = records_in_use(engine);
    end
    expect_errors(expected_errors, where);
    address  = '{REGISTER_PARKED_LOW, REGISTER_PARKED_HIGH, REGISTER_RECORDS_LOW, REGISTER_RECORDS_HIGH,
                 REGISTER_SAVES, REGISTER_RESTORES, REGISTER_WRITEAROUNDS, REGISTER_FETCHES, REGISTER_DROPPED};
    expected[0] = bytes_of(parked, 0);
    expected[1] = bytes_of(parked, 4);
    expected[2] = bytes_of(records, 0);
    expected[3] = bytes_of(records, 4);
    expected[4] = expected_saves;
    expected[5] = expected_restores;
    expected[6] = expected_writearounds;
    expected[7] = expected_fetches;
    expected[8] = expected_dropped;
    for (int index = 0; index < 9; index++) begin
      expect_read(address[index], expected[index], 1'b0, {where, ": ", register_name(address[index])});
    end
  endtask

  // Bits in error_free may read either way, where the outcome hangs on a
  // cycle that the ports do not show.
  task automatic expect_errors(logic [23:0] expected, string where);
    logic [31:0] value;
    logic        slverr;
    apb_read(REGISTER_ERROR, value, slverr);
    if (slverr || value[31:24] != 8'd0 || (value[23:0] & ~error_free) != (expected & ~error_free)) begin
      fail($sformatf("%s: ERROR is %h (pslverr %b), expected %h", where, value, slverr, expected));
    end
    expected_errors = expected_errors & ~value[23:0];
    error_free      = '0;
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================
  // A job starts with its setup phase at a falling edge, and the bus goes
  // idle at the falling edge after pready is seen. Nothing moves at time 0,
  // for the reason given at the core drives.
  always @(negedge apb_pclk) begin
    if ($time != 0) begin
      case (apb_phase)
        0: begin
          if (apb_jobs_done != apb_jobs_issued) begin
            apb_psel    = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite  = apb_job_write;
            apb_paddr   = apb_job_address;
            apb_pwdata  = apb_job_write ? apb_job_data : $urandom;
            apb_phase   = 1;
          end
        end
        1: begin
          apb_penable = 1'b1;
          apb_waited  = 0;
          apb_phase   = 2;
        end
        3: begin
          apb_psel    = 1'b0;
          apb_penable = 1'b0;
          apb_pwrite  = 1'($urandom);
          apb_paddr   = 12'($urandom);
          apb_pwdata  = $urandom;
          apb_phase   = 0;
          apb_jobs_done = apb_jobs_done + 1;
        end
        default: begin
        end
      endcase
    end
  end

  function automatic bit snapshot_register(logic [11:0] address);
    return address >= REGISTER_ERROR && address <= REGISTER_DROPPED && address[1:0] == 2'd0;
  endfunction

  // Only a snapshot read may wait, and for at most 16 access cycles.
  always @(posedge apb_pclk) begin
    if (apb_phase == 2) begin
      if (apb_pready) begin
        apb_job_result = apb_prdata;
        apb_job_slverr = apb_pslverr;
        apb_phase      = 3;
        if (apb_waited > 0 && (apb_pwrite || !snapshot_register(apb_paddr))) begin
          fail($sformatf("APB %s of %h took %0d access cycles", apb_pwrite ? "write" : "read",
                         apb_paddr, apb_waited + 1));
        end
        if (apb_waited >= 16) begin
          fail($sformatf("snapshot read of %h took %0d access cycles", apb_paddr, apb_waited + 1));
        end
        if (apb_pslverr && apb_prdata != 32'd0) begin
          fail($sformatf("APB access to %h answered pslverr with data %h", apb_paddr, apb_prdata));
        end
      end else if (apb_waited > 200) begin
        fail_and_stop($sformatf("APB access to %h never completed", apb_paddr));
      end else begin
        apb_waited = apb_waited + 1;
      end
    end
  end

  // ==========================================================================
  // Bench tasks: resets
  // ==========================================================================
  task automatic wait_save_ports_ready(int limit, string where);
    int waited;
    waited = 0;
    while (save_ready != '1 || !cluster_response_ready) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail_and_stop($sformatf("%s: the ports never became ready after reset", where));
      end
    end
  endtask

  task automatic core_reset_begin();
    @(negedge core_clk);
    core_rst_n_next = 1'b0;
  endtask

  // Releases core_rst_n so that it is high from the cycle after the next
  // edge, and returns that cycle's number.
  task automatic core_reset_end(output int first_cycle);
    @(negedge core_clk);
    core_rst_n_next = 1'b1;
    first_cycle = cycle + 2;
  endtask

  task automatic pulse_core_reset(int length, output int first_cycle);
    core_reset_begin();
    wait_cycles(length - 1);
    core_reset_end(first_cycle);
  endtask

  task automatic power_on();
    core_rst_n_next = 1'b0;
    apb_presetn     = 1'b0;
    apb_idle_values();
    repeat (4) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    repeat (2) @(negedge apb_pclk);
    wait_cycles(2);
    core_rst_n_next = 1'b1;
    wait_save_ports_ready(40, "power-on");
    wait_core_active(1'b1, "power-on");
    expect_read(REGISTER_LIMIT, 32'd16, 1'b0, "power-on OVERFLOW_LIMIT");
  endtask

  // ==========================================================================
  // Bench tasks: traffic
  // ==========================================================================
  function automatic void generator_defaults(int engine);
    generator_enabled[engine]       = 1'b0;
    generator_save_period[engine]   = 0;
    generator_save_percent[engine]  = 10;
    generator_fill_target[engine]   = 0;
    generator_backlog[engine]       = 2;
    generator_phase[engine]         = 0;
    generator_hint_period[engine]   = 0;
    generator_hint_percent[engine]  = 12;
    generator_pool_target[engine]   = 6;
    generator_pool_at_beat0[engine] = 1'b0;
    generator_hint_age[engine]      = 0;
    generator_hint_oldest[engine]   = 1'b0;
    generator_hint_started[engine]  = 1'b0;
    generator_gap_percent[engine]   = 0;
    generator_gap_longest[engine]   = 1;
  endfunction

  // Stops the generators and hints every context still parked, so that the
  // cluster can drain to an empty state.
  task automatic drain_generators(int limit, string where);
    @(negedge core_clk);
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      generator_enabled[engine] = 1'b0;
    end
    wait_cycles(2);
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      wait_save_taken(engine, 2000, where);
    end
    wait_cycles(4);
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      foreach (generator_pool_tag[engine][index]) begin
        hint(engine, generator_pool_tag[engine][index], -1, -1);
      end
      generator_pool_tag[engine].delete();
      generator_pool_edge[engine].delete();
    end
    wait_quiet(limit, where);
  endtask

  // Hints every context of an engine that the bench still holds.
  task automatic hint_everything(int engine);
    @(negedge core_clk);
    foreach (board[key]) begin
      if (engine_of(key) == engine && !board[key].hinted) begin
        hint(engine, board[key].tag, -1, -1);
      end
    end
  endtask

  task automatic hint_all_engines(int limit, string where);
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      hint_everything(engine);
      stored_tags[engine].delete();
      around_tags[engine].delete();
    end
    wait_quiet(limit, where);
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  // Averaged over whole groups of eight swaps, so that a schedule that
  // repeats every few swaps reads exactly.
  function automatic real mean_interval(int edges [$]);
    int intervals;
    if (edges.size() < 9) begin
      return 1.0e6;
    end
    intervals = ((edges.size() - 1) / 8) * 8;
    return real'(edges[intervals] - edges[0]) / real'(intervals);
  endfunction

  task automatic test_workload();
    real slowest;
    real save_interval;
    real restore_interval;
    idle_noise = 1'b0;
    @(negedge core_clk);
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      generator_defaults(engine);
      generator_save_period[engine] = 8;
      generator_hint_period[engine] = 8;
      generator_phase[engine]       = engine;
      generator_pool_target[engine] = 16;
      generator_hint_age[engine]    = 8;
      generator_hint_oldest[engine] = 1'b1;
      generator_backlog[engine]     = 4;
      generator_enabled[engine]     = 1'b1;
    end
    lead_check = 1'b1;
    wait_cycles(400);

    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      window_save_edges[engine].delete();
      window_restore_edges[engine].delete();
    end
    window_open = 1'b1;
    wait_cycles(4096);
    window_open = 1'b0;

    slowest = 0.0;
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      save_interval    = mean_interval(window_save_edges[engine]);
      restore_interval = mean_interval(window_restore_edges[engine]);
      $display("workload: engine %0d saved %0d and restored %0d contexts, every %0.3f and %0.3f cycles",
               engine, window_save_edges[engine].size(), window_restore_edges[engine].size(),
               save_interval, restore_interval);
      if (save_interval > slowest) begin
        slowest = save_interval;
      end
      if (restore_interval > slowest) begin
        slowest = restore_interval;
      end
    end
    $display("workload: worst hint to last beat %0d cycles", worst_lead);
    $display("FIGURE cycles_per_swap %0.2f", slowest);
    if (slowest > 1000.0) begin
      fail("an engine completed fewer than nine swaps in the window");
    end

    lead_check = 1'b0;
    drain_generators(6000, "workload drain");
    check_registers("workload");
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================
  // Hints that meet a save of the same engine, from 10 cycles before its
  // beat 0 to 8 after, so that some find a save half holding the SRAM.
  task automatic save_hold_sweep(int first_offset, int last_offset, output int worst);
    int          sweep_engines [2];
    int          gaps [3][4];
    logic [23:0] old_tag [2];
    logic [23:0] new_tag;
    int          start;
    int          latency;
    sweep_engines = '{0, 6};
    gaps = '{'{0, 0, 0, 0}, '{0, 0, 4, 0}, '{0, 3, 0, 0}};
    for (int index = 0; index < 2; index++) begin
      fill_store(sweep_engines[index], 8);
    end
    wait_quiet(1000, "sweep setup");
    clear_restore_logs();
    worst = 0;
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        start = cycle + 14;
        for (int index = 0; index < 2; index++) begin
          new_tag = fresh_tag(sweep_engines[index]);
          save_context_with_gaps(sweep_engines[index], new_tag, 3'($urandom), start,
                                 gaps[pattern][0], gaps[pattern][1], gaps[pattern][2], gaps[pattern][3]);
          old_tag[index] = stored_tags[sweep_engines[index]].pop_front();
          stored_tags[sweep_engines[index]].push_back(new_tag);
          hint(sweep_engines[index], old_tag[index], (offset + 12 + 2 * index) % LANE_COUNT, start + offset);
        end
        for (int index = 0; index < 2; index++) begin
          wait_engine_idle(sweep_engines[index], 300, "save hold sweep");
          latency = latency_of(sweep_engines[index], old_tag[index]);
          if (latency > SAVE_HOLD_LATENCY) begin
            fail($sformatf("engine %0d hint %0d cycles from a save's beat 0 (gaps %0d %0d %0d %0d) took %0d cycles",
                           sweep_engines[index], offset, gaps[pattern][0], gaps[pattern][1],
                           gaps[pattern][2], gaps[pattern][3], latency));
          end
          if (latency > worst) begin
            worst = latency;
          end
        end
        wait_cycles(4);
      end
    end
  endtask

  task automatic test_latency();
    logic [23:0] first_tag;
    logic [23:0] second_tag;
    int          start;
    int          first_latency;
    int          second_latency;
    int          worst_single;
    int          worst_pair;
    int          worst_same_cycle;
    int          worst_save;
    int          lane;
    int          other_lane;
    int          engines [4];

    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      fill_store(engine, 30);
    end
    wait_quiet(3000, "latency setup");
    clear_restore_logs();
    worst_single     = 0;
    worst_pair       = 0;
    worst_same_cycle = 0;

    // One hint from idle, every engine on every lane
    for (int lane_index = 0; lane_index < LANE_COUNT; lane_index++) begin
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        first_tag = stored_tags[engine].pop_front();
        hint(engine, first_tag, lane_index, cycle + 3);
        wait_engine_idle(engine, 200, "single hint");
        first_latency = latency_of(engine, first_tag);
        if (first_latency > UNCONTENDED_LATENCY) begin
          fail($sformatf("engine %0d lane %0d: hint to last beat took %0d cycles", engine, lane_index, first_latency));
        end
        if (first_latency > worst_single) begin
          worst_single = first_latency;
        end
        wait_cycles(3);
      end
    end

    // Four engines at once, one a lane
    for (int round = 0; round < 4; round++) begin
      start = cycle + 3;
      for (int index = 0; index < 4; index++) begin
        engines[index] = (round + 2 * index) % ENGINE_COUNT;
        hint(engines[index], stored_tags[engines[index]][0], (index + round) % LANE_COUNT, start);
      end
      wait_quiet(300, "four engines at once");
      for (int index = 0; index < 4; index++) begin
        first_tag = stored_tags[engines[index]].pop_front();
        first_latency = latency_of(engines[index], first_tag);
        if (first_latency > UNCONTENDED_LATENCY) begin
          fail($sformatf("engine %0d beside three others: hint to last beat took %0d cycles",
                         engines[index], first_latency));
        end
        if (first_latency > worst_single) begin
          worst_single = first_latency;
        end
      end
    end

    // Two hints to one engine, 0 to 8 cycles apart
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      for (int spacing = 0; spacing <= 8; spacing++) begin
        first_tag  = stored_tags[engine].pop_front();
        second_tag = stored_tags[engine].pop_front();
        lane       = $urandom_range(LANE_COUNT - 1, 0);
        other_lane = spacing == 0 ? (lane + $urandom_range(LANE_COUNT - 1, 1)) % LANE_COUNT
                                  : $urandom_range(LANE_COUNT - 1, 0);
        start = cycle + 3;
        hint(engine, first_tag, lane, start);
        hint(engine, second_tag, other_lane, start + spacing);
        wait_engine_idle(engine, 300, "hint pair");
        first_latency  = latency_of(engine, first_tag);
        second_latency = latency_of(engine, second_tag);
        if (spacing > 0 && (first_latency > UNCONTENDED_LATENCY || second_latency > UNCONTENDED_LATENCY)) begin
          fail($sformatf("engine %0d hints %0d cycles apart took %0d and %0d cycles",
                         engine, spacing, first_latency, second_latency));
        end
        if (spacing == 0 && (first_latency > SAME_CYCLE_LATENCY || second_latency > SAME_CYCLE_LATENCY
                             || (first_latency > UNCONTENDED_LATENCY && second_latency > UNCONTENDED_LATENCY))) begin
          fail($sformatf("engine %0d hints in one cycle took %0d and %0d cycles",
                         engine, first_latency, second_latency));
        end
        if (spacing == 0) begin
          worst_same_cycle = first_latency > worst_same_cycle ? first_latency : worst_same_cycle;
          worst_same_cycle = second_latency > worst_same_cycle ? second_latency : worst_same_cycle;
        end else begin
          worst_pair = first_latency > worst_pair ? first_latency : worst_pair;
          worst_pair = second_latency > worst_pair ? second_latency : worst_pair;
        end
        wait_cycles(3);
      end
    end

    save_hold_sweep(-10, 8, worst_save);
    hint_all_engines(3000, "latency end");
    check_registers("latency");
    $display("latency: worst single hint %0d, beside a save %0d, of a pair %0d, of a pair in one cycle %0d cycles",
             worst_single, worst_save, worst_pair, worst_same_cycle);
    worst_single = worst_save > worst_single ? worst_save : worst_single;
    worst_single = worst_pair > worst_single ? worst_pair : worst_single;
    $display("FIGURE refill_latency_cycles %0d", worst_single);
  endtask

  // ==========================================================================
  // Run: contention
  // ==========================================================================
  // Four hints in one cycle wake four entries at once, so they leave by
  // priority and then by age.
  task automatic four_in_one_cycle(int engine, int level0, int level1, int level2, int level3);
    logic [23:0] tags [4];
    int          levels [4];
    int          order [4];
    int          lanes [4];
    int          swap;
    int          start;
    int          count;
    levels = '{level0, level1, level2, level3};
    for (int index = 0; index < 4; index++) begin
      tags[index] = fresh_tag(engine);
      save_context(engine, tags[index], 3'(levels[index]));
      order[index] = index;
      lanes[index] = index;
    end
    wait_engine_idle(engine, 300, "four hints setup");
    wait_cycles(6);
    for (int index = 3; index > 0; index--) begin
      swap = $urandom_range(index, 0);
      {lanes[index], lanes[swap]} = {lanes[swap], lanes[index]};
    end
    for (int pass = 0; pass < 4; pass++) begin
      for (int index = 0; index < 3; index++) begin
        if (levels[order[index + 1]] > levels[order[index]]) begin
          {order[index], order[index + 1]} = {order[index + 1], order[index]};
        end
      end
    end
    restore_log[engine].delete();
    start = cycle + 3;
    for (int index = 0; index < 4; index++) begin
      hint(engine, tags[index], lanes[index], start);
    end
    wait_engine_idle(engine, 300, "four hints");
    count = restore_log[engine].size();
    if (count != 4) begin
      fail($sformatf("engine %0d restored %0d of four contexts hinted together", engine, count));
      return;
    end
    for (int index = 0; index < 4; index++) begin
      if (restore_log[engine][index].tag != tags[order[index]]) begin
        fail($sformatf("engine %0d priorities %0d %0d %0d %0d: restore %0d was tag %h, expected %h",
                       engine, level0, level1, level2, level3, index,
                       restore_log[engine][index].tag, tags[order[index]]));
      end
    end
    if (restore_log[engine][0].latency > UNCONTENDED_LATENCY
        || restore_log[engine][1].latency > SAME_CYCLE_LATENCY
        || restore_log[engine][2].latency > UNCONTENDED_LATENCY + 8
        || restore_log[engine][3].latency > UNCONTENDED_LATENCY + 12) begin
      fail($sformatf("engine %0d four hints in one cycle took %0d, %0d, %0d and %0d cycles", engine,
                     restore_log[engine][0].latency, restore_log[engine][1].latency,
                     restore_log[engine][2].latency, restore_log[engine][3].latency));
    end
  endtask

  task automatic same_tag_twice(int engine);
    logic [23:0] tag;
    int          start;
    tag = fresh_tag(engine);
    save_context(engine, tag, 3'd3);
    wait_engine_idle(engine, 200, "same tag setup");
    wait_cycles(6);
    restore_log[engine].delete();
    start = cycle + 3;
    hint(engine, tag, 1, start);
    hint(engine, tag, 2, start);
    wait_engine_idle(engine, 200, "same tag in one cycle");
    tag = fresh_tag(engine);
    save_context(engine, tag, 3'd5);
    wait_engine_idle(engine, 200, "same tag setup");
    wait_cycles(6);
    start = cycle + 3;
    hint(engine, tag, 0, start);
    hint(engine, tag, 3, start + 1);
    wait_engine_idle(engine, 200, "same tag on consecutive cycles");
    wait_cycles(20);
    if (restore_log[engine].size() != 2) begin
      fail($sformatf("engine %0d restored %0d contexts for two tags hinted twice", engine,
                     restore_log[engine].size()));
    end
  endtask

  // The restore port is held shut while hints arrive, then opened with
  // random back-pressure.
  task automatic restore_held(int engine);
    logic [23:0] tags [8];
    for (int index = 0; index < 8; index++) begin
      tags[index] = fresh_tag(engine);
      save_context(engine, tags[index], 3'($urandom));
    end
    wait_engine_idle(engine, 300, "held restore setup");
    wait_cycles(6);
    hold_restore[engine] = 1'b1;
    restore_log[engine].delete();
    for (int index = 0; index < 8; index++) begin
      hint(engine, tags[index], index % LANE_COUNT, cycle + 3 + index / 4);
    end
    wait_cycles(40);
    if (restore_log[engine].size() != 0 || !restore_valid[engine]) begin
      fail($sformatf("engine %0d: restore with restore_ready low", engine));
    end
    ready_percent[engine] = 40;
    hold_restore[engine]  = 1'b0;
    wait_engine_idle(engine, 600, "held restore");
    ready_percent[engine] = 100;
  endtask

  // R3: a save with gaps and a hint just after beat 0.
  task automatic gapped_save(int engine, int hint_delay, int gap1, int gap2, int gap3);
    save_job_t   job;
    logic [23:0] tag;
    tag = fresh_tag(engine);
    job = make_job(engine, tag, 3'($urandom), 0, 0, gap1, gap2, gap3);
    job.hint_delay = hint_delay;
    save_jobs[engine].push_back(job);
  endtask

  task automatic gapped_saves();
    logic [23:0] tags [2];
    int          start;
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine += 7) begin
      fill_store(engine, 6);
    end
    wait_quiet(1000, "gapped save setup");

    // A hint in the cycle of beat 0's transfer, on an idle save port
    start = cycle + 4;
    for (int index = 0; index < 2; index++) begin
      tags[index] = fresh_tag(7 * index);
      save_context_with_gaps(7 * index, tags[index], 3'd3, start, 0, 11, 2, 5);
      hint(7 * index, tags[index], 3 * index, start);
    end
    wait_cycles(6);
    for (int index = 0; index < 2; index++) begin
      if (!has_context(7 * index, tags[index]) || board[key_of(7 * index, tags[index])].first_save_edge != start) begin
        fail($sformatf("engine %0d did not take beat 0 at once on an idle save port", 7 * index));
      end
    end
    wait_quiet(1000, "hint in the cycle of beat 0");

    // Hints 1 to 3 cycles after beat 0
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine += 7) begin
      gapped_save(engine, 2, 12, 5, 3);
      gapped_save(engine, 2, 0, 9, 0);
      gapped_save(engine, 1, 7, 0, 7);
      gapped_save(engine, 3, 1, 1, 1);
      gapped_save(engine, 2, 20, 0, 0);
      gapped_save(engine, 1, 0, 0, 14);
    end
    wait_cycles(20);
    hint(0, stored_tags[0].pop_front(), 0, -1);
    hint(7, stored_tags[7].pop_front(), 1, -1);
    wait_quiet(2000, "gapped saves");
  endtask

  // Every engine fills its empty store, so that entry k holds the k-th save
  // and is older than every later one, then wakes four random entries at a
  // time with one hint on each lane and checks the order in which they leave.
  // The second pass uses two neighbouring priorities, so that age decides
  // most places.
  task automatic selection_order(int pass);
    logic [23:0] entry_tag   [ENGINE_COUNT][64];
    int          entry_level [ENGINE_COUNT][64];
    int          order       [ENGINE_COUNT][64];
    int          chosen      [4];
    int          swap;
    int          start;
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      for (int entry = 0; entry < STORE_DEPTH; entry++) begin
        entry_tag[engine][entry]   = fresh_tag(engine);
        entry_level[engine][entry] = pass == 0 ? (entry + 1) % 8 : $urandom_range(6, 5);
        save_context(engine, entry_tag[engine][entry], 3'(entry_level[engine][entry]));
        order[engine][entry] = entry;
      end
      for (int entry = STORE_DEPTH - 1; entry > 0; entry--) begin
        swap = $urandom_range(entry, 0);
        {order[engine][entry], order[engine][swap]} = {order[engine][swap], order[engine][entry]};
      end
    end
    wait_quiet(2000, "selection setup");
    for (int set = 0; set < STORE_DEPTH / 4; set++) begin
      clear_restore_logs();
      start = cycle + 3;
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        for (int index = 0; index < 4; index++) begin
          hint(engine, entry_tag[engine][order[engine][4 * set + index]], index, start + engine);
        end
      end
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        wait_engine_idle(engine, 300, "selection order");
        for (int index = 0; index < 4; index++) begin
          chosen[index] = order[engine][4 * set + index];
        end
        for (int round = 0; round < 3; round++) begin
          for (int index = 0; index < 3; index++) begin
            if (entry_level[engine][chosen[index + 1]] > entry_level[engine][chosen[index]]
                || (entry_level[engine][chosen[index + 1]] == entry_level[engine][chosen[index]]
                    && chosen[index + 1] < chosen[index])) begin
              {chosen[index], chosen[index + 1]} = {chosen[index + 1], chosen[index]};
            end
          end
        end
        for (int index = 0; index < 4; index++) begin
          if (restore_log[engine].size() != 4 || restore_log[engine][index].tag != entry_tag[engine][chosen[index]]) begin
            fail($sformatf("engine %0d entries %0d %0d %0d %0d with priorities %0d %0d %0d %0d left in the wrong order",
                           engine, chosen[0], chosen[1], chosen[2], chosen[3],
                           entry_level[engine][chosen[0]], entry_level[engine][chosen[1]],
                           entry_level[engine][chosen[2]], entry_level[engine][chosen[3]]));
            break;
          end
        end
      end
    end
  endtask

  // The lowest key, priority 0 and age 0, alone in each group of eight
  // entries. Entry 8g+3 is freed, refilled by such a context and hinted.
  task automatic lowest_key_alone();
    logic [23:0] tag;
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      stored_tags[engine].delete();
      fill_store(engine, STORE_DEPTH);
    end
    wait_quiet(2000, "lowest key setup");
    for (int group = 0; group < STORE_DEPTH / 8; group++) begin
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        hint(engine, stored_tags[engine][8 * group + 3], -1, -1);
      end
      wait_quiet(1000, "lowest key: entry freed");
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        tag = fresh_tag(engine);
        save_context(engine, tag, 3'd0);
        hint_from(engine, tag, cycle + 12);
      end
      wait_quiet(1000, "lowest key alone");
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        tag = fresh_tag(engine);
        stored_tags[engine][8 * group + 3] = tag;
        save_context(engine, tag, 3'($urandom));
      end
      wait_quiet(1000, "lowest key: entry refilled");
    end
    hint_all_engines(3000, "lowest key end");
  endtask

  // Age that an entry should hold, counted in later saves into the store.
  // This holds only while no save is written around.
  function automatic int expected_age(int engine, logic [23:0] tag);
    bit [31:0] key;
    int        age;
    key = key_of(engine, tag);
    if (!board.exists(key)) begin
      return -1;
    end
    age = saves_taken[engine] - 1 - board[key].allocation;
    return age > 255 ? 255 : age;
  endfunction

  // Every engine saves and refills one context after another until it has
  // taken count more saves into its store.
  task automatic churn_store(int count, string where);
    int first [ENGINE_COUNT];
    int waited;
    bit behind;
    @(negedge core_clk);
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      first[engine] = saves_taken[engine];
      generator_defaults(engine);
      generator_save_period[engine] = 8;
      generator_hint_period[engine] = 8;
      generator_phase[engine]       = engine;
      generator_pool_target[engine] = 2;
      generator_hint_age[engine]    = 4;
      generator_hint_oldest[engine] = 1'b1;
      generator_enabled[engine]     = 1'b1;
    end
    waited = 0;
    do begin
      wait_cycles(8);
      waited += 8;
      behind = 1'b0;
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        if (saves_taken[engine] - first[engine] < count) begin
          behind = 1'b1;
        end
      end
      if (waited > 12 * count) begin
        fail_and_stop($sformatf("%s: %0d saves were not taken in %0d cycles", where, count, waited));
      end
    end while (behind);
    drain_generators(2000, where);
  endtask

  // An old entry whose age has saturated at 255 must still leave ahead of
  // an entry of equal priority aged 192 to 254. Three old contexts and one
  // younger are hinted in one cycle, and the younger must leave last. The
  // first pass keeps the old contexts in entries 0 to 20, the second in
  // entries 21 to 31 behind placeholders, so that every entry saturates.
  task automatic age_saturation();
    logic [23:0] old_tags   [ENGINE_COUNT][$];
    logic [23:0] young_tags [ENGINE_COUNT][$];
    logic [23:0] group      [ENGINE_COUNT][4];
    int          group_size [ENGINE_COUNT];
    int          old_count;
    int          young_count;
    int          start;
    int          age;
    logic [23:0] tag;
    for (int pass = 0; pass < 2; pass++) begin
      old_count   = pass == 0 ? 21 : 11;
      young_count = pass == 0 ? 7 : 4;

      // Old contexts, after placeholders in the second pass
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        old_tags[engine].delete();
        young_tags[engine].delete();
        stored_tags[engine].delete();
        if (pass == 1) begin
          fill_store(engine, STORE_DEPTH - old_count);
        end
        for (int index = 0; index < old_count; index++) begin
          tag = fresh_tag(engine);
          old_tags[engine].push_back(tag);
          save_context(engine, tag, 3'd5);
        end
      end
      wait_quiet(2000, "age saturation setup");
      if (pass == 1) begin
        /* verilator unroll_disable */
        for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
          foreach (stored_tags[engine][index]) begin
            hint(engine, stored_tags[engine][index], -1, -1);
          end
          stored_tags[engine].delete();
        end
        wait_quiet(2000, "age saturation placeholders");
      end

      // Younger contexts between two churns
      churn_store(50, "age saturation, first churn");
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        for (int index = 0; index < young_count; index++) begin
          tag = fresh_tag(engine);
          young_tags[engine].push_back(tag);
          save_context(engine, tag, 3'd5);
        end
      end
      wait_quiet(1000, "age saturation, younger contexts");
      churn_store(215, "age saturation, second churn");

      // Three old and one younger context in one cycle
      for (int set = 0; set < young_count; set++) begin
        clear_restore_logs();
        start = cycle + 3;
        /* verilator unroll_disable */
        for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
          group_size[engine] = 0;
          for (int index = 3 * set; index < 3 * set + 3 && index < old_count; index++) begin
            group[engine][group_size[engine]] = old_tags[engine][index];
            group_size[engine]++;
          end
          group[engine][group_size[engine]] = young_tags[engine][set];
          group_size[engine]++;
          for (int index = 0; index < group_size[engine]; index++) begin
            age = expected_age(engine, group[engine][index]);
            if (index < group_size[engine] - 1 ? age != 255 : (age < 192 || age > 254)) begin
              fail($sformatf("bench: engine %0d tag %h would be %0d cycles old", engine, group[engine][index], age));
            end
            hint(engine, group[engine][index], index, start + engine);
          end
        end
        wait_quiet(1000, "saturated ages");
        /* verilator unroll_disable */
        for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
          for (int index = 0; index < group_size[engine]; index++) begin
            if (restore_log[engine].size() != group_size[engine]
                || restore_log[engine][index].tag != group[engine][index]) begin
              fail($sformatf("engine %0d pass %0d set %0d: a saturated age lost to a younger entry of equal priority",
                             engine, pass, set));
              break;
            end
          end
        end
      end
    end
  endtask

  task automatic test_contention();
    selection_order(0);
    selection_order(1);
    lowest_key_alone();
    check_registers("selection order");
    gapped_saves();
    four_in_one_cycle(0, 7, 0, 3, 5);
    four_in_one_cycle(0, 2, 2, 2, 2);
    four_in_one_cycle(0, 1, 4, 4, 1);
    four_in_one_cycle(0, 0, 0, 7, 7);
    four_in_one_cycle(3, 6, 6, 1, 7);
    four_in_one_cycle(7, 0, 1, 2, 3);
    same_tag_twice(0);
    same_tag_twice(5);
    restore_held(0);
    restore_held(2);
    hint_all_engines(3000, "contention end");
    age_saturation();
    check_registers("contention");
  endtask

  // ==========================================================================
  // Run: overflow
  // ==========================================================================
  task automatic expect_written(int engine, logic [23:0] tag, bit written, string where);
    if (context_written(engine, tag) != written) begin
      fail($sformatf("%s: engine %0d tag %h %s written around", where, engine, tag, written ? "was not" : "was"));
    end
  endtask

  function automatic int restored_how(int engine, logic [23:0] tag);
    foreach (restore_log[engine][index]) begin
      if (restore_log[engine][index].tag == tag) begin
        return restore_log[engine][index].fetched ? 1 : 0;
      end
    end
    return -1;
  endfunction

  // A second engine keeps writing around and fetching while engine 0
  // saves with a gap after beat 0 and is hinted just after it.
  task automatic fetch_behind_gap(int hint_delay, int gap1, int gap2, int gap3);
    save_job_t   job;
    logic [23:0] tag;
    int          progress;
    tag = fresh_tag(0);
    job = make_job(0, tag, 3'd6, 0, 0, gap1, gap2, gap3);
    job.hint_delay = hint_delay;
    progress = restore_log[1].size();
    save_jobs[0].push_back(job);
    wait_engine_idle(0, 600, "fetch behind a gap");
    if (restored_how(0, tag) != 1) begin
      fail($sformatf("engine 0 tag %h did not come back through cluster memory", tag));
    end
    wait_cycles(150);
    if (restore_log[1].size() < progress + 4) begin
      fail($sformatf("engine 1 restored only %0d contexts while engine 0 fetched", restore_log[1].size() - progress));
    end
  endtask

  function automatic bit any_accepted(logic [23:0] tags [ENGINE_COUNT]);
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      if (has_context(engine, tags[engine])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The limit in every partition: with every store full, a limit of 0 holds
  // every save port, 15 lets 15 records in, and 16 the last one.
  task automatic limits_everywhere();
    logic [23:0] held [ENGINE_COUNT];
    set_limit(0, "OVERFLOW_LIMIT of 0 everywhere");
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      around_tags[engine].delete();
      write_around(engine, 1);
      held[engine] = around_tags[engine][0];
    end
    wait_cycles(40);
    if (any_accepted(held)) begin
      fail("a save was taken with a limit of 0 and a full store");
    end
    set_limit(15, "OVERFLOW_LIMIT of 15 everywhere");
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      write_around(engine, 14);
    end
    wait_quiet(4000, "fifteen records everywhere");
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      write_around(engine, 1);
      held[engine] = around_tags[engine][15];
    end
    wait_cycles(40);
    if (any_accepted(held)) begin
      fail("a save was taken with fifteen records at a limit of 15");
    end
    set_limit(16, "OVERFLOW_LIMIT of 16 everywhere");
    wait_quiet(2000, "sixteen records everywhere");
    check_registers("every record in use");
  endtask

  // A record freed by its fetch's last beat in the cycle in which another
  // is allocated. The fill and beat 0 of the save are placed 0 to 11 cycles
  // apart, because the depth of the fill path does not show at the ports.
  task automatic record_free_meets_allocation();
    logic [23:0] tag;
    int          base;
    for (int offset = 0; offset < 12; offset++) begin
      @(negedge core_clk);
      base = cycle + 80;
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        response_at_edge[engine] = base + 8 * engine;
        hint(engine, around_tags[engine].pop_front(), -1, -1);
        tag = fresh_tag(engine);
        around_tags[engine].push_back(tag);
        save_context_with_gaps(engine, tag, 3'($urandom), base + 8 * engine + offset, 0, 0, 0, 0);
      end
      wait_quiet(2000, "record freed as another is allocated");
    end
    check_registers("records freed as others are allocated");
  endtask

  // A hint for an older record while a new write-around waits for its
  // beats after a gap.
  task automatic fetch_beside_gapped_write_around();
    logic [23:0] tag;
    int          start;
    for (int round = 0; round < 4; round++) begin
      @(negedge core_clk);
      start = cycle + 4;
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        tag = fresh_tag(engine);
        save_context_with_gaps(engine, tag, 3'($urandom), start, 0, 12, 0, 0);
        hint(engine, around_tags[engine][2 * round + engine % 2], engine % LANE_COUNT, start + 3 + engine / LANE_COUNT);
        around_tags[engine].delete(2 * round + engine % 2);
        around_tags[engine].push_back(tag);
      end
      wait_quiet(2000, "fetch beside a gapped write-around");
    end
  endtask

  // Fetches matched in one cycle leave in record order, and fetches matched
  // in the cycle in which a new write-around takes its place, or earlier, go
  // ahead of it. A hint is matched 3 cycles after the edge that samples it,
  // and the write-around is placed in the cycle after its beat 0, so a hint
  // sampled 2 cycles before that beat 0 is the last to go ahead. The new save
  // pauses after beat 1, so the two orders differ at the port. Records are
  // allocated at the lowest free number, so the bench can follow them.
  task automatic fetch_order_against_write_around();
    int          record_of [bit [31:0]];
    bit [15:0]   in_use    [ENGINE_COUNT];
    logic [23:0] hinted    [ENGINE_COUNT][4];
    logic [23:0] newcomer  [ENGINE_COUNT];
    int          lanes     [4];
    int          swap;
    int          pick;
    int          base;
    int          fetch_places [$];
    int          write_place;
    int          last_record;
    logic [23:0] tag;
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      in_use[engine] = '0;
      around_tags[engine].delete();
    end
    for (int offset = -4; offset <= 1; offset++) begin
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        while (around_tags[engine].size() < 15) begin
          write_around(engine, 1);
          for (int index = 0; index < 16; index++) begin
            if (!in_use[engine][index]) begin
              in_use[engine][index] = 1'b1;
              record_of[key_of(engine, around_tags[engine][$])] = index;
              break;
            end
          end
        end
      end
      wait_quiet(3000, "records for the fetch order");
      request_log.delete();
      base = cycle + 10;
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        lanes = '{0, 1, 2, 3};
        for (int index = 3; index > 0; index--) begin
          swap = $urandom_range(index, 0);
          {lanes[index], lanes[swap]} = {lanes[swap], lanes[index]};
        end
        for (int index = 0; index < 4; index++) begin
          pick = $urandom_range(around_tags[engine].size() - 1, 0);
          hinted[engine][index] = around_tags[engine][pick];
          around_tags[engine].delete(pick);
          hint(engine, hinted[engine][index], lanes[index], base + 6 * engine + offset);
        end
        newcomer[engine] = fresh_tag(engine);
        save_context_with_gaps(engine, newcomer[engine], 3'($urandom), base + 6 * engine, 0, 0, 10, 0);
        for (int index = 0; index < 16; index++) begin
          if (!in_use[engine][index]) begin
            in_use[engine][index] = 1'b1;
            record_of[key_of(engine, newcomer[engine])] = index;
            break;
          end
        end
      end
      wait_quiet(3000, "fetch order");
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        fetch_places.delete();
        write_place = -1;
        last_record = -1;
        foreach (request_log[index]) begin
          if (request_log[index].engine == engine) begin
            if (!request_log[index].write) begin
              fetch_places.push_back(index);
              if (record_of[key_of(engine, request_log[index].tag)] < last_record) begin
                fail($sformatf("engine %0d: fetches matched in one cycle left out of record order", engine));
              end
              last_record = record_of[key_of(engine, request_log[index].tag)];
            end else if (request_log[index].tag == newcomer[engine] && request_log[index].beat == 0) begin
              write_place = index;
            end
          end
        end
        if (fetch_places.size() != 4 || write_place < 0) begin
          fail($sformatf("engine %0d: %0d fetches and no new write-around seen", engine, fetch_places.size()));
        end else if (offset <= -2 && fetch_places[3] > write_place) begin
          fail($sformatf("engine %0d: fetches hinted %0d cycles from a save's beat 0 left behind its write-around",
                         engine, offset));
        end else if (offset >= -1 && fetch_places[0] < write_place) begin
          fail($sformatf("engine %0d: fetches hinted %0d cycles from a save's beat 0 left ahead of its write-around",
                         engine, offset));
        end
        for (int index = 0; index < 4; index++) begin
          in_use[engine][record_of[key_of(engine, hinted[engine][index])]] = 1'b0;
        end
        around_tags[engine].push_back(newcomer[engine]);
      end
    end
  endtask

  // R2 and R8 in every partition. Each engine fills its store, takes 16
  // records under the limits above, has them all hinted at once, then writes
  // 16 contexts around with hints 1 to 3 cycles after beat 0, so that each
  // fetch waits behind its own write-around.
  task automatic all_engines_around();
    int start;
    @(negedge core_clk);
    request_ready_percent = 70;
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      fill_store(engine, STORE_DEPTH);
    end
    wait_quiet(3000, "every store full");
    limits_everywhere();
    start = cycle + 4;
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      for (int index = 0; index < RECORD_DEPTH; index++) begin
        hint(engine, around_tags[engine][index], index % LANE_COUNT, start + 4 * engine + index / LANE_COUNT);
      end
      around_tags[engine].delete();
    end
    wait_quiet(8000, "hint burst over every record");
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      for (int index = 0; index < RECORD_DEPTH; index++) begin
        gapped_save(engine, $urandom_range(3, 1), 0, 0, 0);
      end
    end
    wait_quiet(6000, "early hints on every record");
    fetch_order_against_write_around();
    hint_all_engines(4000, "fetch order end");
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      fill_store(engine, STORE_DEPTH);
      write_around(engine, 10);
    end
    wait_quiet(4000, "records for the crossing cases");
    fetch_beside_gapped_write_around();
    request_ready_percent = 100;
    record_free_meets_allocation();
    hint_all_engines(8000, "every store emptied");
  endtask

  // A fetch matched before a write-around's beat 0 is ahead of it, but a
  // held restore keeps beats in the staging buffer, so the fetch cannot ask
  // for its grant. The write-around passes it while the restore is held, and
  // the fetch leaves once the held restore has been taken. Every record in
  // every partition takes the fetch's place once: with records 0 to 14 in
  // use, round k fetches record k and the new write-around takes the lowest
  // free record.
  task automatic fetch_ahead_on_every_record();
    logic [23:0] record_tag  [ENGINE_COUNT][RECORD_DEPTH];
    bit [15:0]   in_use      [ENGINE_COUNT];
    logic [23:0] held        [ENGINE_COUNT];
    logic [23:0] newcomer    [ENGINE_COUNT];
    int          fetch_place;
    int          write_place;
    int          fetch_edge;
    int          held_edge;
    int          free_record;
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      stored_tags[engine].delete();
      around_tags[engine].delete();
      fill_store(engine, STORE_DEPTH);
      write_around(engine, RECORD_DEPTH - 1);
    end
    wait_quiet(4000, "records for the fetch ahead");
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      in_use[engine] = 16'h7FFF;
      for (int record = 0; record < RECORD_DEPTH - 1; record++) begin
        record_tag[engine][record] = around_tags[engine][record];
      end
      around_tags[engine].delete();
    end

    for (int round = 0; round < RECORD_DEPTH; round++) begin
      // Refilled beats held in the staging buffer, the freed entry refilled
      @(negedge core_clk);
      clear_restore_logs();
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        hold_restore[engine] = 1'b1;
        held[engine] = stored_tags[engine].pop_front();
        hint(engine, held[engine], -1, -1);
      end
      wait_cycles(24);
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        fill_store(engine, 1);
      end
      wait_cycles(16);

      // Fetch of record k, then a write-around that passes it
      request_log.delete();
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        hint(engine, record_tag[engine][round], -1, -1);
      end
      wait_cycles(6);
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        newcomer[engine] = fresh_tag(engine);
        save_context(engine, newcomer[engine], 3'($urandom));
      end
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        wait_written(engine, newcomer[engine], 400, "write-around past a fetch behind a held restore");
      end
      wait_cycles(20);
      foreach (request_log[index]) begin
        if (!request_log[index].write) begin
          fail($sformatf("engine %0d sent a fetch while a held restore kept beats in its staging buffer",
                         request_log[index].engine));
        end
      end

      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        hold_restore[engine] = 1'b0;
      end
      wait_quiet(2000, "fetch after a held restore");
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        fetch_place = -1;
        write_place = -1;
        fetch_edge  = -1;
        foreach (request_log[index]) begin
          if (request_log[index].engine == engine) begin
            if (!request_log[index].write && request_log[index].tag == record_tag[engine][round]) begin
              fetch_place = index;
              fetch_edge  = request_log[index].taken_edge;
            end else if (request_log[index].write && request_log[index].tag == newcomer[engine]
                         && request_log[index].beat == 0) begin
              write_place = index;
            end
          end
        end
        held_edge = -1;
        foreach (restore_log[engine][index]) begin
          if (restore_log[engine][index].tag == held[engine]) begin
            held_edge = restore_log[engine][index].first_edge;
          end
        end
        if (fetch_place < 0 || write_place < 0 || write_place > fetch_place) begin
          fail($sformatf("engine %0d record %0d: fetch at place %0d and the write-around that passes it at place %0d",
                         engine, round, fetch_place, write_place));
        end
        if (fetch_place >= 0 && (held_edge < 0 || fetch_edge <= held_edge)) begin
          fail($sformatf("engine %0d record %0d: fetch sent at cycle %0d, the held restore taken from cycle %0d",
                         engine, round, fetch_edge, held_edge));
        end
        free_record = 0;
        while (in_use[engine][free_record]) begin
          free_record++;
        end
        record_tag[engine][free_record] = newcomer[engine];
        in_use[engine][free_record]     = 1'b1;
        in_use[engine][round]           = 1'b0;
      end
    end
    hint_all_engines(4000, "fetch ahead end");
  endtask

  // The hint register reloads all four lane tags whenever any lane is
  // valid, so an idle lane keeps the tag of its last hint. Four threads
  // hinted in one cycle, one on each lane, are refilled and park again
  // under the same tags, which go around the full store into records 4g to
  // 4g+3 while unhinted write-arounds hold the records below. None may be
  // fetched before a hint of its own. Engines e and e+4 take group
  // g = e mod 4 and two lane rotations each, so every record meets every
  // lane.
  task automatic record_waits_for_own_hint();
    logic [23:0] tags [ENGINE_COUNT][4];
    int          rotation;
    int          start;

    // Full stores, records below each group held
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      fill_store(engine, STORE_DEPTH - parked_in_store(engine));
      around_tags[engine].delete();
      write_around(engine, 4 * (engine % 4));
    end
    wait_quiet(3000, "own hint setup");

    for (int round = 0; round < 2; round++) begin
      // Four refills in one cycle, one on each lane
      start = cycle + 4;
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        rotation = 2 * (engine / 4) + round;
        for (int index = 0; index < 4; index++) begin
          tags[engine][index] = stored_tags[engine].pop_front();
          hint(engine, tags[engine][index], (index + rotation) % LANE_COUNT, start + engine);
        end
      end
      wait_quiet(1000, "own hint refills");

      // Same tags parked again behind four fillers, so they go around
      request_log.delete();
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        fill_store(engine, 4);
        for (int index = 0; index < 4; index++) begin
          save_context(engine, tags[engine][index], 3'(index));
        end
      end
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        for (int index = 0; index < 4; index++) begin
          wait_written(engine, tags[engine][index], 1000, "own hint write-arounds");
        end
      end
      wait_cycles(40);
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        rotation = 2 * (engine / 4) + round;
        for (int index = 0; index < 4; index++) begin
          if (!has_context(engine, tags[engine][index])) begin
            fail($sformatf("engine %0d restored tag %h of record %0d, which lane %0d carried before its save, without a hint",
                           engine, tags[engine][index], 4 * (engine % 4) + index, (index + rotation) % LANE_COUNT));
          end
        end
      end
      foreach (request_log[index]) begin
        if (!request_log[index].write) begin
          fail($sformatf("engine %0d fetched tag %h before any hint for its record", request_log[index].engine,
                         request_log[index].tag));
        end
      end

      // Own hints fetch them
      clear_restore_logs();
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        for (int index = 0; index < 4; index++) begin
          hint(engine, tags[engine][index], -1, -1);
        end
      end
      wait_quiet(3000, "own hints");
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        for (int index = 0; index < 4; index++) begin
          if (restored_how(engine, tags[engine][index]) != 1) begin
            fail($sformatf("engine %0d tag %h did not come back through cluster memory", engine,
                           tags[engine][index]));
          end
        end
      end
    end
    hint_all_engines(6000, "own hint end");
    check_registers("own hint end");
  endtask

  // A save whose beat 0 is taken at edge S on an idle port, with a hint for
  // its tag at S-1 or at S-2, into a free entry and then around a full
  // store. The S-1 hint reaches its compare after the save is allocated and
  // finds it. The S-2 hint is compared before that, so it is unknown and the
  // context waits for a hint of its own. The bench books a hint only against
  // a save whose beat 0 is already in, so the S-1 hint is booked here.
  task automatic hint_one_and_two_before_save();
    int          engines [2];
    logic [23:0] tags    [2];
    int          engine;
    int          start;
    int          fetch_place;
    int          write_place;
    int          fetches;
    int          lead;
    bit          full;
    string       where;
    string       route;
    string       counted_from;
    engines = '{2, 7};
    for (int pass = 0; pass < 4; pass++) begin
      lead = 1 + pass % 2;
      full = pass >= 2;
      if (pass == 2) begin
        /* verilator unroll_disable */
        for (int index = 0; index < 2; index++) begin
          fill_store(engines[index], STORE_DEPTH - parked_in_store(engines[index]));
        end
        wait_quiet(2000, "store full for the early hints");
      end
      if (full) begin
        where = $sformatf("hint at S-%0d, full store", lead);
        route = "through cluster memory";
      end else begin
        where = $sformatf("hint at S-%0d, free entry", lead);
        route = "from the SRAM";
      end
      if (lead == 1) begin
        counted_from = "early";
      end else begin
        counted_from = "own";
      end
      clear_restore_logs();
      request_log.delete();

      // Beat 0 at edge S on both engines, each hint on its own lane
      @(negedge core_clk);
      start = cycle + 6;
      for (int index = 0; index < 2; index++) begin
        engine      = engines[index];
        tags[index] = fresh_tag(engine);
        save_context_with_gaps(engine, tags[index], 3'($urandom), start, 0, 0, 0, 0);
        hint(engine, tags[index], (2 * index + pass) % LANE_COUNT, start - lead);
      end
      wait_cycles(start - cycle);
      for (int index = 0; index < 2; index++) begin
        engine = engines[index];
        if (!has_context(engine, tags[index]) || board[key_of(engine, tags[index])].first_save_edge != start) begin
          fail_and_stop($sformatf("%s: engine %0d did not take beat 0 at edge S on an idle save port", where, engine));
        end
        if (lead == 1 && !board[key_of(engine, tags[index])].hinted) begin
          board[key_of(engine, tags[index])].hinted    = 1'b1;
          board[key_of(engine, tags[index])].hint_edge = start - 1;
          pending_restores[engine]++;
          expected_errors[engine] = 1'b0;
        end
      end

      // S-2: nothing moves until the context's own hint
      if (lead == 2) begin
        /* verilator unroll_disable */
        for (int index = 0; index < 2; index++) begin
          if (full) begin
            wait_written(engines[index], tags[index], 400, where);
          end
        end
        wait_cycles(60);
        for (int index = 0; index < 2; index++) begin
          engine = engines[index];
          if (!has_context(engine, tags[index]) || board[key_of(engine, tags[index])].hinted) begin
            fail($sformatf("%s: engine %0d tag %h left without a hint of its own", where, engine, tags[index]));
          end
          if (!expected_errors[engine]) begin
            fail($sformatf("%s: bench did not book engine %0d's hint as unknown", where, engine));
          end
        end
        foreach (request_log[index]) begin
          if (!request_log[index].write) begin
            fail($sformatf("%s: engine %0d fetched tag %h before its own hint", where, request_log[index].engine,
                           request_log[index].tag));
          end
        end
        expect_errors(expected_errors, {where, ", unknown hint"});
        for (int index = 0; index < 2; index++) begin
          hint(engines[index], tags[index], -1, -1);
        end
      end

      // The context comes back once, from the SRAM or through cluster memory
      /* verilator unroll_disable */
      for (int index = 0; index < 2; index++) begin
        engine = engines[index];
        wait_engine_idle(engine, 400, where);
        if (restored_how(engine, tags[index]) != int'(full)) begin
          fail($sformatf("%s: engine %0d tag %h was not restored %s", where, engine, tags[index], route));
        end
        fetches     = 0;
        fetch_place = -1;
        write_place = -1;
        foreach (request_log[place]) begin
          if (request_log[place].engine == engine && request_log[place].tag == tags[index]) begin
            if (!request_log[place].write) begin
              fetches++;
              fetch_place = place;
            end else if (request_log[place].beat == 3) begin
              write_place = place;
            end
          end
        end
        if (fetches != int'(full) || fetch_place < write_place || (full && write_place < 0)) begin
          fail($sformatf("%s: engine %0d sent %0d fetches for tag %h, the last at place %0d, its write-around's beat 3 at %0d",
                         where, engine, fetches, tags[index], fetch_place, write_place));
        end
        $display("%s, engine %0d: restored %s %0d cycles after the %s hint", where, engine, route,
                 latency_of(engine, tags[index]), counted_from);
      end
      expect_errors(expected_errors, {where, ", after the restore"});
    end
    hint_all_engines(4000, "early hints end");
    check_registers("early hints end");
  endtask

  task automatic test_overflow();
    logic [23:0] tag;
    logic [23:0] held_tag;
    int          fetches;
    int          start;

    // Full store, then write-arounds up to the limit
    fill_store(0, STORE_DEPTH);
    wait_quiet(2000, "overflow fill");
    foreach (stored_tags[0][index]) begin
      expect_written(0, stored_tags[0][index], 1'b0, "filling the store");
    end
    write_around(0, RECORD_DEPTH);
    wait_quiet(2000, "overflow write-arounds");
    foreach (around_tags[0][index]) begin
      expect_written(0, around_tags[0][index], 1'b1, "beyond the store");
    end
    check_registers("store and records full");

    // Save port held at the limit, opened by a fetch
    held_tag = fresh_tag(0);
    save_context(0, held_tag, 3'd5);
    expect_save_held(0, held_tag, 60, "records at the limit");
    stray_before_fetch[0] = 2;
    tag = around_tags[0][3];
    around_tags[0].delete(3);
    hint(0, tag, 2, -1);
    wait_save_taken(0, 400, "record freed by a fetch");
    wait_quiet(1000, "fetch through cluster memory");
    expect_written(0, held_tag, 1'b1, "after a record was freed");
    around_tags[0].push_back(held_tag);
    if (restored_how(0, tag) != 1) begin
      fail("the fetched context did not come through cluster memory");
    end

    // A refill frees an entry for the next save
    tag = stored_tags[0].pop_front();
    hint(0, tag, 0, -1);
    wait_engine_idle(0, 200, "refill in a full store");
    tag = fresh_tag(0);
    save_context(0, tag, 3'd1);
    wait_quiet(500, "save into a freed entry");
    expect_written(0, tag, 1'b0, "save after a refill");
    stored_tags[0].push_back(tag);

    // Unknown tag, fetch answered with error, fills that no fetch awaits
    hint(0, fresh_tag(0), 3, -1);
    tag = around_tags[0].pop_front();
    board[key_of(0, tag)].lose_in_memory = 1'b1;
    hint(0, tag, 1, -1);
    wait_quiet(500, "fetch error");
    inject_stray(0, fresh_tag(0), $urandom_range(3, 0), cycle + 2);
    inject_stray(1, fresh_tag(1), $urandom_range(3, 0), cycle + 2);
    wait_quiet(500, "unexpected fills");
    if (expected_errors != 24'h03_01_01) begin
      fail($sformatf("bench expected error bits %h", expected_errors));
    end
    check_registers("overflow errors");
    expect_errors(24'd0, "ERROR after a clearing read");

    // One fetch for a record hinted twice in one cycle
    fetches = expected_fetches;
    tag = around_tags[0].pop_front();
    start = cycle + 3;
    hint(0, tag, 0, start);
    hint(0, tag, 3, start);
    wait_quiet(500, "record hinted twice");
    if (expected_fetches != fetches + 1) begin
      fail($sformatf("a record hinted twice gave %0d fetches", expected_fetches - fetches));
    end

    // R2: a fetch waits behind its own write-around
    fill_store(1, STORE_DEPTH);
    wait_quiet(2000, "second engine fill");
    @(negedge core_clk);
    generator_defaults(1);
    generator_save_percent[1] = 15;
    generator_hint_percent[1] = 15;
    generator_pool_target[1]  = 3;
    generator_enabled[1]      = 1'b1;
    wait_cycles(200);
    fetch_behind_gap(2, 20, 0, 0);
    fetch_behind_gap(1, 9, 4, 6);
    fetch_behind_gap(2, 0, 30, 0);
    drain_generators(2000, "second engine drain");
    check_registers("fetch behind a gap");

    // R8: the limit saturates at the number of records
    expect_write(REGISTER_LIMIT, 32'd31, 1'b0, "OVERFLOW_LIMIT of 31");
    expect_read(REGISTER_LIMIT, 32'd16, 1'b0, "OVERFLOW_LIMIT after writing 31");
    wait_configuration("OVERFLOW_LIMIT of 31");
    write_around(0, RECORD_DEPTH - records_in_use(0));
    wait_quiet(2000, "records refilled");
    check_registers("sixteen records");
    held_tag = fresh_tag(0);
    save_context(0, held_tag, 3'd2);
    expect_save_held(0, held_tag, 40, "sixteen records");
    start = cycle + 4;
    for (int index = 0; index < RECORD_DEPTH + 4; index++) begin
      tag = index < RECORD_DEPTH ? around_tags[0][index] : stored_tags[0][index - RECORD_DEPTH];
      hint(0, tag, index % LANE_COUNT, start + index / LANE_COUNT);
    end
    around_tags[0].delete();
    for (int index = 0; index < 4; index++) begin
      void'(stored_tags[0].pop_front());
    end
    wait_quiet(3000, "hint burst over sixteen records");
    check_registers("after the hint burst");
    hint(0, held_tag, -1, -1);
    wait_quiet(500, "held save restored");

    // A limit of 0, then 1, then 16
    fill_store(0, STORE_DEPTH - parked_in_store(0));
    wait_quiet(1000, "store refilled");
    set_limit(0, "OVERFLOW_LIMIT of 0");
    tag = fresh_tag(0);
    save_context(0, tag, 3'd4);
    expect_save_held(0, tag, 60, "limit 0");
    expect_write(REGISTER_LIMIT, 32'd7, 1'b0, "OVERFLOW_LIMIT of 7");
    set_limit(1, "OVERFLOW_LIMIT of 1 straight after 7");
    wait_save_taken(0, 300, "limit 1");
    tag = fresh_tag(0);
    save_context(0, tag, 3'd4);
    expect_save_held(0, tag, 60, "limit 1");
    set_limit(11, "OVERFLOW_LIMIT of 11");
    wait_save_taken(0, 300, "limit 11");
    write_around(0, 9);
    wait_quiet(1000, "limit 11");
    tag = fresh_tag(0);
    save_context(0, tag, 3'd6);
    expect_save_held(0, tag, 60, "limit 11");
    set_limit(16, "OVERFLOW_LIMIT of 16");
    wait_save_taken(0, 300, "limit 16");
    wait_quiet(1000, "limits");
    check_registers("limits");
    hint_all_engines(4000, "limits end");
    record_waits_for_own_hint();
    hint_one_and_two_before_save();
    all_engines_around();
    fetch_ahead_on_every_record();
    check_registers("overflow end");
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================
  task automatic stall_write_around(int engine, int beat, int length);
    int waited;
    @(negedge core_clk);
    stall_engine     = engine;
    stall_after_beat = beat;
    waited = 0;
    while (!request_stalled) begin
      @(negedge core_clk);
      waited++;
      if (waited > 3000) begin
        fail_and_stop($sformatf("no write-around of engine %0d reached beat %0d", engine, beat));
      end
    end
    wait_cycles(length);
    request_stalled = 1'b0;
  endtask

  // With cluster_request_ready held low, the west-edge queue fills and a
  // write-around waits for its grant in every partition. Refills must go
  // on meanwhile, with the latency of an uncontended hint.
  task automatic refills_beside_waiting_writearounds();
    logic [23:0] tags [ENGINE_COUNT];
    int          start;
    int          latency;
    @(negedge core_clk);
    request_ready_percent = 100;
    response_gap_percent  = 0;
    response_delay        = 0;
    response_delay_spread = 0;
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      ready_percent[engine] = 100;
      stored_tags[engine].delete();
      around_tags[engine].delete();
      fill_store(engine, STORE_DEPTH - parked_in_store(engine));
    end
    wait_quiet(3000, "refills beside write-arounds setup");

    @(negedge core_clk);
    request_ready_percent = 0;
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      write_around(engine, 2);
    end
    wait_cycles(150);
    if (!cluster_request_valid) begin
      fail("bench: no write-around waits at the cluster request port");
    end

    clear_restore_logs();
    start = cycle + 3;
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      tags[engine] = stored_tags[engine].pop_front();
      hint(engine, tags[engine], engine % LANE_COUNT, start + engine / LANE_COUNT);
    end
    wait_cycles(40);
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      latency = latency_of(engine, tags[engine]);
      if (latency > UNCONTENDED_LATENCY) begin
        fail($sformatf("engine %0d: a refill beside a write-around waiting for cluster memory took %0d cycles",
                       engine, latency));
      end
    end

    @(negedge core_clk);
    request_ready_percent = 100;
    wait_quiet(3000, "write-arounds after cluster memory stalled");
  endtask

  task automatic test_backpressure();
    int percents [ENGINE_COUNT];
    percents = '{50, 30, 70, 90, 40, 60, 80, 50};
    @(negedge core_clk);
    request_ready_percent = 50;
    response_gap_percent  = 30;
    response_delay        = 2;
    response_delay_spread = 12;
    response_shuffle      = 1'b1;
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      generator_defaults(engine);
      ready_percent[engine]     = percents[engine];
      generator_save_percent[engine]  = 12;
      generator_hint_percent[engine]  = 12;
      generator_pool_at_beat0[engine] = 1'b1;
      generator_gap_percent[engine]   = 30;
      generator_gap_longest[engine]   = 4;
      generator_pool_target[engine]   = 6;
      if (engine == 0 || engine == 2 || engine == 5 || engine == 7) begin
        generator_fill_target[engine] = STORE_DEPTH + 6;
        generator_pool_target[engine] = STORE_DEPTH + 4;
      end
      generator_enabled[engine] = 1'b1;
    end
    wait_cycles(1500);
    stall_write_around(0, 1, 12);
    wait_cycles(300);
    stall_write_around(2, 2, 60);
    wait_cycles(1200);
    drain_generators(12000, "backpressure drain");
    check_registers("backpressure");
    refills_beside_waiting_writearounds();
    hint_all_engines(4000, "refills beside write-arounds");
    check_registers("refills beside write-arounds");
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================
  function automatic void random_traffic(int first, int last);
    for (int engine = first; engine <= last; engine++) begin
      generator_defaults(engine);
      generator_save_percent[engine] = 10;
      generator_hint_percent[engine] = 10;
      generator_enabled[engine]      = 1'b1;
    end
  endfunction

  // A write to OVERFLOW_LIMIT whose configuration handshake is cut by a core
  // reset. The value must reach the core once it leaves reset, so a full
  // store then takes exactly two write-arounds.
  task automatic limit_written_into_reset(int delay);
    logic        slverr;
    logic [23:0] tag;
    int          first_cycle;
    fork
      apb_write(REGISTER_LIMIT, 32'd2, slverr);
      begin
        wait (apb_psel && apb_penable && apb_pwrite);
        wait_cycles(delay);
        core_reset_begin();
      end
    join
    wait_cycles(40);
    core_reset_end(first_cycle);
    wait_save_ports_ready(50, "limit written into a core reset");
    wait_core_active(1'b1, "limit written into a core reset");
    wait_configuration("limit written into a core reset");
    expect_read(REGISTER_LIMIT, 32'd2, 1'b0, "OVERFLOW_LIMIT written into a core reset");

    stored_tags[0].delete();
    around_tags[0].delete();
    fill_store(0, STORE_DEPTH);
    write_around(0, 2);
    wait_quiet(2000, "limit written into a core reset");
    foreach (around_tags[0][index]) begin
      expect_written(0, around_tags[0][index], 1'b1, "limit written into a core reset");
    end
    tag = fresh_tag(0);
    save_context(0, tag, 3'd1);
    expect_save_held(0, tag, 60, "limit of 2 written into a core reset");
    set_limit(16, "limit back to 16");
    wait_save_taken(0, 300, "limit back to 16");
    hint_all_engines(3000, "limit written into a core reset");
  endtask

  task automatic test_core_reset();
    logic [23:0] around_tag;
    logic [23:0] first_tag;
    logic [23:0] tag;
    logic [31:0] value;
    logic        slverr;
    int          first_cycle;
    int          fetches;

    set_limit(3, "core reset setup");
    @(negedge core_clk);
    random_traffic(3, 7);
    fill_store(0, STORE_DEPTH);
    fill_store(1, STORE_DEPTH);
    fill_store(2, STORE_DEPTH);
    /* verilator unroll_disable */
    for (int engine = 3; engine < ENGINE_COUNT; engine++) begin
      fill_store(engine, STORE_DEPTH - 16);
    end
    wait_engine_idle(0, 2000, "core reset setup");
    wait_engine_idle(1, 100, "core reset setup");

    // R5: reset while beat 1 of a write-around waits at the port
    around_tag = fresh_tag(0);
    stall_engine     = 0;
    stall_after_beat = 0;
    save_context(0, around_tag, 3'd4);
    wait_cycles(60);
    if (!request_stalled) begin
      fail_and_stop("the write-around never left engine 0");
    end
    wait_cycles(3);
    if (!(cluster_request_valid && cluster_request_write && cluster_request_engine == 3'd0
          && cluster_request_tag == around_tag && cluster_request_beat == 2'd1)) begin
      fail("beat 1 of the write-around is not waiting at the port");
    end

    // A core register read that the reset may interrupt
    reset_noise = 1'b1;
    fork
      begin
        apb_read(REGISTER_SAVES, value, slverr);
        if (slverr && value != 32'd0) begin
          fail($sformatf("read interrupted by a core reset returned %h with pslverr", value));
        end
      end
      begin
        repeat (2) @(negedge apb_pclk);
        core_reset_begin();
      end
    join

    // Inside the reset: core registers answer with pslverr, APB ones as usual
    wait_core_active(1'b0, "core reset");
    expect_read(REGISTER_ERROR,       32'd0,    1'b1, "ERROR during core reset");
    expect_read(REGISTER_SAVES,       32'd0,    1'b1, "SAVE_COUNT during core reset");
    expect_read(REGISTER_PARKED_LOW,  32'd0,    1'b1, "PARKED_LOW during core reset");
    expect_read(REGISTER_LIMIT,       32'd3,    1'b0, "OVERFLOW_LIMIT during core reset");
    expect_read(REGISTER_ID,          ID_VALUE, 1'b0, "ID during core reset");
    wait_cycles(10);
    reset_noise = 1'b0;
    wait_cycles(2);

    // Accesses in the first cycle after the reset
    core_reset_end(first_cycle);
    first_tag = fresh_tag(0);
    save_context_with_gaps(0, first_tag, 3'd2, first_cycle, 0, 0, 0, 0);
    save_context_with_gaps(4, fresh_tag(4), 3'd6, first_cycle, 0, 0, 0, 0);
    hint(2, stored_tags[2][0], 0, first_cycle);
    inject_stray(3, fresh_tag(3), 0, first_cycle);
    wait_saved(0, first_tag, 200, "save in the first cycle after reset");
    if (board[key_of(0, first_tag)].first_save_edge < first_cycle + RESET_DELAY) begin
      fail($sformatf("a save offered from edge %0d, the first after the reset, was accepted at edge %0d",
                     first_cycle, board[key_of(0, first_tag)].first_save_edge));
    end
    wait_save_ports_ready(50, "after core reset");

    // R5, R6: pre-reset tags are gone
    hint(0, stored_tags[0][5], 1, -1);
    hint(1, stored_tags[1][2], 2, -1);
    for (int engine = 0; engine < 3; engine++) begin
      stored_tags[engine].delete();
    end
    drain_generators(3000, "after core reset");
    if (expected_errors != 24'h08_00_03) begin
      fail($sformatf("bench expected error bits %h after the reset", expected_errors));
    end
    check_registers("after core reset");

    // R7: the limit written before the reset still holds
    expect_read(REGISTER_LIMIT, 32'd3, 1'b0, "OVERFLOW_LIMIT after core reset");
    expect_read(REGISTER_STATE, 32'd1, 1'b0, "STATE after core reset");
    fill_store(0, STORE_DEPTH - parked_in_store(0));
    wait_quiet(2000, "refill after reset");
    around_tags[0].delete();
    around_tags[0].push_back(around_tag);
    save_context(0, around_tag, 3'd1);
    write_around(0, 2);
    wait_quiet(1000, "write-arounds after reset");
    foreach (around_tags[0][index]) begin
      expect_written(0, around_tags[0][index], 1'b1, "three records after reset");
    end
    tag = fresh_tag(0);
    save_context(0, tag, 3'd3);
    expect_save_held(0, tag, 60, "limit 3 after core reset");
    hint(0, around_tag, 3, -1);
    wait_save_taken(0, 400, "record freed after reset");
    around_tags[0].push_back(tag);
    void'(around_tags[0].pop_front());
    wait_quiet(1000, "same tag written around across the reset");

    // R5: reset with a fetch outstanding, then its answer arrives late
    @(negedge core_clk);
    response_delay = 60;
    fetches = expected_fetches;
    tag = around_tags[0][0];
    hint(0, tag, 0, -1);
    for (int waited = 0; expected_fetches == fetches; waited++) begin
      if (waited > 300) begin
        fail_and_stop("the fetch for the reset case never reached cluster memory");
      end
      @(negedge core_clk);
    end
    wait_cycles(5);
    pulse_core_reset(12, first_cycle);
    response_delay = 0;
    wait_save_ports_ready(50, "after the second core reset");
    for (int beat = 0; beat < 4; beat++) begin
      inject_stray(0, tag, beat, cycle + 2);
    end
    around_tags[0].delete();
    stored_tags[0].delete();
    wait_quiet(500, "stale fetch answer");
    check_registers("stale fetch answer");

    // A short reset in mid-traffic
    @(negedge core_clk);
    random_traffic(0, 7);
    wait_cycles(400);
    pulse_core_reset(8, first_cycle);
    wait_save_ports_ready(50, "after the short reset");
    wait_cycles(500);
    drain_generators(4000, "after the short reset");
    check_registers("after the short reset");

    // R7: a configuration handshake cut by a core reset
    limit_written_into_reset(0);
    limit_written_into_reset(4);
    check_registers("after limits written into a reset");
  endtask

  // ==========================================================================
  // Run: apb_reset
  // ==========================================================================
  // Holds apb_presetn low for some edges while an access is driven into it,
  // then starts a read of address in the first cycle after the reset.
  task automatic apb_reset_then_read(int length, logic [11:0] address, logic [31:0] expected);
    logic [31:0] value;
    int          waited;
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = REGISTER_SAVES;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    repeat (length) begin
      @(posedge apb_pclk);
      if (apb_pready || apb_pslverr || apb_prdata != 32'd0) begin
        fail("APB answered while apb_presetn was low");
      end
    end
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_paddr   = address;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waited = 0;
    @(posedge apb_pclk);
    while (!apb_pready) begin
      waited++;
      if (waited > 200) begin
        fail_and_stop("APB access in the first cycle after reset never completed");
      end
      @(posedge apb_pclk);
    end
    if (apb_prdata != expected || apb_pslverr) begin
      fail($sformatf("read of %h in the first cycle after APB reset gave %h pslverr %b, expected %h",
                     address, apb_prdata, apb_pslverr, expected));
    end
    @(negedge apb_pclk);
    apb_idle_values();
  endtask

  // A core register read is cut by an APB reset in its handshake.
  task automatic apb_reset_in_read(logic [11:0] address, int edges_before, int length);
    @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    repeat (edges_before) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b0;
    @(posedge apb_pclk);
    repeat (length) begin
      @(posedge apb_pclk);
      if (apb_pready || apb_pslverr || apb_prdata != 32'd0) begin
        fail("APB answered while apb_presetn was low");
      end
    end
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_idle_values();
  endtask

  task automatic test_apb_reset();
    logic [23:0] tag;
    logic        slverr;

    set_limit(4, "APB reset setup");
    @(negedge core_clk);
    random_traffic(2, 7);
    fill_store(0, STORE_DEPTH);
    wait_engine_idle(0, 2000, "APB reset setup");
    write_around(0, 4);
    wait_engine_idle(0, 400, "APB reset setup");
    tag = fresh_tag(0);
    save_context(0, tag, 3'd2);
    expect_save_held(0, tag, 60, "limit 4");
    hint(3, fresh_tag(3), 2, -1);

    // APB reset alone in mid-traffic, an access in the first cycle after it
    apb_reset_then_read(6, REGISTER_ID, ID_VALUE);
    expect_read(REGISTER_LIMIT, 32'd16, 1'b0, "OVERFLOW_LIMIT after APB reset");
    wait_configuration("after APB reset");
    wait_save_taken(0, 300, "limit back to 16");
    around_tags[0].push_back(tag);
    write_around(0, RECORD_DEPTH - 5);
    wait_engine_idle(0, 1000, "sixteen records after APB reset");
    tag = fresh_tag(0);
    save_context(0, tag, 3'd2);
    expect_save_held(0, tag, 40, "sixteen records after APB reset");
    hint(0, around_tags[0].pop_front(), -1, -1);
    wait_save_taken(0, 400, "record freed after APB reset");
    around_tags[0].push_back(tag);
    drain_generators(3000, "APB reset traffic");
    check_registers("after APB reset");

    // Cut core register reads, then reads straight after the reset
    apb_reset_in_read(REGISTER_PARKED_LOW, 1, 4);
    expect_read(REGISTER_SAVES, expected_saves, 1'b0, "SAVE_COUNT after a cut read");
    apb_reset_in_read(REGISTER_RECORDS_LOW, 3, 3);
    apb_reset_then_read(3, REGISTER_RESTORES, expected_restores);
    check_registers("after cut reads");

    // APB reset in the configuration handshake
    for (int index = 0; index < 6; index++) begin
      hint(0, around_tags[0].pop_front(), -1, -1);
    end
    wait_quiet(1000, "records freed");
    apb_write(REGISTER_LIMIT, 32'd2, slverr);
    apb_reset_then_read(4, REGISTER_LIMIT, 32'd16);
    wait_configuration("after a reset in the handshake");
    write_around(0, RECORD_DEPTH - records_in_use(0));
    wait_engine_idle(0, 1000, "limit after a reset in the handshake");
    tag = fresh_tag(0);
    save_context(0, tag, 3'd2);
    expect_save_held(0, tag, 40, "limit after a reset in the handshake");
    hint_all_engines(4000, "APB reset end");
    check_registers("APB reset end");
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================
  task automatic test_registers();
    logic [11:0] unmapped [10];
    logic [11:0] read_only [12];
    logic [31:0] limits [12];
    logic [31:0] stored_limits [12];
    logic [23:0] tag;
    logic [31:0] value;
    logic        slverr;

    // ID and OVERFLOW_LIMIT
    expect_read(REGISTER_ID, ID_VALUE, 1'b0, "ID");
    expect_write(REGISTER_ID, 32'h1234_5678, 1'b1, "write to ID");
    expect_read(REGISTER_ID, ID_VALUE, 1'b0, "ID after a write");
    expect_read(REGISTER_LIMIT, 32'd16, 1'b0, "OVERFLOW_LIMIT at reset");
    limits        = '{0, 1, 5, 15, 16, 17, 31, 9, 24, 32'h20, 32'h8000_0003, 16};
    stored_limits = '{0, 1, 5, 15, 16, 16, 16, 9, 16, 16, 16, 16};
    for (int index = 0; index < 12; index++) begin
      set_limit(limits[index], "OVERFLOW_LIMIT");
      expect_read(REGISTER_LIMIT, stored_limits[index], 1'b0, $sformatf("OVERFLOW_LIMIT after writing %h", limits[index]));
    end

    // STATE follows the configuration handshake
    expect_read(REGISTER_STATE, 32'd1, 1'b0, "STATE at rest");
    expect_write(REGISTER_LIMIT, 32'd12, 1'b0, "OVERFLOW_LIMIT");
    expect_read(REGISTER_STATE, 32'd3, 1'b0, "STATE just after a write");
    wait_configuration("STATE");
    expect_read(REGISTER_STATE, 32'd1, 1'b0, "STATE after the handshake");
    set_limit(16, "OVERFLOW_LIMIT back to 16");

    // Unmapped offsets and read-only registers
    unmapped  = '{12'h00C, 12'h038, 12'h03C, 12'h100, 12'h800, 12'hFFC, 12'h005, 12'h012, 12'h027, 12'h036};
    read_only = '{REGISTER_ID, REGISTER_STATE, REGISTER_ERROR, REGISTER_PARKED_LOW, REGISTER_PARKED_HIGH,
                  REGISTER_RECORDS_LOW, REGISTER_RECORDS_HIGH, REGISTER_SAVES, REGISTER_RESTORES,
                  REGISTER_WRITEAROUNDS, REGISTER_FETCHES, REGISTER_DROPPED};
    foreach (unmapped[index]) begin
      expect_read(unmapped[index], 32'd0, 1'b1, "unmapped read");
      expect_write(unmapped[index], $urandom, 1'b1, "unmapped write");
    end
    foreach (read_only[index]) begin
      expect_write(read_only[index], $urandom, 1'b1, "read-only write");
    end
    expect_read(REGISTER_LIMIT, 32'd16, 1'b0, "OVERFLOW_LIMIT after stray writes");

    // Per-engine bytes with a different count in every engine
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      fill_store(engine, 3 * engine + 1);
    end
    wait_quiet(2000, "register traffic");
    check_registers("parked counts");
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      fill_store(engine, STORE_DEPTH - 3 * engine - 1);
    end
    wait_quiet(2000, "full stores");
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      write_around(engine, engine + 1);
    end
    wait_quiet(2000, "records");
    check_registers("record counts");

    // Error bits, sticky through a write, cleared by a read
    hint(0, fresh_tag(0), 0, -1);
    hint(3, fresh_tag(3), 1, -1);
    hint(7, fresh_tag(7), 2, -1);
    tag = around_tags[5].pop_front();
    board[key_of(5, tag)].lose_in_memory = 1'b1;
    hint(5, tag, 3, -1);
    inject_stray(2, fresh_tag(2), 1, cycle + 2);
    inject_stray(6, fresh_tag(6), 3, cycle + 2);
    wait_quiet(500, "errors");
    if (expected_errors != 24'h44_20_89) begin
      fail($sformatf("bench expected error bits %h", expected_errors));
    end
    expect_write(REGISTER_ERROR, 32'hFFFF_FFFF, 1'b1, "write to ERROR");
    check_registers("error bits");
    expect_errors(24'd0, "ERROR after a clearing read");

    // Counters after mixed traffic
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      for (int index = 0; index < 3; index++) begin
        hint(engine, stored_tags[engine].pop_front(), -1, -1);
      end
      if (around_tags[engine].size() > 0) begin
        hint(engine, around_tags[engine].pop_front(), -1, -1);
      end
    end
    wait_quiet(2000, "counter traffic");
    check_registers("counters");
    hint_all_engines(6000, "registers end");
    check_registers("registers end");
  endtask

  // ==========================================================================
  // Run: reviews
  // ==========================================================================
  task automatic hint_pairs_engine0();
    logic [23:0] first_tag;
    logic [23:0] second_tag;
    int          start;
    fill_store(0, 8);
    wait_quiet(500, "pair setup");
    for (int spacing = 1; spacing <= 4; spacing++) begin
      first_tag  = stored_tags[0].pop_front();
      second_tag = stored_tags[0].pop_front();
      start = cycle + 3;
      hint(0, first_tag, spacing % LANE_COUNT, start);
      hint(0, second_tag, (spacing + 1) % LANE_COUNT, start + spacing);
      wait_engine_idle(0, 200, "pair");
      if (latency_of(0, first_tag) > UNCONTENDED_LATENCY || latency_of(0, second_tag) > UNCONTENDED_LATENCY) begin
        fail($sformatf("hints %0d cycles apart took %0d and %0d cycles", spacing,
                       latency_of(0, first_tag), latency_of(0, second_tag)));
      end
    end
  endtask

  // R2 with the store full and nothing else running.
  task automatic gapped_write_around();
    fill_store(0, STORE_DEPTH - parked_in_store(0));
    wait_quiet(2000, "gapped write-around setup");
    gapped_save(0, 2, 20, 0, 0);
    wait_quiet(500, "gapped write-around");
    gapped_save(0, 1, 3, 3, 3);
    gapped_save(0, 2, 0, 0, 0);
    wait_quiet(500, "gapped write-arounds");
    hint_all_engines(3000, "gapped write-around end");
  endtask

  // Ages saturate at 255, after which the lower entry wins a tie. Entry
  // numbers are known only from an empty store, so the case starts with a
  // core reset.
  task automatic age_ties();
    int          first_cycle;
    logic [23:0] first_tag;
    logic [23:0] younger;
    logic [23:0] older;
    int          start;
    pulse_core_reset(10, first_cycle);
    wait_save_ports_ready(50, "age setup");
    for (int round = 0; round < 2; round++) begin
      first_tag = fresh_tag(0);
      older     = fresh_tag(0);
      younger   = fresh_tag(0);
      save_context(0, first_tag, 3'd4);
      save_context(0, older, 3'd4);
      wait_engine_idle(0, 200, "age setup");
      hint(0, first_tag, 0, -1);
      wait_engine_idle(0, 200, "age setup");
      save_context(0, younger, 3'd4);
      wait_engine_idle(0, 200, "age setup");
      if (round == 1) begin
        @(negedge core_clk);
        generator_defaults(0);
        generator_save_period[0] = 8;
        generator_hint_period[0] = 8;
        generator_pool_target[0] = 2;
        generator_hint_age[0]    = 4;
        generator_hint_oldest[0] = 1'b1;
        generator_enabled[0]     = 1'b1;
        wait_cycles(8 * 260);
        drain_generators(1000, "age churn");
      end
      wait_cycles(6);
      restore_log[0].delete();
      start = cycle + 3;
      hint(0, younger, 1, start);
      hint(0, older, 2, start);
      wait_engine_idle(0, 200, "age tie");
      if (restore_log[0].size() != 2 || restore_log[0][0].tag != (round == 0 ? older : younger)) begin
        fail($sformatf("equal priorities %s: the %s entry did not leave first",
                       round == 0 ? "and different ages" : "and saturated ages",
                       round == 0 ? "older" : "lower"));
      end
    end
  endtask

  // M1: hints repeated while a refill waits for staging slots behind a held
  // restore leave each context restored once and raise no error.
  task automatic repeated_hints_held_restore(int engine);
    logic [23:0] tags [3];
    for (int index = 0; index < 3; index++) begin
      tags[index] = fresh_tag(engine);
      save_context(engine, tags[index], 3'(index));
    end
    wait_engine_idle(engine, 300, "held restore setup");
    wait_cycles(6);
    hold_restore[engine] = 1'b1;
    restore_log[engine].delete();
    for (int index = 0; index < 3; index++) begin
      hint(engine, tags[index], index, cycle + 3 + index);
    end
    wait_cycles(30);
    for (int index = 0; index < 10; index++) begin
      hint(engine, tags[1], -1, -1);
      hint(engine, tags[2], -1, -1);
      wait_cycles(3);
    end
    wait_cycles(10);
    hold_restore[engine] = 1'b0;
    wait_engine_idle(engine, 300, "repeated hints during a held restore");
    if (restore_log[engine].size() != 3) begin
      fail($sformatf("engine %0d restored %0d contexts for three hinted again and again", engine,
                     restore_log[engine].size()));
    end
  endtask

  // M2: a second hint for a context swept across the cycle in which its
  // refill frees the entry. The next context saved into that entry must not
  // leave without its own hint. Whether the second hint is unknown hangs on
  // the cycle of the free, so that error bit is left free.
  task automatic hint_at_free(int engine);
    logic [23:0] first_tag;
    logic [23:0] next_tag;
    int          start;
    for (int spacing = 3; spacing <= 14; spacing++) begin
      first_tag = fresh_tag(engine);
      save_context(engine, first_tag, 3'd2);
      wait_engine_idle(engine, 200, "hint at the free");
      wait_cycles(6);
      start = cycle + 3;
      hint(engine, first_tag, 0, start);
      hint(engine, first_tag, 1, start + spacing);
      error_free[engine] = 1'b1;
      wait_engine_idle(engine, 200, "hint at the free");
      next_tag = fresh_tag(engine);
      save_context(engine, next_tag, 3'd2);
      wait_cycles(40);
      hint(engine, next_tag, 2, -1);
      wait_engine_idle(engine, 200, "save after a hint at the free");
    end
    expect_errors(expected_errors, "hints at the free");
  endtask

  // M4: a hint for a context whose second half waits behind another refill.
  task automatic half_written_entry(int engine);
    logic [23:0] parked_tag;
    logic [23:0] tag;
    int          start;
    for (int delay = 1; delay <= 5; delay++) begin
      parked_tag = fresh_tag(engine);
      save_context(engine, parked_tag, 3'd7);
      wait_engine_idle(engine, 200, "half-written entry setup");
      wait_cycles(6);
      tag   = fresh_tag(engine);
      start = cycle + 4;
      save_context_with_gaps(engine, tag, 3'd1, start, 0, 0, 0, 0);
      hint(engine, tag, 0, start + delay);
      hint(engine, parked_tag, 1, start + delay);
      wait_engine_idle(engine, 200, "half-written entry");
    end
  endtask

  // M6: in every partition, a fetch at the head of the spill channel is not
  // starved by a stream of refills.
  task automatic fetch_behind_refills();
    logic [23:0] record_tag [ENGINE_COUNT];
    int          start;
    int          position;
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      fill_store(engine, STORE_DEPTH - parked_in_store(engine));
    end
    wait_quiet(3000, "fetch behind refills setup");
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      around_tags[engine].delete();
      write_around(engine, 1);
    end
    wait_quiet(1000, "fetch behind refills setup");
    clear_restore_logs();
    start = cycle + 3;
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      record_tag[engine] = around_tags[engine].pop_front();
      for (int index = 0; index < 12; index++) begin
        hint_from(engine, stored_tags[engine].pop_front(), start + 4 * index);
      end
      hint_from(engine, record_tag[engine], start + 2);
    end
    wait_quiet(2000, "fetch behind refills");
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      position = -1;
      foreach (restore_log[engine][index]) begin
        if (restore_log[engine][index].tag == record_tag[engine]) begin
          position = index;
        end
      end
      if (position < 0 || position > 6) begin
        fail($sformatf("engine %0d: the fetched context left at place %0d of 13 behind a stream of refills",
                       engine, position));
      end
    end
  endtask

  // A fetch leaves only once the whole staging buffer is free, so none may
  // be sent while a held restore keeps refilled beats in it.
  task automatic fetch_waits_for_staging();
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      fill_store(engine, STORE_DEPTH - parked_in_store(engine));
    end
    wait_quiet(3000, "fetch and staging setup");
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      around_tags[engine].delete();
      write_around(engine, 1);
    end
    wait_quiet(1000, "fetch and staging setup");
    request_log.delete();
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      hold_restore[engine] = 1'b1;
      hint(engine, stored_tags[engine].pop_front(), -1, -1);
      hint(engine, stored_tags[engine].pop_front(), -1, -1);
    end
    wait_cycles(30);
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      hint(engine, around_tags[engine].pop_front(), -1, -1);
    end
    wait_cycles(40);
    foreach (request_log[index]) begin
      if (!request_log[index].write) begin
        fail($sformatf("engine %0d sent a fetch while its staging buffer held refilled beats",
                       request_log[index].engine));
      end
    end
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      hold_restore[engine] = 1'b0;
    end
    wait_quiet(2000, "fetch after the staging buffer drained");
  endtask

  // M7: the shortest core reset, with a save offered from the first cycle
  // after it.
  task automatic shortest_reset(int engine);
    logic [23:0] tag;
    int          first_cycle;
    pulse_core_reset(4, first_cycle);
    tag = fresh_tag(engine);
    save_context_with_gaps(engine, tag, 3'd3, first_cycle, 0, 0, 0, 0);
    wait_saved(engine, tag, 100, "save after the shortest reset");
    if (board[key_of(engine, tag)].first_save_edge < first_cycle + RESET_DELAY) begin
      fail($sformatf("a save offered from edge %0d was accepted at edge %0d", first_cycle,
                     board[key_of(engine, tag)].first_save_edge));
    end
    hint(engine, tag, 0, -1);
    wait_quiet(500, "shortest reset");
    check_registers("after the shortest reset");
  endtask

  // S1: a refill that waits for a staging slot must leave the SRAM to the
  // save halves, because the engine takes restore beats only once its next
  // save is in. Refill B is held whole in the restore slice and staging
  // slots 2 and 3, refill C has read rows 0 and 1 and waits for slot 2, the
  // second half of save S1 waits in the spill buffer and beats 2 and 3 of
  // save S2 wait for it. Every save and restore must then finish in bound.
  task automatic refill_waits_for_save(int engine);
    logic [23:0] held_tag;
    logic [23:0] waiting_tag;
    logic [23:0] deferred_tag;
    logic [23:0] next_tag;
    int          start;
    int          deferred_done;
    int          next_done;
    int          held_shown;
    int          next_beats_shown;
    int          held_first;
    int          held_last;
    int          waiting_first;
    int          waiting_last;
    held_tag     = fresh_tag(engine);
    waiting_tag  = fresh_tag(engine);
    deferred_tag = fresh_tag(engine);
    next_tag     = fresh_tag(engine);
    save_context(engine, held_tag, 3'd6);
    save_context(engine, waiting_tag, 3'd2);
    wait_engine_idle(engine, 300, "refill beside save setup");
    wait_cycles(6);
    clear_restore_logs();

    // Hints at edge start reach the SRAM from start+6, so the second half
    // of S1 is in the spill buffer just as refill B starts.
    restore_after_save[engine] = 1'b1;
    if (review_fault == "restore_held") begin
      hold_restore[engine] = 1'b1;
    end
    start = cycle + 12;
    save_context_with_gaps(engine, deferred_tag, 3'd1, start - 6, 0, 0, 8, 0);
    save_context(engine, next_tag, 3'd5);
    hint(engine, held_tag, 0, start);
    hint(engine, waiting_tag, 1, start);

    deferred_done    = -1;
    next_done        = -1;
    held_shown       = -1;
    next_beats_shown = -1;
    while (deferred_done < 0 || next_done < 0 || restore_log[engine].size() < 2) begin
      @(negedge core_clk);
      if (deferred_done < 0 && context_saved(engine, deferred_tag)) begin
        deferred_done = cycle;
      end
      if (next_done < 0 && context_saved(engine, next_tag)) begin
        next_done = cycle;
      end
      if (held_shown < 0 && restore_valid[engine] && restore_tag[engine] == held_tag) begin
        held_shown       = cycle;
        next_beats_shown = has_context(engine, next_tag) ? board[key_of(engine, next_tag)].beats_saved : 0;
      end
      if (cycle > start + REFILL_SAVE_BOUND) begin
        fail_and_stop($sformatf("engine %0d hangs: %0d cycles after the hints, S1 %s, S2 %s, %0d of 2 restores delivered",
                                engine, cycle - start, deferred_done < 0 ? "unfinished" : "saved",
                                next_done < 0 ? "unfinished" : "saved", restore_log[engine].size()));
      end
    end
    restore_after_save[engine] = 1'b0;

    held_first    = restore_log[engine][0].first_edge;
    held_last     = restore_log[engine][0].last_edge;
    waiting_first = restore_log[engine][1].first_edge;
    waiting_last  = restore_log[engine][1].last_edge;
    $display("refill beside save, engine %0d: S1 saved at +%0d, S2 saved at +%0d, B shown at +%0d with S2 at %0d beats, B +%0d to +%0d, C +%0d to +%0d, bound %0d",
             engine, deferred_done - start, next_done - start, held_shown - start, next_beats_shown,
             held_first - start, held_last - start, waiting_first - start, waiting_last - start, REFILL_SAVE_BOUND);

    // The case holds only if B waited at the port while S2 stood at beat 2,
    // and C's rows 0 and 1 were read while B held the slots.
    if (restore_log[engine][0].tag != held_tag || restore_log[engine][1].tag != waiting_tag) begin
      fail($sformatf("engine %0d restored %h then %h, expected B %h then C %h", engine,
                     restore_log[engine][0].tag, restore_log[engine][1].tag, held_tag, waiting_tag));
    end
    if (held_shown < 0 || next_beats_shown != 2 || held_first <= next_done) begin
      fail($sformatf("engine %0d: B was not held at the port with S2 at beat 2 (S2 had %0d beats)", engine,
                     next_beats_shown));
    end
    if (waiting_first != held_last + 1) begin
      fail($sformatf("engine %0d: C's first beat at +%0d did not follow B's last at +%0d", engine,
                     waiting_first - start, held_last - start));
    end
  endtask

  // S2: a fetch under the full swap rate of one engine, with three parked
  // contexts always waking, for each phase of the hint against the
  // engine's 8-cycle swap. Every refilled context is priority 0 and every
  // fetched one priority 7.
  task automatic fetch_under_full_load(int engine);
    logic [23:0] stored [$];
    logic [23:0] records [$];
    logic [23:0] tag;
    int          phase_base;
    int          start;
    int          fetch_edge;
    int          fetch_latency;
    int          worst_fetch;
    int          worst_restore;
    int          backlog;
    int          position;
    int          issue_bound;
    int          restore_bound;

    // Records: a full store, eight write-arounds, then the store emptied
    /* verilator unroll_disable */
    for (int index = parked_in_store(engine); index < STORE_DEPTH; index++) begin
      tag = fresh_tag(engine);
      stored.push_back(tag);
      save_context(engine, tag, 3'd0);
    end
    wait_quiet(2000, "fetch under load setup");
    for (int phase = 0; phase < 8; phase++) begin
      tag = fresh_tag(engine);
      records.push_back(tag);
      save_context(engine, tag, 3'd7);
    end
    wait_quiet(1000, "fetch under load setup");
    @(negedge core_clk);
    foreach (stored[index]) begin
      hint(engine, stored[index], -1, -1);
    end
    wait_quiet(2000, "fetch under load setup");
    if (response_delay == 0 && review_fault == "slow_memory") begin
      response_delay = 40;
    end

    // Bounds from the hint, for column c: compare 3, the refill in progress
    // out of the staging buffer by 12, spill_request by 13, the arbiter
    // 1+c and its grant register 1, cluster_request_valid 4+2c after it, so
    // the fetch leaves by 19+3c. Cluster memory answers in the next cycle
    // with 4 beats, fill pins 2+c later, and the context leaves like a
    // refill 2 cycles after beat 3 with its 4 beats, by 30+4c.
    issue_bound   = 19 + 3 * (engine % 4);
    restore_bound = 30 + 4 * (engine % 4);
    worst_fetch   = 0;
    worst_restore = 0;
    for (int phase = 0; phase < 8; phase++) begin
      @(negedge core_clk);
      generator_defaults(engine);
      generator_save_period[engine] = 8;
      generator_hint_period[engine] = 8;
      generator_phase[engine]       = cycle % 8;
      generator_pool_target[engine] = 8;
      generator_hint_age[engine]    = 8;
      generator_hint_oldest[engine] = 1'b1;
      generator_backlog[engine]     = 4;
      generator_enabled[engine]     = 1'b1;
      phase_base = cycle;
      while (!generator_hint_started[engine]) begin
        @(negedge core_clk);
      end

      wait_cycles(96);

      // The record's hint, phase cycles after a save slot. Refills go ahead
      // of save halves, so a standing backlog drains at the cost of the save
      // rate, and the three extra waking contexts are hinted just before.
      start = cycle + 24 - (cycle - phase_base) % 8 + phase;
      tag   = records.pop_front();
      for (int index = 0; index < 3; index++) begin
        hint(engine, generator_pool_tag[engine].pop_front(), (engine + 2) % LANE_COUNT, start - 8 + index);
        void'(generator_pool_edge[engine].pop_front());
      end
      hint(engine, tag, (engine + 1) % LANE_COUNT, start);
      request_log.delete();
      restore_log[engine].delete();
      backlog    = -1;
      fetch_edge = -1;
      position   = -1;
      while (position < 0) begin
        @(negedge core_clk);
        if (cycle == start) begin
          backlog = pending_restores[engine] - 1;
        end
        foreach (request_log[index]) begin
          if (fetch_edge < 0 && !request_log[index].write && request_log[index].engine == engine
              && request_log[index].tag == tag) begin
            fetch_edge = cycle;
          end
        end
        foreach (restore_log[engine][index]) begin
          if (restore_log[engine][index].tag == tag) begin
            position = index;
          end
        end
        if (cycle > start + restore_bound + 40) begin
          fail_and_stop($sformatf("engine %0d: the context in cluster memory is not restored %0d cycles after its hint (fetch %s)",
                                  engine, cycle - start, fetch_edge < 0 ? "not sent" : "sent"));
        end
      end
      fetch_latency = fetch_edge - start;
      $display("fetch under load, engine %0d phase %0d: %0d waking at the hint, fetch sent at +%0d, restored at +%0d after %0d refills, bounds %0d and %0d",
               engine, phase, backlog, fetch_latency, restore_log[engine][position].latency, position,
               issue_bound, restore_bound);
      if (backlog < 3) begin
        fail($sformatf("engine %0d phase %0d: only %0d contexts were waking at the record's hint", engine, phase, backlog));
      end
      if (fetch_latency > issue_bound) begin
        fail($sformatf("engine %0d phase %0d: fetch sent %0d cycles after its hint, bound %0d", engine, phase,
                       fetch_latency, issue_bound));
      end
      if (restore_log[engine][position].latency > restore_bound) begin
        fail($sformatf("engine %0d phase %0d: fetched context restored %0d cycles after its hint, bound %0d", engine,
                       phase, restore_log[engine][position].latency, restore_bound));
      end
      if (fetch_latency > worst_fetch) begin
        worst_fetch = fetch_latency;
      end
      if (restore_log[engine][position].latency > worst_restore) begin
        worst_restore = restore_log[engine][position].latency;
      end
      drain_generators(1000, "fetch under load");
    end
    response_delay = 0;
    $display("fetch under load, engine %0d: worst fetch +%0d, worst restore +%0d", engine, worst_fetch, worst_restore);
  endtask

  // S3: a core reset at the minimum width in mid-traffic. A write-around
  // waits at the cluster-memory port and a refill at the restore port, and
  // every engine offers a save from the first cycle after the reset, two of
  // them under the tags in flight. Each save must be taken at edge H+4 and
  // kept, and nothing from before the reset may reach cluster memory or a
  // restore port.
  task automatic reset_at_minimum();
    logic [23:0] around_tag;
    logic [23:0] refill_tag;
    logic [23:0] new_tags [ENGINE_COUNT];
    int          length;
    int          first_cycle;
    int          waited;
    bit          all_saved;

    length = RESET_DELAY;
    if (review_fault == "short_reset") begin
      if (!$value$plusargs("review_reset_cycles=%d", length)) begin
        length = 1;
      end
    end
    @(negedge core_clk);
    random_traffic(2, 7);

    // Engine 1: beat 1 of a write-around waits at the port
    fill_store(1, STORE_DEPTH - parked_in_store(1));
    wait_engine_idle(1, 2000, "minimum reset setup");
    around_tag       = fresh_tag(1);
    stall_engine     = 1;
    stall_after_beat = 0;
    save_context(1, around_tag, 3'd4);
    waited = 0;
    while (!(request_stalled && cluster_request_valid && cluster_request_tag == around_tag
             && cluster_request_beat == 2'd1)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 200) begin
        fail_and_stop("minimum reset setup: beat 1 of engine 1's write-around never waited at the port");
      end
    end

    // Engine 0: a refill waits at the restore port
    refill_tag = fresh_tag(0);
    save_context(0, refill_tag, 3'd3);
    wait_saved(0, refill_tag, 200, "minimum reset setup");
    wait_cycles(6);
    hold_restore[0] = 1'b1;
    hint(0, refill_tag, 0, -1);
    waited = 0;
    while (!(restore_valid[0] && restore_tag[0] == refill_tag)) begin
      @(negedge core_clk);
      waited++;
      if (waited > 100) begin
        fail_and_stop("minimum reset setup: engine 0's refill never reached the port");
      end
    end

    pulse_core_reset(length, first_cycle);
    hold_restore[0] = 1'b0;
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      new_tags[engine] = engine == 0 ? refill_tag : engine == 1 ? around_tag : fresh_tag(engine);
      save_context_with_gaps(engine, new_tags[engine], 3'(engine), first_cycle, 0, 0, 0, 0);
    end
    clear_restore_logs();
    waited    = 0;
    all_saved = 1'b0;
    while (!all_saved) begin
      @(negedge core_clk);
      waited++;
      all_saved = 1'b1;
      /* verilator unroll_disable */
      for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
        if (!context_saved(engine, new_tags[engine])) begin
          all_saved = 1'b0;
        end
      end
      if (waited > 100) begin
        fail_and_stop($sformatf("a save offered from the first cycle after a %0d-cycle reset was not taken", length));
      end
    end
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      if (board[key_of(engine, new_tags[engine])].first_save_edge != first_cycle + RESET_DELAY) begin
        fail($sformatf("engine %0d: beat 0 offered from edge H took edge H+%0d, expected H+%0d", engine,
                       board[key_of(engine, new_tags[engine])].first_save_edge - first_cycle, RESET_DELAY));
      end
    end
    $display("minimum reset: core_rst_n low for %0d cycles, every engine's beat 0 taken at edge H+%0d",
             length, board[key_of(0, new_tags[0])].first_save_edge - first_cycle);

    // Only the new contexts come back, each from the SRAM
    hint(0, new_tags[0], 0, -1);
    hint(1, new_tags[1], 1, -1);
    wait_engine_idle(0, 200, "save after the minimum reset");
    wait_engine_idle(1, 200, "save after the minimum reset");
    foreach (request_log[index]) begin
      if (request_log[index].engine < 2) begin
        fail($sformatf("engine %0d sent a %s for tag %h after the reset", request_log[index].engine,
                       request_log[index].write ? "write-around beat" : "fetch", request_log[index].tag));
      end
    end
    /* verilator unroll_disable */
    for (int engine = 0; engine < 2; engine++) begin
      if (restore_log[engine].size() != 1 || restore_log[engine][0].tag != new_tags[engine]
          || restore_log[engine][0].fetched) begin
        fail($sformatf("engine %0d restored %0d contexts after the reset, expected only tag %h from the SRAM",
                       engine, restore_log[engine].size(), new_tags[engine]));
      end
    end
    drain_generators(3000, "minimum reset");
    hint_all_engines(3000, "minimum reset");
    check_registers("after the minimum reset");
  endtask

  task automatic test_reviews();
    int worst;
    if (!$value$plusargs("review_fault=%s", review_fault)) begin
      review_fault = "";
    end
    hint_pairs_engine0();
    gapped_write_around();
    repeated_hints_held_restore(0);
    repeated_hints_held_restore(5);
    hint_at_free(0);
    save_hold_sweep(-4, 2, worst);
    half_written_entry(0);
    half_written_entry(6);
    fetch_behind_refills();
    fetch_waits_for_staging();
    hint_all_engines(3000, "reviews");
    check_registers("reviews");
    shortest_reset(0);
    age_ties();
    wait_quiet(1000, "reviews ages");
    refill_waits_for_save(0);
    refill_waits_for_save(7);
    fetch_under_full_load(3);
    reset_at_minimum();
    wait_quiet(1000, "reviews end");
    check_registers("reviews end");
  endtask

  // ==========================================================================
  // Runs: write_around_past_fetch and limit_below_records
  // ==========================================================================
  // In these runs engine 1 holds the first beat of each restore until a save
  // of its own has been taken for it, so a restore waits for the save port.
  // Cycles are counted from the edge that samples the first hint. The bench
  // checks the order of events and a bound on each, not their exact cycles.
  localparam int HELD_ENGINE = 1;

  function automatic int request_place(int engine, logic [23:0] tag, bit write);
    foreach (request_log[index]) begin
      if (request_log[index].engine == engine && request_log[index].tag == tag
          && request_log[index].write == write && request_log[index].beat == 0) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic int request_edge(int engine, logic [23:0] tag, bit write);
    int place;
    place = request_place(engine, tag, write);
    return place < 0 ? -1 : request_log[place].taken_edge;
  endfunction

  function automatic int restore_edge(int engine, logic [23:0] tag, bit last);
    foreach (restore_log[engine][index]) begin
      if (restore_log[engine][index].tag == tag) begin
        return last ? restore_log[engine][index].last_edge : restore_log[engine][index].first_edge;
      end
    end
    return -1;
  endfunction

  function automatic int save_edge(int engine, logic [23:0] tag, bit last);
    bit [31:0] key;
    key = key_of(engine, tag);
    if (!board.exists(key)) begin
      return -1;
    end
    if (!last) begin
      return board[key].first_save_edge;
    end
    return board[key].beats_saved == 4 ? board[key].last_save_edge : -1;
  endfunction

  // Beat 0 of the context stood at the port at the last edge and was not
  // taken.
  function automatic bit first_beat_held(int engine, logic [23:0] tag);
    return restore_waiting[engine] && restore_tag_seen[engine] == tag && restore_beat[engine] == 0;
  endfunction

  function automatic string edge_text(int edge_number, int base);
    return edge_number < 0 ? "never" : $sformatf("+%0d", edge_number - base);
  endfunction

  // An event that never came is added to the list of missing ones.
  function automatic void check_bound(string where, string what, int edge_number, int base, int bound,
                                      inout string missing);
    if (edge_number < 0) begin
      missing = {missing, missing == "" ? "" : ", ", what};
    end else if (edge_number - base > bound) begin
      fail($sformatf("%s: %s at +%0d, bound %0d", where, what, edge_number - base, bound));
    end
  endfunction

  // A hung case is reported with the partition's own counts and cleared by
  // a core reset, so that the next case starts from an empty cluster.
  task automatic report_hang(int engine, string where, string missing, int base);
    logic [31:0] parked;
    logic [31:0] records;
    logic        slverr;
    int          first_cycle;
    apb_read(engine < 4 ? REGISTER_PARKED_LOW : REGISTER_PARKED_HIGH, parked, slverr);
    apb_read(engine < 4 ? REGISTER_RECORDS_LOW : REGISTER_RECORDS_HIGH, records, slverr);
    fail($sformatf("%s: hangs with no %s in %0d cycles, PARKED reads %0d and RECORDS %0d", where, missing,
                   cycle - base, parked[8 * (engine % 4) +: 8], records[8 * (engine % 4) +: 8]));
    restore_per_save[engine] = 1'b0;
    pulse_core_reset(10, first_cycle);
    wait_save_ports_ready(50, where);
    wait_core_active(1'b1, where);
    set_limit(16, where);
  endtask

  // Every entry is parked and records R0 and R1 have been sent. R0 is
  // fetched and held at the port. A's refill is in progress when R1's hint
  // is compared, so R1's fetch waits for the staging buffer at the head of
  // the spill channel. Save P finds no entry free, because A's row 3 waits
  // behind R0's beats, and its write-around is placed behind R1's fetch. P
  // pays for R0, and A is then held until save S is taken. S's beat 0 needs
  // spill slot 0, which P's write-around holds until it leaves, so the
  // write-around must pass the fetch. Save T pays for R1.
  //
  // Each bound is the cycle given below plus one swap period. A's beat 0 is
  // held from 37, so the write-around asks at 39 and, like a fetch, reaches
  // cluster_request 9 cycles later, at 48. S's beats follow P's out of the
  // spill slots, from 46 to 49, and A's last beat is taken 4 cycles later,
  // at 53. T's beats follow S's, the last at 54. R1's fetch asks once A has
  // left the staging buffer and reaches cluster_request at 63, and R1's last
  // beat is taken 12 cycles after it, at 75, as for a fetch with ready held
  // at 1.
  task automatic write_around_past_fetch();
    logic [23:0] tag_r0;
    logic [23:0] tag_r1;
    logic [23:0] tag_a;
    logic [23:0] tag_p;
    logic [23:0] tag_s;
    logic [23:0] tag_t;
    int          engine;
    int          base;
    int          r0_held;
    int          a_held;
    int          p_taken;
    int          s_first;
    int          s_taken;
    int          t_taken;
    int          r0_fetch;
    int          p_sent;
    int          r1_fetch;
    int          a_first;
    int          a_last;
    int          r1_last;
    string       where;
    string       missing;
    engine = HELD_ENGINE;
    where  = $sformatf("write-around past a fetch, engine %0d", engine);

    // Every entry parked, R0 and R1 sent
    @(negedge core_clk);
    request_ready_percent = 100;
    response_delay        = 0;
    response_delay_spread = 0;
    response_gap_percent  = 0;
    ready_percent[engine] = 100;
    stored_tags[engine].delete();
    around_tags[engine].delete();
    fill_store(engine, STORE_DEPTH);
    wait_quiet(3000, {where, " setup"});
    write_around(engine, 2);
    wait_quiet(1000, {where, " setup"});
    tag_r0 = around_tags[engine][0];
    tag_r1 = around_tags[engine][1];
    tag_a  = stored_tags[engine][0];

    // Hints and saves at fixed cycles
    @(negedge core_clk);
    request_log.delete();
    clear_restore_logs();
    restore_per_save[engine] = 1'b1;
    save_credits[engine]     = 0;
    base  = cycle + 4;
    tag_p = fresh_tag(engine);
    tag_s = fresh_tag(engine);
    tag_t = fresh_tag(engine);
    hint(engine, tag_r0, 0, base);
    hint(engine, tag_a, 1, base + 20);
    hint(engine, tag_r1, 2, base + 24);
    save_context_with_gaps(engine, tag_p, 3'd3, base + 29, 0, 0, 0, 0);
    save_context(engine, tag_s, 3'd5);
    save_context(engine, tag_t, 3'd1);

    r0_held = -1;
    a_held  = -1;
    p_taken = -1;
    s_first = -1;
    s_taken = -1;
    t_taken = -1;
    while (cycle < base + 3000 && (restore_edge(engine, tag_r1, 1'b1) < 0 || restore_edge(engine, tag_a, 1'b1) < 0
                                   || t_taken < 0 || request_place(engine, tag_p, 1'b1) < 0)) begin
      @(negedge core_clk);
      if (r0_held < 0 && first_beat_held(engine, tag_r0)) begin
        r0_held = cycle;
      end
      if (a_held < 0 && first_beat_held(engine, tag_a)) begin
        a_held = cycle;
      end
      if (p_taken < 0) begin
        p_taken = save_edge(engine, tag_p, 1'b1);
      end
      if (s_first < 0) begin
        s_first = save_edge(engine, tag_s, 1'b0);
      end
      if (s_taken < 0) begin
        s_taken = save_edge(engine, tag_s, 1'b1);
      end
      if (t_taken < 0) begin
        t_taken = save_edge(engine, tag_t, 1'b1);
      end
    end
    r0_fetch = request_edge(engine, tag_r0, 1'b0);
    p_sent   = request_edge(engine, tag_p, 1'b1);
    r1_fetch = request_edge(engine, tag_r1, 1'b0);
    a_first  = restore_edge(engine, tag_a, 1'b0);
    a_last   = restore_edge(engine, tag_a, 1'b1);
    r1_last  = restore_edge(engine, tag_r1, 1'b1);
    $display("%s: R0 fetch %s, R0 held from %s, P taken %s, P sent %s, S from %s to %s, A held from %s, A %s to %s, R1 fetch %s, T taken %s, R1 last %s",
             where, edge_text(r0_fetch, base), edge_text(r0_held, base), edge_text(p_taken, base),
             edge_text(p_sent, base), edge_text(s_first, base), edge_text(s_taken, base), edge_text(a_held, base),
             edge_text(a_first, base), edge_text(a_last, base), edge_text(r1_fetch, base), edge_text(t_taken, base),
             edge_text(r1_last, base));

    // The case as set up
    if (request_log.size() == 0 || request_log[0].write || request_log[0].tag != tag_r0) begin
      fail($sformatf("%s: the first request was not R0's fetch", where));
    end
    if (r0_held < 0 || (p_taken >= 0 && r0_held >= p_taken)) begin
      fail($sformatf("%s: R0's beat 0 was not held at the port before save P was taken", where));
    end
    if (p_taken >= 0 && (has_context(engine, tag_r0) || restore_edge(engine, tag_r0, 1'b0) <= p_taken)) begin
      fail($sformatf("%s: R0 was not taken after save P", where));
    end
    if (a_held < 0 || (s_taken >= 0 && a_held >= s_taken)) begin
      fail($sformatf("%s: A's beat 0 was not held at the port before save S was taken", where));
    end

    // The write-around passes the fetch, which leaves after the held restore
    missing = "";
    check_bound(where, "write-around of P at cluster_request", p_sent, base, 48 + 8, missing);
    check_bound(where, "beat 0 of save S", s_first, base, 46 + 8, missing);
    check_bound(where, "beat 3 of save S", s_taken, base, 49 + 8, missing);
    check_bound(where, "last beat of A", a_last, base, 53 + 8, missing);
    check_bound(where, "fetch of R1 at cluster_request", r1_fetch, base, 63 + 8, missing);
    check_bound(where, "last beat of R1", r1_last, base, 75 + 8, missing);
    check_bound(where, "beat 3 of save T", t_taken, base, 54 + 8, missing);
    if (p_sent >= 0 && r1_fetch >= 0 && request_place(engine, tag_p, 1'b1) > request_place(engine, tag_r1, 1'b0)) begin
      fail($sformatf("%s: R1's fetch left ahead of P's write-around", where));
    end
    if (r1_fetch >= 0 && (a_first < 0 || r1_fetch <= a_first)) begin
      fail($sformatf("%s: R1's fetch left before the held restore A was taken", where));
    end
    if (p_taken >= 0 && p_sent < 0 && a_last >= 0 && r1_last >= 0) begin
      fail($sformatf("%s: save P was not written around, so the case was not reached", where));
    end
    if (missing != "") begin
      report_hang(engine, where, missing, base);
      return;
    end
    if (restored_how(engine, tag_r0) != 1 || restored_how(engine, tag_a) != 0 || restored_how(engine, tag_r1) != 1) begin
      fail($sformatf("%s: R0 and R1 must come through cluster memory and A from the SRAM", where));
    end

    restore_per_save[engine] = 1'b0;
    wait_quiet(1000, where);
    check_registers(where);
    hint_all_engines(4000, {where, " end"});
    check_registers({where, " end"});
  endtask

  // Every entry is parked, records R1 to R3 have been sent and
  // OVERFLOW_LIMIT is written below them. R1's fetch frees its record, but
  // two stay in use, not below the limit. R1 is held at the port until save
  // S is taken, and A's refill cannot read its rows 2 and 3 while R1's
  // beats 2 and 3 sit in the staging buffer, so no entry frees. S must take
  // a record on the fetched context's account. Save T pays for A and takes
  // A's entry once its row 3 is read.
  //
  // Each bound is the cycle given below plus one swap period. S is offered
  // from 26 and taken at once on the fetched context's account, its beats
  // from 26 to 29, and R1's beats follow, the last at 33. S's write-around asks at
  // 32 and reaches cluster_request at 41. T's beats follow S's out of the
  // spill slots, the last at 42, and A's last beat is taken at 46.
  task automatic limit_below_records(int limit);
    logic [23:0] tag_r1;
    logic [23:0] tag_a;
    logic [23:0] tag_s;
    logic [23:0] tag_t;
    int          base;
    int          r1_held;
    int          a_held;
    int          s_first;
    int          s_taken;
    int          t_taken;
    int          r1_fetch;
    int          s_sent;
    int          r1_last;
    int          a_last;
    int          engine;
    string       where;
    string       missing;
    engine = HELD_ENGINE;
    where  = $sformatf("limit %0d below three records, engine %0d", limit, engine);

    // Every entry parked, R1 to R3 sent, the limit lowered
    @(negedge core_clk);
    request_ready_percent = 100;
    response_delay        = 0;
    response_delay_spread = 0;
    response_gap_percent  = 0;
    ready_percent[engine] = 100;
    stored_tags[engine].delete();
    around_tags[engine].delete();
    fill_store(engine, STORE_DEPTH);
    wait_quiet(3000, {where, " setup"});
    write_around(engine, 3);
    wait_quiet(1000, {where, " setup"});
    set_limit(limit, where);
    tag_r1 = around_tags[engine][0];
    tag_a  = stored_tags[engine][0];

    // Hints and saves at fixed cycles
    @(negedge core_clk);
    request_log.delete();
    clear_restore_logs();
    restore_per_save[engine] = 1'b1;
    save_credits[engine]     = 0;
    base  = cycle + 4;
    tag_s = fresh_tag(engine);
    tag_t = fresh_tag(engine);
    hint(engine, tag_r1, 0, base);
    hint(engine, tag_a, 1, base + 21);
    save_context_with_gaps(engine, tag_s, 3'd2, base + 26, 0, 0, 0, 0);
    save_context(engine, tag_t, 3'd6);

    r1_held = -1;
    a_held  = -1;
    s_first = -1;
    s_taken = -1;
    t_taken = -1;
    while (cycle < base + 3000 && (restore_edge(engine, tag_r1, 1'b1) < 0 || restore_edge(engine, tag_a, 1'b1) < 0
                                   || t_taken < 0 || request_place(engine, tag_s, 1'b1) < 0)) begin
      @(negedge core_clk);
      if (r1_held < 0 && first_beat_held(engine, tag_r1)) begin
        r1_held = cycle;
      end
      if (a_held < 0 && first_beat_held(engine, tag_a)) begin
        a_held = cycle;
      end
      if (s_first < 0) begin
        s_first = save_edge(engine, tag_s, 1'b0);
      end
      if (s_taken < 0) begin
        s_taken = save_edge(engine, tag_s, 1'b1);
      end
      if (t_taken < 0) begin
        t_taken = save_edge(engine, tag_t, 1'b1);
      end
    end
    r1_fetch = request_edge(engine, tag_r1, 1'b0);
    s_sent   = request_edge(engine, tag_s, 1'b1);
    r1_last  = restore_edge(engine, tag_r1, 1'b1);
    a_last   = restore_edge(engine, tag_a, 1'b1);
    $display("%s: R1 fetch %s, R1 held from %s, S from %s to %s, S sent %s, R1 last %s, A held from %s, T taken %s, A last %s",
             where, edge_text(r1_fetch, base), edge_text(r1_held, base), edge_text(s_first, base),
             edge_text(s_taken, base), edge_text(s_sent, base), edge_text(r1_last, base), edge_text(a_held, base),
             edge_text(t_taken, base), edge_text(a_last, base));

    // The case as set up
    if (request_log.size() == 0 || request_log[0].write || request_log[0].tag != tag_r1) begin
      fail($sformatf("%s: the first request was not R1's fetch", where));
    end
    if (r1_held < 0 || (s_first >= 0 && r1_held >= s_first)) begin
      fail($sformatf("%s: R1's beat 0 was not held at the port before save S's beat 0 was taken", where));
    end

    // S takes a record above the limit, and both contexts come back
    missing = "";
    check_bound(where, "beat 0 of save S", s_first, base, 26 + 8, missing);
    check_bound(where, "beat 3 of save S", s_taken, base, 29 + 8, missing);
    check_bound(where, "last beat of R1", r1_last, base, 33 + 8, missing);
    check_bound(where, "write-around of S at cluster_request", s_sent, base, 41 + 8, missing);
    check_bound(where, "beat 3 of save T", t_taken, base, 42 + 8, missing);
    check_bound(where, "last beat of A", a_last, base, 46 + 8, missing);
    if (missing != "") begin
      report_hang(engine, where, missing, base);
      return;
    end

    restore_per_save[engine] = 1'b0;
    wait_quiet(1000, where);
    check_registers(where);
    set_limit(16, {where, " end"});
    hint_all_engines(4000, {where, " end"});
    check_registers({where, " end"});
  endtask

  // With OVERFLOW_LIMIT written below the records in use, a save may take a
  // record only while a fetched context waits at the restore port. In the
  // first case engine 1 takes fetched context R0 at once, so save S must wait
  // until hint A frees A's entry, however long after the fetch it comes. In
  // the second, R0 and R1 are fetched together and each is held at the port
  // until a save has been taken for it, so saves S1 and S2 each take a
  // record, one while R0 waits and one while R1 waits.
  //
  // R0's fetch reaches cluster_request by 19+3c cycles after its hint and its
  // last beat is taken by 30+4c, as for any fetch, which is 22 and 34 in
  // column 1. S is held for HOLD_SPAN cycles and for a read of RECORDS. A's
  // hint is sampled at 0, its row 3 is read in cycle 9 and frees the entry,
  // and the held beat 0 of S is taken at the second edge after that, at 11.
  // The bound is that cycle plus one swap period.
  localparam int HOLD_SPAN = 300;

  task automatic credit_ends_at_restore();
    logic [23:0] tag_r0;
    logic [23:0] tag_a;
    logic [23:0] tag_s;
    logic [23:0] fetched   [2];
    logic [23:0] saved     [2];
    int          held_from [2];
    int          released  [2];
    int          allocated [2];
    logic [31:0] records;
    logic        slverr;
    int          engine;
    int          column;
    int          base;
    int          offered;
    int          r0_held;
    int          r0_fetch;
    int          r0_last;
    int          s_first;
    int          s_sent;
    int          a_last;
    int          first;
    int          waiting;
    int          in_use;
    string       where;
    string       missing;
    engine = HELD_ENGINE;
    column = engine % 4;

    // ------------------------------------------------------------------------
    // Fetched context taken at once, limit 0 below four records
    // ------------------------------------------------------------------------
    where = $sformatf("limit 0 below four records, fetched context taken at once, engine %0d", engine);
    @(negedge core_clk);
    request_ready_percent = 100;
    response_delay        = 0;
    response_delay_spread = 0;
    response_gap_percent  = 0;
    ready_percent[engine] = 100;
    restore_per_save[engine] = 1'b0;
    stored_tags[engine].delete();
    around_tags[engine].delete();
    fill_store(engine, STORE_DEPTH);
    wait_quiet(3000, {where, " setup"});
    write_around(engine, 4);
    wait_quiet(1000, {where, " setup"});
    set_limit(0, where);
    tag_r0 = around_tags[engine][0];
    tag_a  = stored_tags[engine][0];

    // R0 fetched and taken with ready at 1
    @(negedge core_clk);
    request_log.delete();
    clear_restore_logs();
    base = cycle + 4;
    hint(engine, tag_r0, 0, base);
    r0_held = -1;
    while (cycle < base + 300 && restore_edge(engine, tag_r0, 1'b1) < 0) begin
      @(negedge core_clk);
      if (r0_held < 0 && first_beat_held(engine, tag_r0)) begin
        r0_held = cycle;
      end
    end
    r0_fetch = request_edge(engine, tag_r0, 1'b0);
    r0_last  = restore_edge(engine, tag_r0, 1'b1);
    missing  = "";
    check_bound(where, "fetch of R0 at cluster_request", r0_fetch, base, 19 + 3 * column, missing);
    check_bound(where, "last beat of R0", r0_last, base, 30 + 4 * column, missing);
    if (r0_held >= 0) begin
      fail($sformatf("%s: R0's beat 0 was held at the port at +%0d with ready at 1", where, r0_held - base));
    end
    if (missing != "") begin
      report_hang(engine, where, missing, base);
      return;
    end

    // S offered long after R0 was taken, held with RECORDS unchanged
    wait_cycles(300);
    apb_read(REGISTER_RECORDS_LOW, records, slverr);
    if (slverr || int'(records[8 * engine +: 8]) != 3) begin
      fail($sformatf("%s: RECORDS reads %0d after R0's fetch (pslverr %b), expected 3", where,
                     records[8 * engine +: 8], slverr));
    end
    @(negedge core_clk);
    request_log.delete();
    offered = cycle;
    tag_s   = fresh_tag(engine);
    save_context(engine, tag_s, 3'd4);
    fork
      wait_cycles(HOLD_SPAN);
      apb_read(REGISTER_RECORDS_LOW, records, slverr);
    join
    wait_cycles(1);
    s_first = save_edge(engine, tag_s, 1'b0);
    if (s_first >= 0) begin
      fail($sformatf("%s: beat 0 of save S taken at +%0d from its offer, %0d cycles after R0's last beat, with no fetched context at the port",
                     where, s_first - offered, s_first - r0_last));
    end
    if (request_place(engine, tag_s, 1'b1) >= 0) begin
      fail($sformatf("%s: save S written around at cluster_request at +%0d from its offer", where,
                     request_edge(engine, tag_s, 1'b1) - offered));
    end
    if (slverr || int'(records[8 * engine +: 8]) != 3) begin
      fail($sformatf("%s: RECORDS reads %0d while save S is held (pslverr %b), expected 3", where,
                     records[8 * engine +: 8], slverr));
    end
    $display("%s: R0 fetch %s, R0 last %s, S %s", where, edge_text(r0_fetch, base), edge_text(r0_last, base),
             s_first < 0 ? $sformatf("held for %0d cycles", cycle - offered)
                         : $sformatf("taken at +%0d from its offer", s_first - offered));

    // A's refill frees its entry, which S takes
    @(negedge core_clk);
    base = cycle + 4;
    hint(engine, tag_a, 1, base);
    while (cycle < base + 300 && (save_edge(engine, tag_s, 1'b0) < 0 || restore_edge(engine, tag_a, 1'b1) < 0)) begin
      @(negedge core_clk);
    end
    first   = save_edge(engine, tag_s, 1'b0);
    a_last  = restore_edge(engine, tag_a, 1'b1);
    missing = "";
    if (s_first < 0) begin
      check_bound(where, "beat 0 of save S", first, base, 11 + 8, missing);
    end
    check_bound(where, "last beat of A", a_last, base, 14, missing);
    $display("%s: A hinted, S from %s, A last %s", where, s_first < 0 ? edge_text(first, base) : "before the hint",
             edge_text(a_last, base));
    if (missing != "") begin
      report_hang(engine, where, missing, base);
      return;
    end
    wait_quiet(1000, where);
    s_sent = request_edge(engine, tag_s, 1'b1);
    if (s_first < 0 && s_sent >= 0) begin
      fail($sformatf("%s: save S written around at +%0d after A's hint freed an entry", where, s_sent - base));
    end
    check_registers(where);
    set_limit(16, {where, " end"});
    hint_all_engines(4000, {where, " end"});
    check_registers({where, " end"});

    // ------------------------------------------------------------------------
    // Two fetched contexts, each held for a save, limit 2 below four records
    // ------------------------------------------------------------------------
    where = $sformatf("limit 2 below four records, fetched contexts held for saves, engine %0d", engine);
    @(negedge core_clk);
    stored_tags[engine].delete();
    around_tags[engine].delete();
    fill_store(engine, STORE_DEPTH);
    wait_quiet(3000, {where, " setup"});
    write_around(engine, 4);
    wait_quiet(1000, {where, " setup"});
    set_limit(2, where);
    apb_read(REGISTER_RECORDS_LOW, records, slverr);
    if (slverr || int'(records[8 * engine +: 8]) != 4) begin
      fail($sformatf("%s: RECORDS reads %0d before the first fetch (pslverr %b), expected 4", where,
                     records[8 * engine +: 8], slverr));
    end

    // R0 and R1 hinted, S1 and S2 offered at once
    @(negedge core_clk);
    request_log.delete();
    clear_restore_logs();
    restore_per_save[engine] = 1'b1;
    save_credits[engine]     = 0;
    base       = cycle + 4;
    fetched[0] = around_tags[engine][0];
    fetched[1] = around_tags[engine][1];
    saved[0]   = fresh_tag(engine);
    saved[1]   = fresh_tag(engine);
    hint(engine, fetched[0], 0, base);
    hint(engine, fetched[1], 2, base + 2);
    save_context_with_gaps(engine, saved[0], 3'd3, base, 0, 0, 0, 0);
    save_context(engine, saved[1], 3'd6);
    for (int index = 0; index < 2; index++) begin
      held_from[index] = -1;
      released[index]  = -1;
    end
    while (cycle < base + 400 && (restore_edge(engine, fetched[1], 1'b1) < 0 || restore_edge(engine, fetched[0], 1'b1) < 0
                                  || save_edge(engine, saved[1], 1'b1) < 0 || request_place(engine, saved[1], 1'b1) < 0)) begin
      @(negedge core_clk);
      for (int index = 0; index < 2; index++) begin
        if (held_from[index] < 0 && first_beat_held(engine, fetched[index])) begin
          held_from[index] = cycle;
        end
        if (released[index] < 0 && cluster_response_valid && int'(cluster_response_engine) == engine
            && cluster_response_tag == fetched[index] && cluster_response_beat == 2'd3 && !cluster_response_error) begin
          released[index] = cycle + 2 + column;
        end
      end
    end
    for (int index = 0; index < 2; index++) begin
      allocated[index] = save_edge(engine, saved[index], 1'b0);
    end
    $display("%s: R0 held from %s, freed %s, taken %s; S1 at %s; R1 held from %s, freed %s, taken %s; S2 at %s",
             where, edge_text(held_from[0], base), edge_text(released[0], base),
             edge_text(restore_edge(engine, fetched[0], 1'b0), base), edge_text(allocated[0], base),
             edge_text(held_from[1], base), edge_text(released[1], base),
             edge_text(restore_edge(engine, fetched[1], 1'b0), base), edge_text(allocated[1], base));
    missing = "";
    for (int index = 0; index < 2; index++) begin
      check_bound(where, $sformatf("last beat of R%0d", index), restore_edge(engine, fetched[index], 1'b1), base,
                  300, missing);
      check_bound(where, $sformatf("write-around of S%0d at cluster_request", index + 1),
                  request_edge(engine, saved[index], 1'b1), base, 300, missing);
    end
    if (missing != "") begin
      report_hang(engine, where, missing, base);
      return;
    end

    // Each save allocated while a fetched context waited, and never above four
    for (int index = 0; index < 2; index++) begin
      waiting = -1;
      for (int candidate = 0; candidate < 2; candidate++) begin
        if (held_from[candidate] >= 0 && held_from[candidate] <= allocated[index]
            && allocated[index] <= restore_edge(engine, fetched[candidate], 1'b0)) begin
          waiting = candidate;
        end
      end
      if (waiting < 0) begin
        fail($sformatf("%s: save S%0d took a record at +%0d with no fetched context waiting at the port", where,
                       index + 1, allocated[index] - base));
      end
      in_use = 4;
      for (int other = 0; other < 2; other++) begin
        if (released[other] >= 0 && released[other] < allocated[index]) begin
          in_use--;
        end
        if (allocated[other] <= allocated[index]) begin
          in_use++;
        end
      end
      if (in_use > 4) begin
        fail($sformatf("%s: %0d records in use after save S%0d took one at +%0d, above the 4 in use before the first fetch",
                       where, in_use, index + 1, allocated[index] - base));
      end
    end

    restore_per_save[engine] = 1'b0;
    wait_quiet(1000, where);
    apb_read(REGISTER_RECORDS_LOW, records, slverr);
    if (slverr || int'(records[8 * engine +: 8]) != 4) begin
      fail($sformatf("%s: RECORDS reads %0d after both fetches (pslverr %b), expected 4", where,
                     records[8 * engine +: 8], slverr));
    end
    check_registers(where);
    set_limit(16, {where, " end"});
    hint_all_engines(4000, {where, " end"});
    check_registers({where, " end"});
  endtask

  task automatic test_write_around_past_fetch();
    write_around_past_fetch();
  endtask

  task automatic test_limit_below_records();
    limit_below_records(1);
    limit_below_records(0);
    credit_ends_at_restore();
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  task automatic init_bench();
    cycle           = 0;
    edges_seen      = 0;
    reset_low_edge  = 0;
    reset_high_edge = 0;
    reset_history   = '1;
    models_in_reset = 1'b0;
    reset_noise     = 1'b0;
    idle_noise      = 1'b1;
    failures        = 0;
    core_rst_n_next  = 1'b0;
    core_rst_n_drive = 1'b0;
    core_rst_n       = 1'b0;

    save_valid_next     = '0;
    restore_ready_next  = '0;
    hint_valid_next     = '0;
    request_ready_next  = 1'b0;
    response_valid_next = 1'b0;
    response_engine_next = '0;
    response_tag_next    = '0;
    response_beat_next   = '0;
    response_level_next  = '0;
    response_error_next  = 1'b0;
    response_data_next   = '0;
    /* verilator unroll_disable */
    for (int engine = 0; engine < ENGINE_COUNT; engine++) begin
      save_data_next[engine]  = '0;
      save_tag_next[engine]   = '0;
      save_level_next[engine] = '0;
      save_active[engine]     = 1'b0;
      save_beat[engine]       = 0;
      save_wait[engine]       = 0;
      next_serial[engine]     = 0;
      saves_taken[engine]     = 0;
      pending_restores[engine] = 0;
      restore_beat[engine]    = 0;
      ready_percent[engine]   = 100;
      hold_restore[engine]    = 1'b0;
      restore_after_save[engine] = 1'b0;
      restore_per_save[engine]   = 1'b0;
      save_credits[engine]       = 0;
      restore_waiting[engine] = 1'b0;
      stray_before_fetch[engine] = -1;
      response_at_edge[engine]   = -1;
      generator_defaults(engine);
    end
    for (int lane = 0; lane < LANE_COUNT; lane++) begin
      hint_data_next[lane] = '0;
    end
    save_valid             = '0;
    restore_ready          = '0;
    hint_valid             = '0;
    save_data              = save_data_next;
    save_tag               = save_tag_next;
    save_level             = save_level_next;
    hint_data              = hint_data_next;
    cluster_request_ready  = 1'b0;
    cluster_response_valid = 1'b0;
    cluster_response_engine   = '0;
    cluster_response_tag      = '0;
    cluster_response_beat     = '0;
    cluster_response_priority = '0;
    cluster_response_error    = 1'b0;
    cluster_response_data     = '0;

    response_offered      = -1;
    response_rotation     = 0;
    response_delay        = 0;
    response_delay_spread = 0;
    response_gap_percent  = 0;
    response_shuffle      = 1'b0;
    request_ready_percent = 100;
    stall_engine          = -1;
    stall_after_beat      = -1;
    request_stalled       = 1'b0;
    request_waiting       = 1'b0;
    lane_rotation         = 0;
    dropped_hints         = 0;
    lead_check            = 1'b0;
    worst_lead            = 0;
    window_open           = 1'b0;
    expected_errors       = '0;
    error_free            = '0;
    expected_saves        = 0;
    expected_restores     = 0;
    expected_writearounds = 0;
    expected_fetches      = 0;
    expected_dropped      = 0;

    apb_jobs_issued = 0;
    apb_jobs_done   = 0;
    apb_phase       = 0;
    apb_waited      = 0;
    scan_en     = 1'b0;
    scan_in     = '0;
    apb_presetn = 1'b0;
    apb_idle_values();
  endtask

  function automatic int watchdog_cycles(string name);
    case (name)
      "workload":     return 12000;
      "latency":      return 12000;
      "contention":   return 18000;
      "overflow":     return 36000;
      "backpressure": return 12000;
      "core_reset":   return 12000;
      "apb_reset":    return 12000;
      "registers":    return 16000;
      "reviews":      return 20000;
      "write_around_past_fetch": return 12000;
      "limit_below_records":     return 24000;
      default:        return 1000;
    endcase
  endfunction

  initial begin : run_program
    init_bench();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    power_on();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "contention":   test_contention();
      "overflow":     test_overflow();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "registers":    test_registers();
      "reviews":      test_reviews();
      "write_around_past_fetch": test_write_around_past_fetch();
      "limit_below_records":     test_limit_below_records();
      default:        fail($sformatf("no run is called %s", test_name));
    endcase
    wait_cycles(8);
    note($sformatf("%s finished, %0d hints dropped in reset", test_name, dropped_hints));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

  initial begin : watchdog
    string name;
    int    limit;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    limit = watchdog_cycles(name);
    #(limit * 1.2);
    fail_and_stop($sformatf("watchdog: %s ran past %0d cycles", name, limit));
  end

endmodule

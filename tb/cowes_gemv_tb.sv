module cowes_gemv_tb;
  import cowes_model_pkg::*;

  localparam int LANES = 8;
  localparam int BANKS = 8;
  localparam int SETS = 32;
  localparam int WAYS = 4;
  localparam int ERROR_LIMIT = 20;
  localparam int STALL_LIMIT = 20000;      // core cycles without any handshake
  localparam int CONFIG_BEAT = 63;         // beat number of a token's configuration packet
  localparam int EGRESS_DEPTH = 32;        // core cycles from a delta grant to the port, with margin
  localparam int WINDOW_READY = 47;        // core cycles from a window packet to tready, every lane idle
  localparam string GOLDEN = "tests/cases/return_timeline_golden.txt";

  typedef struct {
    logic [511:0] data;
    logic [2:0]   dest;
    logic         user;
    int           token;                   // -1 for window and other packets
    int           beat;
  } act_beat_t;

  typedef struct {
    logic [255:0] data;
    logic         last;
    int           token;
    int           beat;
  } delta_beat_t;

  typedef struct {
    string  kind;
    int     lane;
    int     index;
    longint cycle;
  } timeline_event_t;

  // CLOCKS AND RESETS
  real  core_period_ns;
  real  noc_period_ns;
  logic core_clk;
  logic noc_clk;
  logic core_rst_n;
  logic noc_rst_n;

  initial begin
    core_period_ns = 1.176;
    noc_period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever #(core_period_ns * 0.5ns) core_clk = ~core_clk;
  end

  initial begin
    noc_clk = 1'b0;
    #0.37ns;
    forever #(noc_period_ns * 0.5ns) noc_clk = ~noc_clk;
  end

  // PORTS
  logic         s_axis_act_tvalid;
  logic         s_axis_act_tready;
  logic [511:0] s_axis_act_tdata;
  logic [2:0]   s_axis_act_tdest;
  logic         s_axis_act_tuser;
  logic         m_axis_delta_tvalid;
  logic         m_axis_delta_tready;
  logic [255:0] m_axis_delta_tdata;
  logic [2:0]   m_axis_delta_tdest;
  logic         m_axis_delta_tlast;
  logic         m_axis_delta_tuser;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         test_mode;
  logic         scan_en;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  cowes_gemv dut (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .noc_clk             (noc_clk),
    .noc_rst_n           (noc_rst_n),
    .s_axis_act_tvalid   (s_axis_act_tvalid),
    .s_axis_act_tready   (s_axis_act_tready),
    .s_axis_act_tdata    (s_axis_act_tdata),
    .s_axis_act_tdest    (s_axis_act_tdest),
    .s_axis_act_tuser    (s_axis_act_tuser),
    .m_axis_delta_tvalid (m_axis_delta_tvalid),
    .m_axis_delta_tready (m_axis_delta_tready),
    .m_axis_delta_tdata  (m_axis_delta_tdata),
    .m_axis_delta_tdest  (m_axis_delta_tdest),
    .m_axis_delta_tlast  (m_axis_delta_tlast),
    .m_axis_delta_tuser  (m_axis_delta_tuser),
    .m_axi_arvalid       (m_axi_arvalid),
    .m_axi_arready       (m_axi_arready),
    .m_axi_araddr        (m_axi_araddr),
    .m_axi_arlen         (m_axi_arlen),
    .m_axi_arsize        (m_axi_arsize),
    .m_axi_arburst       (m_axi_arburst),
    .m_axi_rvalid        (m_axi_rvalid),
    .m_axi_rready        (m_axi_rready),
    .m_axi_rdata         (m_axi_rdata),
    .m_axi_rresp         (m_axi_rresp),
    .m_axi_rlast         (m_axi_rlast),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  cowes_axi_slave host (
    .noc_clk    (noc_clk),
    .noc_rst_n  (noc_rst_n),
    .core_rst_n (core_rst_n),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .araddr     (m_axi_araddr),
    .arlen      (m_axi_arlen),
    .arsize     (m_axi_arsize),
    .arburst    (m_axi_arburst),
    .rvalid     (m_axi_rvalid),
    .rready     (m_axi_rready),
    .rdata      (m_axi_rdata),
    .rresp      (m_axi_rresp),
    .rlast      (m_axi_rlast)
  );

  // BENCH STATE
  string       test_name;
  int          errors;
  longint      core_cycle;
  longint      last_progress;
  longint      cycle_limit;
  longint      host_activity;
  logic        checking;            // reset has acted
  logic        core_reset_seen;     // core_rst_n fell since the last edge
  logic [31:0] run_seed;
  logic [31:0] bench_random;
  logic [31:0] act_random;
  logic [31:0] delta_random;
  logic [3:0]  window;

  // Window timing
  logic        window_idle;          // the next beat finds every lane idle
  logic        window_timing;
  longint      window_taken;

  // Stream settings
  int          act_gap_percent;
  int          act_gap_max;
  int          act_gap;
  int          delta_ready_percent;
  logic        delta_hold;

  // Tokens and expectations
  token_t      tokens[$];
  int          token_round[$];       // 0 measured token, 1 follow-up token, -1 others
  int          deltas_left[$];
  logic        token_lost[$];
  int          tokens_lost;
  act_beat_t   act_queue[$];
  delta_beat_t expected[LANES][$];
  longint      act_cycle[int];       // handshake cycle by token * 64 + beat

  // Statistics
  int          stats_pending[LANES];
  int          tokens_done[LANES];     // since the last core reset
  logic [95:0] stats_log[LANES][$];
  longint      stats_cycle[LANES][$];  // port cycle of each logged beat
  longint      token_end_cycle[LANES]; // port cycle of the lane's last token beat

  // Delta stream checks
  logic        delta_waiting;
  logic [255:0] delta_held_data;
  logic [2:0]  delta_held_dest;
  logic        delta_held_last;
  logic        delta_held_user;
  longint      beat_cycle;                 // last delta or statistics beat
  longint      lane_beat_cycle[LANES];
  longint      stall_cycle;                // last cycle with tvalid and not tready

  // Replacement model
  logic [21:0] cache_tag[BANKS][SETS][WAYS];
  logic        cache_valid[BANKS][SETS][WAYS];
  logic [2:0]  cache_older[BANKS][SETS];  // root, ways 0 and 1, ways 2 and 3

  // Timeline
  timeline_event_t timeline[$];
  logic        timeline_on;

  initial begin
    errors = 0;
    core_cycle = 0;
    last_progress = 0;
    cycle_limit = 400000;
    host_activity = 0;
    checking = 1'b0;
    core_reset_seen = 1'b0;
    run_seed = 32'h1f2e_3d4c;
    bench_random = 32'h7a3c_9e15;
    act_random = 32'h3b1d_2c47;
    delta_random = 32'h5d27_61a9;
    window = 4'h0;
    window_idle = 1'b0;
    window_timing = 1'b0;
    window_taken = 0;
    act_gap_percent = 0;
    act_gap_max = 1;
    act_gap = 0;
    delta_ready_percent = 100;
    delta_hold = 1'b0;
    tokens_lost = 0;
    delta_waiting = 1'b0;
    delta_held_data = '0;
    delta_held_dest = 3'd0;
    delta_held_last = 1'b0;
    delta_held_user = 1'b0;
    beat_cycle = -1000;
    stall_cycle = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      stats_pending[lane] = 0;
      tokens_done[lane] = 0;
      token_end_cycle[lane] = -1000;
      lane_beat_cycle[lane] = -1000;
    end
    timeline_on = 1'b0;
    s_axis_act_tvalid = 1'b0;
    s_axis_act_tdata = '0;
    s_axis_act_tdest = 3'd0;
    s_axis_act_tuser = 1'b0;
    m_axis_delta_tready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 5'd0;
  end

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int random_below(int limit);
    bench_random = next_random(bench_random);
    return int'(bench_random % 32'(limit));
  endfunction

  function automatic int random_between(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic logic [511:0] random_bits();
    logic [511:0] bits;
    for (int i = 0; i < 16; i++) begin
      bench_random = next_random(bench_random);
      bits[32*i +: 32] = bench_random;
    end
    return bits;
  endfunction

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("BENCH FAIL %0t cycle %0d: %s", $time, core_cycle, message);
    if (errors == ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // WATCHDOG
  always @(posedge core_clk) begin
    if (host.last_activity != host_activity) begin
      host_activity = host.last_activity;
      last_progress = core_cycle;
    end
    if (checking && core_cycle - last_progress > STALL_LIMIT) begin
      show_state();
      $display("BENCH FAIL watchdog: no handshake for %0d cycles, %0d beats queued, %0d delta beats expected",
               STALL_LIMIT, act_queue.size(), expected_beats());
      $finish;
    end
    if (core_cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog: run longer than %0d cycles", cycle_limit);
      $finish;
    end
  end

  function automatic void show_state();
    for (int lane = 0; lane < LANES; lane++)
      if (expected[lane].size() > 0)
        $display("lane %0d: token %0d waits for delta beat %0d of %0d", lane, expected[lane][0].token,
                 expected[lane][0].beat, tokens[expected[lane][0].token].output_length / 16);
    if (act_queue.size() > 0)
      $display("stream: %0d beats queued, head for lane %0d token %0d beat %0d, tvalid %0d tready %0d",
               act_queue.size(), act_queue[0].dest, act_queue[0].token, act_queue[0].beat,
               s_axis_act_tvalid, s_axis_act_tready);
    $display("delta: tvalid %0d tready %0d; axi: %0d reads outstanding, arvalid %0d rready %0d",
             m_axis_delta_tvalid, m_axis_delta_tready, host.bursts.size(), m_axi_arvalid, m_axi_rready);
  endfunction

  // ACTIVATION STREAM
  always @(posedge core_clk) begin
    if (window_timing && s_axis_act_tready) begin
      if (core_cycle - window_taken != WINDOW_READY)
        fail($sformatf("s_axis_act_tready rose %0d cycles after a window packet on idle lanes, %0d expected",
                       core_cycle - window_taken, WINDOW_READY));
      window_timing = 1'b0;
    end

    if (s_axis_act_tvalid && s_axis_act_tready && checking) begin
      if (!core_rst_n)
        fail("activation beat taken while core_rst_n is low");
      if (window_idle && s_axis_act_tuser && s_axis_act_tdata[3:0] == 4'd2) begin
        window_timing = 1'b1;
        window_taken = core_cycle;
      end
      window_idle = 1'b0;
      if (act_queue.size() > 0) begin
        act_taken(act_queue[0]);
        void'(act_queue.pop_front());
      end
      last_progress = core_cycle;
      act_random = next_random(act_random);
      if (act_random % 100 < 32'(act_gap_percent)) begin
        act_random = next_random(act_random);
        act_gap = 1 + int'(act_random % 32'(act_gap_max));
      end
    end

    if (act_gap > 0) begin
      act_gap--;
      s_axis_act_tvalid <= 1'b0;
    end else if (act_queue.size() > 0) begin
      s_axis_act_tvalid <= 1'b1;
      s_axis_act_tdata <= act_queue[0].data;
      s_axis_act_tdest <= act_queue[0].dest;
      s_axis_act_tuser <= act_queue[0].user;
    end else begin
      s_axis_act_tvalid <= 1'b0;
    end
  end

  function automatic void act_taken(act_beat_t beat);
    int key;
    if (beat.token < 0)
      return;
    key = beat.token * 64 + (beat.user ? CONFIG_BEAT : beat.beat);
    act_cycle[key] = core_cycle;
    if (timeline_on && token_round[beat.token] >= 0)
      timeline.push_back('{kind: "act", lane: int'(beat.dest),
                           index: token_round[beat.token] * 64 + (beat.user ? CONFIG_BEAT : beat.beat),
                           cycle: core_cycle});
  endfunction

  // DELTA STREAM
  always @(posedge core_clk) begin
    if (m_axis_delta_tvalid && m_axis_delta_tready && checking) begin
      if (!core_rst_n)
        fail("delta beat sent while core_rst_n is low");
      else if (m_axis_delta_tuser)
        stats_taken(m_axis_delta_tdest, m_axis_delta_tlast, m_axis_delta_tdata);
      else
        delta_taken(m_axis_delta_tdest, m_axis_delta_tlast, m_axis_delta_tdata);
      check_spacing(m_axis_delta_tdest);
      last_progress = core_cycle;
    end
    if (!core_rst_n || (m_axis_delta_tvalid && !m_axis_delta_tready))
      stall_cycle = core_cycle;

    if (delta_waiting && core_rst_n && !core_reset_seen
        && (!m_axis_delta_tvalid || m_axis_delta_tdata != delta_held_data
            || m_axis_delta_tdest != delta_held_dest || m_axis_delta_tlast != delta_held_last
            || m_axis_delta_tuser != delta_held_user))
      fail("delta beat withdrawn or changed before it was taken");
    delta_waiting = checking && m_axis_delta_tvalid && !m_axis_delta_tready;
    delta_held_data = m_axis_delta_tdata;
    delta_held_dest = m_axis_delta_tdest;
    delta_held_last = m_axis_delta_tlast;
    delta_held_user = m_axis_delta_tuser;
    core_reset_seen = 1'b0;

    delta_random = next_random(delta_random);
    m_axis_delta_tready <= checking && !delta_hold && delta_random % 100 < 32'(delta_ready_percent);
  end

  // A beat leaves a fixed time after its grant unless the output register stalled, so
  // beats that met no stall keep the grant spacing, four cycles between any two beats and
  // six between two beats of one lane.
  function automatic void check_spacing(logic [2:0] lane);
    if (beat_cycle - stall_cycle > EGRESS_DEPTH && core_cycle - beat_cycle < 4)
      fail($sformatf("delta beats %0d cycles apart, 4 at least", core_cycle - beat_cycle));
    if (lane_beat_cycle[lane] - stall_cycle > EGRESS_DEPTH && core_cycle - lane_beat_cycle[lane] < 6)
      fail($sformatf("lane %0d sent two beats %0d cycles apart, 6 at least", lane, core_cycle - lane_beat_cycle[lane]));
    beat_cycle = core_cycle;
    lane_beat_cycle[lane] = core_cycle;
  endfunction

  function automatic void delta_taken(logic [2:0] lane, logic last, logic [255:0] data);
    delta_beat_t want;
    int          shown;

    if (expected[lane].size() == 0) begin
      fail($sformatf("lane %0d sent a delta beat with none expected", lane));
      return;
    end
    want = expected[lane].pop_front();
    deltas_left[want.token]--;
    if (want.last) begin
      tokens_done[lane]++;
      token_end_cycle[lane] = core_cycle;
    end
    if (timeline_on && token_round[want.token] >= 0)
      timeline.push_back('{kind: "delta", lane: int'(lane), index: token_round[want.token] * 64 + want.beat,
                           cycle: core_cycle});
    if (last != want.last)
      fail($sformatf("lane %0d token %0d beat %0d: tlast %0d, %0d expected", lane, want.token, want.beat, last, want.last));
    if (data != want.data) begin
      shown = 0;
      for (int i = 0; i < 16 && shown < 4; i++)
        if (data[16*i +: 16] != want.data[16*i +: 16]) begin
          fail($sformatf("lane %0d token %0d delta %0d: %04h, %04h expected", lane, want.token,
                         16 * want.beat + i, data[16*i +: 16], want.data[16*i +: 16]));
          shown++;
        end
    end
  endfunction

  // The token count must include every token whose last beat left before the statistics beat.
  function automatic void stats_taken(logic [2:0] lane, logic last, logic [255:0] data);
    if (stats_pending[lane] == 0) begin
      fail($sformatf("lane %0d sent a statistics beat with none requested", lane));
      return;
    end
    stats_pending[lane]--;
    stats_log[lane].push_back(data[95:0]);
    stats_cycle[lane].push_back(core_cycle);
    if (timeline_on)
      timeline.push_back('{kind: "stats", lane: int'(lane), index: stats_log[lane].size() - 1, cycle: core_cycle});
    if (!last)
      fail($sformatf("lane %0d statistics beat without tlast", lane));
    if (data[255:96] != '0)
      fail($sformatf("lane %0d statistics beat has bits set above bit 95", lane));
    if (data[95:64] != 32'(tokens_done[lane]))
      fail($sformatf("lane %0d statistics beat counts %0d tokens, %0d finished", lane, data[95:64], tokens_done[lane]));
  endfunction

  function automatic int expected_beats();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++)
      count += expected[lane].size() + stats_pending[lane];
    return count;
  endfunction

  // RESET CHECKS
  always @(posedge core_clk)
    if (checking && !core_rst_n && (s_axis_act_tready || m_axis_delta_tvalid))
      fail("s_axis_act_tready or m_axis_delta_tvalid high while core_rst_n is low");

  always @(negedge core_rst_n) begin
    checking = 1'b1;
    core_reset_seen = 1'b1;
    window_idle = 1'b1;
    window_timing = 1'b0;
    #1ps;
    if (s_axis_act_tready || m_axis_delta_tvalid)
      fail("s_axis_act_tready or m_axis_delta_tvalid high after core_rst_n asserted");
  end

  // TOKENS
  function automatic logic [32:0] adapter_a(int adapter);
    return 33'h0_0004_0000 + 33'(adapter) * 33'h0_0001_0048;
  endfunction

  function automatic logic [32:0] adapter_b(int adapter);
    return 33'h1_0020_0000 + 33'(adapter) * 33'h0_0000_4a08;
  endfunction

  function automatic int new_token(int lane, int group, logic [7:0] members, int scale,
                                   int input_length, int output_length,
                                   logic [32:0] a_base, logic [32:0] b_base, int kind = ACT_NORMAL);
    token_t token;
    token.lane = lane;
    token.group = group;
    token.members = members;
    token.scale = scale;
    token.input_length = input_length;
    token.output_length = output_length;
    token.a_base = a_base;
    token.b_base = b_base;
    token.act_seed = 32'(mix64({run_seed, 32'(tokens.size())}));
    token.act_kind = kind;
    token.mem_seed = host.mem_seed;
    token.window = window;
    host.add_range(window, a_base, 4 * input_length);
    host.add_range(window, b_base, 4 * output_length);
    tokens.push_back(token);
    token_round.push_back(-1);
    deltas_left.push_back(output_length / 16);
    token_lost.push_back(1'b0);
    return tokens.size() - 1;
  endfunction

  function automatic void push_config(int id);
    token_t      token;
    act_beat_t   beat;
    bf16_t       delta[MAX_LENGTH];
    delta_beat_t want;

    token = tokens[id];
    beat.data = random_bits();
    beat.data[191:0] = '0;
    beat.data[3:0] = 4'd1;
    beat.data[10:8] = 3'(token.group);
    beat.data[23:16] = token.members;
    beat.data[31:24] = 8'(token.scale);
    beat.data[42:32] = 11'(token.input_length);
    beat.data[53:43] = 11'(token.output_length);
    beat.data[96:64] = token.a_base;
    beat.data[160:128] = token.b_base;
    beat.dest = 3'(token.lane);
    beat.user = 1'b1;
    beat.token = id;
    beat.beat = CONFIG_BEAT;
    act_queue.push_back(beat);

    token_deltas(token, delta);
    for (int j = 0; j < token.output_length / 16; j++) begin
      for (int i = 0; i < 16; i++)
        want.data[16*i +: 16] = delta[16 * j + i];
      want.last = (j == token.output_length / 16 - 1);
      want.token = id;
      want.beat = j;
      expected[token.lane].push_back(want);
    end
  endfunction

  function automatic void push_beats(int id, int first, int last);
    act_beat_t beat;
    token_t    token;

    token = tokens[id];
    for (int b = first; b <= last && b < token.input_length / 32; b++) begin
      for (int i = 0; i < 32; i++)
        beat.data[16*i +: 16] = act_value(token.act_seed, token.act_kind, 32 * b + i);
      beat.dest = 3'(token.lane);
      beat.user = 1'b0;
      beat.token = id;
      beat.beat = b;
      act_queue.push_back(beat);
    end
  endfunction

  // Slices of the tokens go out interleaved, two beats at a time
  function automatic void push_interleaved(int ids[$]);
    int longest;
    longest = 0;
    foreach (ids[i])
      if (tokens[ids[i]].input_length / 32 > longest)
        longest = tokens[ids[i]].input_length / 32;
    for (int b = 0; b < longest; b += 2)
      foreach (ids[i])
        push_beats(ids[i], b, b + 1);
  endfunction

  function automatic void push_window(logic [3:0] value);
    act_beat_t beat;
    beat.data = random_bits();
    beat.data[191:0] = '0;
    beat.data[3:0] = 4'd2;
    beat.data[7:4] = value;
    beat.dest = 3'(random_below(LANES));
    beat.user = 1'b1;
    beat.token = -1;
    beat.beat = 0;
    act_queue.push_back(beat);
    window = value;
  endfunction

  function automatic void push_stats(int lane);
    act_beat_t beat;
    beat.data = random_bits();
    beat.data[191:0] = '0;
    beat.data[3:0] = 4'd3;
    beat.dest = 3'(lane);
    beat.user = 1'b1;
    beat.token = -1;
    beat.beat = 0;
    act_queue.push_back(beat);
    stats_pending[lane]++;
  endfunction

  function automatic void push_other_packet(logic [3:0] opcode);
    act_beat_t beat;
    beat.data = random_bits();
    beat.data[3:0] = opcode;
    beat.dest = 3'(random_below(LANES));
    beat.user = 1'b1;
    beat.token = -1;
    beat.beat = 0;
    act_queue.push_back(beat);
  endfunction

  // REPLACEMENT MODEL
  function automatic void cache_clear();
    for (int bank = 0; bank < BANKS; bank++)
      for (int set = 0; set < SETS; set++) begin
        cache_older[bank][set] = 3'b000;
        for (int way = 0; way < WAYS; way++)
          cache_valid[bank][set][way] = 1'b0;
      end
  endfunction

  function automatic void cache_touch(int bank, int set, int way);
    cache_older[bank][set][0] = way < 2;
    if (way < 2)
      cache_older[bank][set][1] = way == 0;
    else
      cache_older[bank][set][2] = way == 2;
  endfunction

  // Returns 1 on a miss, which fills the lowest invalid way or else the pseudo-LRU way
  function automatic logic cache_access(logic [29:0] block);
    int bank;
    int set;
    int victim;
    bank = int'(block[2:0]);
    set = int'(block[7:3]);
    for (int way = 0; way < WAYS; way++)
      if (cache_valid[bank][set][way] && cache_tag[bank][set][way] == block[29:8]) begin
        cache_touch(bank, set, way);
        return 1'b0;
      end
    victim = -1;
    for (int way = WAYS - 1; way >= 0; way--)
      if (!cache_valid[bank][set][way])
        victim = way;
    if (victim < 0)
      victim = cache_older[bank][set][0] ? (cache_older[bank][set][2] ? 3 : 2) : (cache_older[bank][set][1] ? 1 : 0);
    cache_valid[bank][set][victim] = 1'b1;
    cache_tag[bank][set][victim] = block[29:8];
    cache_touch(bank, set, victim);
    return 1'b1;
  endfunction

  function automatic int token_misses(int id);
    token_t token;
    int     misses;
    token = tokens[id];
    misses = 0;
    for (int n = 0; n < 4 * token.input_length; n += 8)
      misses += int'(cache_access(30'((token.a_base + 33'(n)) >> 3)));
    for (int n = 0; n < 4 * token.output_length; n += 8)
      misses += int'(cache_access(30'((token.b_base + 33'(n)) >> 3)));
    return misses;
  endfunction

  // WAITS AND RESETS
  task automatic settle();
    #(core_period_ns * 0.3ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
    settle();
  endtask

  task automatic wait_drained();
    while (act_queue.size() > 0 || expected_beats() > 0)
      @(posedge core_clk);
    settle();
  endtask

  // A token has started once it has sent a delta beat
  task automatic wait_started(int ids[$]);
    foreach (ids[i])
      while (!token_lost[ids[i]] && deltas_left[ids[i]] == tokens[ids[i]].output_length / 16)
        @(posedge core_clk);
    settle();
  endtask

  task automatic wait_quiet();
    wait_drained();
    while (host.bursts.size() > 0)
      @(posedge core_clk);
    wait_cycles(40);
  endtask

  // The stream keeps offering a packet through the reset, so the first cycle after it has an
  // access. The window register returns to 0, so the packet is a window packet unless the
  // next tokens are to read window 0, and then a statistics packet that must count no token.
  task automatic core_reset(int hold_cycles, logic with_noc = 1'b0, logic keep_window = 1'b1);
    int ready_cycles;

    @(posedge core_clk);
    settle();
    core_rst_n = 1'b0;
    if (with_noc)
      noc_rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      foreach (expected[lane][i])
        if (!token_lost[expected[lane][i].token]) begin
          token_lost[expected[lane][i].token] = 1'b1;
          tokens_lost++;
        end
      expected[lane].delete();
      stats_pending[lane] = 0;
      tokens_done[lane] = 0;
    end
    act_queue.delete();
    act_gap = 0;
    if (keep_window) begin
      push_window(window);
    end else begin
      window = 4'h0;
      push_stats(random_below(LANES));
    end
    repeat (hold_cycles) @(posedge core_clk);
    if (with_noc)
      noc_rst_n = 1'b1;
    #(core_period_ns * 0.6ns);
    core_rst_n = 1'b1;
    #1ps;
    $display("core reset released at cycle %0d, %0d tokens lost, %0d reads owed", core_cycle, tokens_lost, host.owed);

    ready_cycles = 0;
    do begin
      @(posedge core_clk);
      ready_cycles++;
    end while (!s_axis_act_tready && ready_cycles < 1000);
    if (ready_cycles != 39)
      fail($sformatf("s_axis_act_tready rose %0d cycles after the core reset, 39 expected", ready_cycles));
  endtask

  task automatic noc_reset(int hold_cycles);
    int outstanding;
    @(posedge noc_clk);
    #(noc_period_ns * 0.4ns);
    outstanding = host.bursts.size();
    noc_rst_n = 1'b0;
    repeat (hold_cycles) @(posedge noc_clk);
    #(noc_period_ns * 0.3ns);
    noc_rst_n = 1'b1;
    $display("noc reset released at cycle %0d, %0d reads were outstanding", core_cycle, outstanding);
  endtask

  task automatic power_up(logic core_first);
    // Both resets fall before the first clock edge, so that no assertion sees the random power-up state.
    core_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    #1ps;
    core_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    #1999ps;
    repeat (12) @(posedge core_clk);
    if (core_first) begin
      #(core_period_ns * 0.6ns);
      core_rst_n = 1'b1;
      repeat (5) @(posedge noc_clk);
      #(noc_period_ns * 0.3ns);
      noc_rst_n = 1'b1;
    end else begin
      #(noc_period_ns * 0.3ns);
      noc_rst_n = 1'b1;
      repeat (3) @(posedge core_clk);
      #(core_period_ns * 0.6ns);
      core_rst_n = 1'b1;
    end
    last_progress = core_cycle;
    wait_cycles(2);
  endtask

  // WORKLOAD
  // A statistics packet behind a token's activations reaches the lane during that token's
  // down-projection, so it reports the token before. The first set of packets ends the
  // warm-up's share of the hit latency, and the second reports the measured token.
  // The slice releases of the measured token are timed at the stream as a cross-check. A
  // lane takes a further beat only when a slice is released, so beat 5 of the measured
  // token is taken at the release of slice 0 and beat 3 of the next token at that of slice 15.
  task automatic run_workload();
    int          warm[$];
    int          measured[$];
    int          follow[$];
    longint      interval;
    longint      longest;
    int          downproj_cycles;
    int          hit_latency;
    logic [95:0] report;
    logic [32:0] a_base;
    logic [32:0] b_base;

    host.latency_min = 40;
    host.latency_max = 60;
    a_base = adapter_a(3);
    b_base = adapter_b(3);
    push_window(4'h5);
    for (int lane = 0; lane < LANES; lane++)
      warm.push_back(new_token(lane, 3, 8'hff, random_between(-4, 4), 1024, 64, a_base, b_base));
    foreach (warm[i])
      push_config(warm[i]);
    push_interleaved(warm);

    for (int lane = 0; lane < LANES; lane++) begin
      measured.push_back(new_token(lane, 3, 8'hff, random_between(-4, 4), 1024, 64, a_base, b_base));
      token_round[measured[lane]] = 0;
    end
    foreach (measured[i])
      push_config(measured[i]);
    push_interleaved(measured);
    for (int lane = 0; lane < LANES; lane++)
      push_stats(lane);

    for (int lane = 0; lane < LANES; lane++) begin
      follow.push_back(new_token(lane, 3, 8'hff, random_between(-4, 4), 1024, 64, a_base, b_base));
      token_round[follow[lane]] = 1;
    end
    foreach (follow[i])
      push_config(follow[i]);
    push_interleaved(follow);
    for (int lane = 0; lane < LANES; lane++)
      push_stats(lane);

    timeline_on = 1'b1;
    wait_quiet();

    downproj_cycles = 0;
    hit_latency = 0;
    longest = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (stats_log[lane].size() != 2) begin
        fail($sformatf("lane %0d sent %0d statistics beats, 2 expected", lane, stats_log[lane].size()));
        continue;
      end
      report = stats_log[lane][1];
      interval = act_cycle[follow[lane] * 64 + 3] - act_cycle[measured[lane] * 64 + 5];
      $display("lane %0d: down-projection %0d cycles, hit latency %0d cycles, %0d misses, slices 0 and 15 released %0d cycles apart",
               lane, report[31:0], report[47:32], report[63:48], interval);
      if (stats_log[lane][0][63:48] == 0)
        fail($sformatf("lane %0d reports no miss for the warm-up token", lane));
      if (report[63:48] != 0)
        fail($sformatf("lane %0d missed %0d times on a warm cache", lane, report[63:48]));
      if (report[47:32] != 16'd9)
        fail($sformatf("lane %0d reports a hit latency of %0d cycles on merged reads, 9 expected", lane, report[47:32]));
      if (report[31:0] != 32'(4 * 1024))
        fail($sformatf("lane %0d reports a down-projection of %0d cycles for 4096 hits, 4096 expected", lane, report[31:0]));
      if (int'(report[31:0]) > downproj_cycles)
        downproj_cycles = int'(report[31:0]);
      if (int'(report[47:32]) > hit_latency)
        hit_latency = int'(report[47:32]);
      if (interval > longest)
        longest = interval;
    end
    $display("slice intervals scaled to sixteen slices: %0d cycles", (longest * 16 + 14) / 15);
    $display("FIGURE downproj_cycles %0d", downproj_cycles);
    $display("FIGURE columns 4");
    $display("FIGURE hit_latency_cycles %0d", hit_latency);
    check_timeline(act_cycle[measured[0] * 64 + 5]);
  endtask

  task automatic check_timeline(longint origin);
    timeline_event_t events[$];
    timeline_event_t golden[$];
    timeline_event_t line;
    int              file;
    int              count;
    int              mismatches;

    foreach (timeline[i])
      if (timeline[i].cycle >= origin) begin
        line = timeline[i];
        line.cycle = timeline[i].cycle - origin;
        events.push_back(line);
      end
    if ($test$plusargs("dump_timeline")) begin
      foreach (events[i])
        $display("TIMELINE %s %0d %0d %0d", events[i].kind, events[i].lane, events[i].index, events[i].cycle);
      return;
    end

    file = $fopen(GOLDEN, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", GOLDEN));
      return;
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%s %d %d %d\n", line.kind, line.lane, line.index, line.cycle);
      if (count != 4)
        break;
      golden.push_back(line);
    end
    $fclose(file);

    if (golden.size() != events.size())
      fail($sformatf("timeline has %0d events, golden %0d", events.size(), golden.size()));
    mismatches = 0;
    for (int i = 0; i < events.size() && i < golden.size(); i++)
      if (events[i].kind != golden[i].kind || events[i].lane != golden[i].lane
          || events[i].index != golden[i].index || events[i].cycle != golden[i].cycle) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("timeline event %0d: %s %0d %0d at %0d, golden %s %0d %0d at %0d", i,
                         events[i].kind, events[i].lane, events[i].index, events[i].cycle,
                         golden[i].kind, golden[i].lane, golden[i].index, golden[i].cycle));
      end
    $display("timeline: %0d events compared, %0d differ", events.size(), mismatches);
  endtask

  // COLD START
  task automatic run_cold();
    int ids[$];

    host.error_percent = 6;
    push_window(4'h9);
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, 1, 8'hff, random_between(-6, 6), 128, 32,
                              adapter_a(lane), adapter_b(lane) + 33'(lane % 2 * 3)));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
    wait_started(ids);

    ids.delete();
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, 2, 8'hff, random_between(-6, 6), 64, 32,
                              adapter_a(lane), adapter_b(lane) + 33'(lane % 2 * 3)));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
    wait_quiet();
    $display("%0d reads, %0d error responses", host.reads_accepted, host.errors_injected);
    if (host.errors_injected == 0)
      fail("no error response was sent");
  endtask

  // MERGED AND CONFLICTING READS
  task automatic run_merge();
    int          ids[$];
    int          latency[2];
    logic [32:0] offsets[LANES];
    logic [32:0] high_bits[2];
    logic [32:0] a_base;
    logic [32:0] b_base;

    offsets = '{33'd0, 33'd0, 33'd0, 33'd0, 33'd1, 33'd64, 33'd2048, 33'd8};
    high_bits = '{33'h0_0002_0000, 33'h0_0200_0000};
    a_base = adapter_a(2);
    b_base = adapter_b(2);
    push_window(4'h2);
    for (int round = 0; round < 2; round++) begin
      ids.delete();
      for (int lane = 0; lane < LANES; lane++)
        ids.push_back(new_token(lane, round, 8'hff, random_between(-6, 6), 128, 32,
                                a_base + offsets[lane], b_base + offsets[lane]));
      foreach (ids[i])
        push_config(ids[i]);
      push_interleaved(ids);
    end

    // Two groups on one adapter, the second a slice behind
    ids.delete();
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, lane < 4 ? 4 : 5, lane < 4 ? 8'h0f : 8'hf0, random_between(-6, 6),
                              128, 16, a_base + 33'(lane % 2), b_base));
    for (int lane = 0; lane < 4; lane++) begin
      push_config(ids[lane]);
      push_beats(ids[lane], 0, 1);
    end
    for (int lane = 4; lane < LANES; lane++)
      push_config(ids[lane]);
    for (int b = 0; b < 4; b += 2)
      for (int lane = 0; lane < LANES; lane++)
        if (lane >= 4 || b > 0)
          push_beats(ids[lane], b, b + 1);
    wait_quiet();

    // Two lanes in conflict
    // Lanes 3 and 6 read rows 64 apart in step, so every read of one meets a read of the
    // other in the same bank. Round robin serves them in turn, and after a warm-up token
    // their longest hit latencies differ by a cycle at most.
    for (int round = 0; round < 2; round++) begin
      ids.delete();
      ids.push_back(new_token(3, 7, 8'h48, 0, 256, 64, a_base + 33'd4096, b_base + 33'd4096));
      ids.push_back(new_token(6, 7, 8'h48, 0, 256, 64, a_base + 33'd4160, b_base + 33'd4160));
      foreach (ids[i])
        push_config(ids[i]);
      push_interleaved(ids);
      wait_quiet();
      push_stats(3);
      push_stats(6);
      wait_quiet();
    end
    latency[0] = int'(stats_log[3][$][47:32]);
    latency[1] = int'(stats_log[6][$][47:32]);
    $display("conflicting lanes 3 and 6: hit latency %0d and %0d cycles", latency[0], latency[1]);
    if (latency[0] > latency[1] + 1 || latency[1] > latency[0] + 1)
      fail($sformatf("lanes 3 and 6 in conflict report hit latencies of %0d and %0d cycles", latency[0], latency[1]));

    // Rows one high bit apart
    // Lanes 2 and 3 run in step over rows of one bank that differ in a single tag bit, level or
    // one row apart, so a lane that wins the bank moves on to a row that differs from the other
    // lane's waiting head in that bit alone. The two heads must not merge. The first pair of
    // tokens of each bit warms the cache, because a miss would break the step.
    foreach (high_bits[i]) begin
      ids.delete();
      ids.push_back(new_token(2, 6, 8'h0c, 0, 128, 32,
                              (a_base | high_bits[i]) - 33'd1, (b_base | high_bits[i]) - 33'd1));
      ids.push_back(new_token(3, 6, 8'h0c, 0, 128, 32, a_base & ~high_bits[i], b_base & ~high_bits[i]));
      foreach (ids[j])
        push_config(ids[j]);
      push_interleaved(ids);
      wait_quiet();

      for (int shift = -1; shift <= 1; shift++) begin
        ids.delete();
        ids.push_back(new_token(2, 6, 8'h0c, random_between(-6, 6), 64, 16,
                                (a_base | high_bits[i]) + 33'(shift), (b_base | high_bits[i]) + 33'(shift)));
        ids.push_back(new_token(3, 6, 8'h0c, random_between(-6, 6), 64, 16,
                                a_base & ~high_bits[i], b_base & ~high_bits[i]));
        foreach (ids[j])
          push_config(ids[j]);
        push_interleaved(ids);
        wait_quiet();
      end
    end
  endtask

  // FILLS INTO ONE SET
  // Adapters 2048 rows apart map each row to the same bank and set, so eight lanes
  // in step compete for four ways.
  task automatic run_alias();
    int          ids[$];
    logic [32:0] a_base;
    logic [32:0] b_base;

    a_base = 33'h0_0300_0000;
    b_base = 33'h1_0300_0400;
    push_window(4'h4);
    for (int round = 0; round < 2; round++) begin
      ids.delete();
      for (int lane = 0; lane < LANES; lane++)
        ids.push_back(new_token(lane, 5 + round, 8'hff, random_between(-6, 6), 64, 16,
                                a_base + 33'(2048 * ((lane + round) % LANES)),
                                b_base + 33'(2048 * lane)));
      foreach (ids[i])
        push_config(ids[i]);
      push_interleaved(ids);
      wait_started(ids);
    end
    wait_quiet();
    run_locked_ways();
    run_replacement();
  endtask

  // LOCKED WAYS
  // Four lanes in step miss together on four blocks of each set of a flushed cache. Each
  // allocation must avoid the ways that the fills before it hold, so every block is read once.
  task automatic run_locked_ways();
    int          ids[$];
    int          misses;
    int          reads;
    logic [32:0] a_base;
    logic [32:0] b_base;

    a_base = 33'h0_0300_0000;
    b_base = 33'h1_0300_0400;
    push_window(4'h4);
    cache_clear();
    misses = 0;
    for (int lane = 0; lane < 4; lane++) begin
      ids.push_back(new_token(lane, 7, 8'h0f, random_between(-6, 6), 64, 16,
                              a_base + 33'(2048 * lane), b_base + 33'(2048 * lane)));
      misses += token_misses(ids[lane]);
    end
    reads = host.reads_accepted;
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
    wait_quiet();
    if (host.reads_accepted - reads != misses)
      fail($sformatf("four lanes missing together on four blocks a set made %0d reads, %0d expected",
                     host.reads_accepted - reads, misses));
  endtask

  // REPLACEMENT ORDER
  // One token at a time touches each set once, so its reads follow from the pseudo-LRU
  // rule. The down-projection fills sets 0 to 3 of every bank and the up-projection set 20,
  // and the first tag is 0 so that the bottom of the window is cached too. The last two
  // tokens read blocks of ways 1 and 3 again after a victim in way 0 or 2 has rewritten the
  // tag word that they share.
  task automatic run_replacement();
    int          id;
    int          misses;
    int          reads;
    logic [21:0] a_tags[9];
    logic [21:0] b_tags[9];

    a_tags = '{22'd0, 22'd1, 22'd2, 22'd3, 22'd4, 22'd0, 22'd4, 22'd1, 22'd3};
    b_tags = '{22'h40, 22'h41, 22'h42, 22'h43, 22'h40, 22'h44, 22'h40, 22'h43, 22'h41};
    host.latency_min = 8;
    host.latency_max = 16;
    push_window(4'h4);
    cache_clear();
    for (int t = 0; t < 9; t++) begin
      id = new_token(t % LANES, t % LANES, 8'h00, 0, 64, 16, {a_tags[t], 11'd0}, {b_tags[t], 5'd20, 6'd0});
      push_config(id);
      push_beats(id, 0, 1);
      misses = token_misses(id);
      reads = host.reads_accepted;
      wait_quiet();
      if (host.reads_accepted - reads != misses)
        fail($sformatf("token %0d of the replacement order made %0d reads, %0d expected", t,
                       host.reads_accepted - reads, misses));
    end
  endtask

  // BACK-TO-BACK TOKENS
  task automatic run_back_to_back();
    int          ids[4][$];
    int          lengths[4];
    int          outputs[4];
    logic [32:0] a_base;

    lengths = '{64, 256, 128, 64};
    outputs = '{16, 48, 32, 64};
    push_window(4'h6);
    for (int lane = 0; lane < 3; lane++)
      for (int t = 0; t < 4; t++) begin
        a_base = adapter_a(4 * lane + t) + 33'(t * 5);
        ids[t].push_back(new_token(lane, lane, lane == 0 ? 8'h00 : 8'(1 << lane), random_between(-8, 8),
                                   lengths[(t + lane) % 4], outputs[t], a_base, adapter_b(4 * lane + t) + 33'(t)));
      end

    // Each next configuration waits in the ingress until the token before it has started
    for (int t = 0; t < 4; t++) begin
      for (int lane = 0; lane < 3; lane++) begin
        push_config(ids[t][lane]);
        push_beats(ids[t][lane], 0, 1);
      end
      for (int opcode = t; opcode < 16; opcode += 4)
        if (opcode > 3 || opcode == 0)
          push_other_packet(4'(opcode));
      push_stats(t);
      for (int lane = 0; lane < 3; lane++)
        push_beats(ids[t][lane], 2, 31);
    end
    wait_quiet();
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    int ids[$];
    int groups[LANES];
    int adapters[LANES];
    logic [7:0] members[LANES];

    groups = '{2, 2, 5, 5, 5, 5, 6, 7};
    members = '{8'h03, 8'h03, 8'h3c, 8'h3c, 8'h3c, 8'h3c, 8'h40, 8'h80};
    adapters = '{4, 4, 5, 5, 5, 5, 6, 7};
    act_gap_percent = 40;
    act_gap_max = 6;
    delta_ready_percent = 35;
    push_window(4'ha);
    for (int round = 0; round < 2; round++) begin
      ids.delete();
      for (int lane = 0; lane < LANES; lane++)
        ids.push_back(new_token(lane, groups[lane], members[lane], random_between(-6, 6),
                                64 * (1 + (lane + round) % 2), 64 * (1 + round),
                                adapter_a(adapters[lane]), adapter_b(adapters[lane])));
      foreach (ids[i])
        push_config(ids[i]);
      push_interleaved(ids);
      for (int lane = 0; lane < LANES; lane += 3)
        push_stats(lane);
      if (round == 0) begin
        while (expected_beats() > 28)
          @(posedge core_clk);
        settle();
        delta_hold = 1'b1;
        wait_cycles(600);
        delta_hold = 1'b0;
      end
      wait_started(ids);
    end
    wait_quiet();
  endtask

  // CORE RESET
  task automatic run_core_reset();
    int ids[$];

    delta_ready_percent = 70;
    push_window(4'h3);
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, 0, 8'hff, random_between(-6, 6), 256, 32, adapter_a(lane), adapter_b(lane)));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);

    // Reset with reads in flight
    while (host.reads_accepted < 24 || host.bursts.size() < 2)
      @(posedge core_clk);
    core_reset(5);

    ids.delete();
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, 1, 8'hff, random_between(-6, 6), 64, 64, adapter_a(lane % 2), adapter_b(lane % 2)));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
    wait_drained();
    for (int lane = 0; lane < LANES; lane++)
      push_stats(lane);

    // Reset while delta beats are leaving, from a warm cache
    ids.delete();
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, 2, 8'hff, random_between(-6, 6), 64, 128, adapter_a(lane % 2), adapter_b(lane % 2)));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
    while (expected_beats() > 40)
      @(posedge core_clk);
    core_reset(3);

    ids.delete();
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, 3, 8'hff, random_between(-6, 6), 128, 32, adapter_a(lane % 4), adapter_b(lane % 4)));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
    wait_drained();

    // Both resets with reads in flight
    ids.delete();
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, 4, 8'hff, random_between(-6, 6), 128, 32, adapter_a(lane + 8), adapter_b(lane + 8)));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
    while (host.bursts.size() < 2)
      @(posedge core_clk);
    core_reset(6, 1'b1, 1'b0);
    if (host.owed != 0)
      fail($sformatf("%0d reads owed after both resets", host.owed));

    ids.delete();
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, 5, 8'hff, random_between(-6, 6), 64, 32, adapter_a(lane + 8), adapter_b(lane + 8)));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
    wait_quiet();

    // Reset pulse between two edges, with beats arriving
    ids.delete();
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, 6, 8'hff, random_between(-6, 6), 128, 32, adapter_a(lane + 16), adapter_b(lane + 16)));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
    while (!host.mid_burst)
      @(posedge noc_clk);
    core_reset(0);

    ids.delete();
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, 7, 8'hff, random_between(-6, 6), 64, 32, adapter_a(lane + 16), adapter_b(lane + 16)));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
    wait_quiet();

    // Reset with delta beats held in the lanes
    // The delta stream is held off until the egress holds a beat and the lanes behind it hold
    // their first beats, so a lane whose delta register outlives the reset sends a beat after it.
    delta_hold = 1'b1;
    ids.delete();
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, 0, 8'hff, random_between(-6, 6), 64, 32, adapter_a(lane + 16), adapter_b(lane + 16)));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
    while (!m_axis_delta_tvalid)
      @(posedge core_clk);
    wait_cycles(200);
    core_reset(3);
    delta_hold = 1'b0;
    wait_cycles(200);

    ids.delete();
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, 1, 8'hff, random_between(-6, 6), 64, 32, adapter_a(lane + 16), adapter_b(lane + 16)));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
    wait_quiet();

    // Reset in the cycles in which a lane hands its last beat over
    // With the stream held, lane 1's one-beat token fills the egress and lane 0, whose token reads
    // twice as many rows, holds its one beat behind it once computed, which takes under 4,000
    // cycles from a cold cache. Once the stream is released lane 0 hands its beat over, four
    // words, so resets 0 to 11 cycles after the release meet every cycle of that hand-over, the
    // one that ends the token included. The statistics after each reset count no token.
    delta_ready_percent = 100;
    for (int offset = 0; offset < 12; offset++) begin
      delta_hold = 1'b1;
      ids.delete();
      ids.push_back(new_token(0, offset % 8, 8'h03, random_between(-6, 6), 128, 16, adapter_a(16), adapter_b(16)));
      ids.push_back(new_token(1, offset % 8, 8'h03, random_between(-6, 6), 64, 16, adapter_a(17), adapter_b(17)));
      foreach (ids[i])
        push_config(ids[i]);
      push_interleaved(ids);
      while (!m_axis_delta_tvalid)
        @(posedge core_clk);
      wait_cycles(4000);
      delta_hold = 1'b0;
      wait_cycles(offset);
      core_reset(2);
      for (int lane = 0; lane < 2; lane++)
        push_stats(lane);
      wait_quiet();
    end
    delta_ready_percent = 70;
    if (tokens_lost == 0)
      fail("no token was in flight at a core reset");
  endtask

  // NOC RESET
  task automatic run_noc_reset();
    int ids[$];

    host.beat_gap = 30;
    push_window(4'h7);
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, 0, 8'hff, random_between(-6, 6), 128, 32, adapter_a(lane), adapter_b(lane)));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);

    // First reset between the two beats of a burst, the second with reads waiting
    while (!host.mid_burst)
      @(posedge noc_clk);
    noc_reset(6);
    host.beat_gap = 0;
    wait_cycles(300);
    while (host.bursts.size() < 3 || host.mid_burst)
      @(posedge noc_clk);
    noc_reset(9);
    wait_drained();

    ids.delete();
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, 1, 8'hff, random_between(-6, 6), 64, 32, adapter_a(lane + 8), adapter_b(lane + 8)));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
    while (host.bursts.size() < 2)
      @(posedge noc_clk);
    noc_reset(4);
    wait_quiet();

    // Reset pulse between two edges, inside a burst
    host.beat_gap = 30;
    ids.delete();
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, 2, 8'hff, random_between(-6, 6), 64, 32, adapter_a(lane + 16), adapter_b(lane + 16)));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
    while (!host.mid_burst)
      @(posedge noc_clk);
    noc_reset(0);
    host.beat_gap = 0;
    wait_quiet();
  endtask

  // WHOLE TOKENS ONE LANE AFTER ANOTHER
  task automatic run_serial();
    int ids[$];
    int first;
    int chased;
    int excluded;

    push_window(4'h8);
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, 4, 8'hff, random_between(-6, 6), 256, 16, adapter_a(1), adapter_b(1)));
    foreach (ids[i]) begin
      push_config(ids[i]);
      push_beats(ids[i], 0, 31);
    end

    // Whole tokens that fit in the buffer arm and wait for their group, and lanes of the
    // first round that were started alone must not count as started for this one
    ids.delete();
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, 6, 8'hff, random_between(-6, 6), 128, 16, adapter_a(1), adapter_b(1)));
    foreach (ids[i]) begin
      push_config(ids[i]);
      push_beats(ids[i], 0, 31);
    end

    // Statistics right behind a delta beat
    // The lanes of a group finish together, so the last lane granted still holds its delta
    // beat when a statistics packet sent on the first beat reaches it. The next group
    // leaves that lane out, so that its last lane is the one before.
    chased = -1;
    for (int round = 0; round < LANES; round++) begin
      if (round > 0) begin
        ids.delete();
        for (int lane = 0; lane < LANES; lane++)
          if (lane != chased)
            ids.push_back(new_token(lane, 7, ~(8'd1 << chased), random_between(-6, 6), 128, 16,
                                    adapter_a(1), adapter_b(1)));
        foreach (ids[i]) begin
          push_config(ids[i]);
          push_beats(ids[i], 0, 31);
        end
      end
      first = -1;
      while (first < 0) begin
        @(posedge core_clk);
        foreach (ids[i])
          if (deltas_left[ids[i]] == 0)
            first = tokens[ids[i]].lane;
      end
      excluded = chased;
      chased = (first + LANES - 1) % LANES;
      if (chased == excluded)
        chased = (chased + LANES - 1) % LANES;
      push_stats(chased);
      wait_quiet();
    end
  endtask

  // WINDOW CHANGE
  task automatic run_window();
    int          ids[$];
    logic [32:0] a_base;
    logic [32:0] b_base;

    a_base = adapter_a(5);
    b_base = adapter_b(5);
    push_window(4'h1);
    for (int lane = 0; lane < 4; lane++)
      ids.push_back(new_token(lane, lane, 8'h00, random_between(-6, 6), 128, 32, a_base, b_base));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);

    // Same offsets in a new window
    push_window(4'h2);
    ids.delete();
    for (int lane = 0; lane < 4; lane++)
      ids.push_back(new_token(lane, lane, 8'h00, random_between(-6, 6), 128, 32, a_base, b_base));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
    wait_quiet();

    // Same window over changed host memory
    host.mem_seed = host.mem_seed ^ 32'h0000_5a5a;
    window_idle = 1'b1;
    push_window(4'h2);
    ids.delete();
    for (int lane = 0; lane < 4; lane++)
      ids.push_back(new_token(lane, lane, 8'h00, random_between(-6, 6), 128, 32, a_base, b_base));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);

    // A window packet behind busy lanes
    ids.delete();
    for (int lane = 4; lane < LANES; lane++)
      ids.push_back(new_token(lane, lane, 8'h00, random_between(-6, 6), 256, 32, a_base, b_base));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
    push_window(4'hb);
    ids.delete();
    for (int lane = 4; lane < LANES; lane++)
      ids.push_back(new_token(lane, lane, 8'h00, random_between(-6, 6), 64, 32, a_base, b_base));
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
    wait_quiet();
  endtask

  // NUMERICS
  task automatic run_numerics();
    int ids[$];
    int kinds[LANES];
    int scales[LANES];
    int infinity_kinds[4];
    int infinity_scales[4];

    infinity_kinds = '{ACT_NORMAL, ACT_ZERO, ACT_NAN, ACT_INFINITE};
    infinity_scales = '{3, -5, 7, -2};
    kinds = '{ACT_FLUSH, ACT_NORMAL, ACT_NORMAL, ACT_LARGE, ACT_INFINITE, ACT_NAN, ACT_TINY, ACT_NORMAL};
    scales = '{-126, 127, -128, 0, 0, 0, 110, -122};
    host.mem_seed = 32'h8000_0c0c;
    push_window(4'hc);
    for (int round = 0; round < 3; round++) begin
      // Weights over a wider range, after a flush
      if (round == 2) begin
        wait_quiet();
        host.mem_seed = 32'h4000_0d0d;
        push_window(4'hc);
      end
      ids.delete();
      for (int lane = 0; lane < LANES; lane++)
        ids.push_back(new_token(lane, lane, 8'h00, scales[(lane + 3 * round) % LANES], 64 * (1 + round % 2), 32,
                                adapter_a(lane), adapter_b(lane), kinds[(lane + 3 * round) % LANES]));
      foreach (ids[i])
        push_config(ids[i]);
      push_interleaved(ids);
    end

    // Cancellation and overflow on every lane, over positive weights
    wait_quiet();
    host.mem_seed = 32'h2000_0e0e;
    push_window(4'hc);
    for (int round = 0; round < 2; round++) begin
      ids.delete();
      for (int lane = 0; lane < LANES; lane++)
        ids.push_back(new_token(lane, lane, 8'h00, random_between(-2, 2), 64 * (1 + (lane / 2 + round) % 2), 32,
                                adapter_a(lane), adapter_b(lane), (lane + round) % 2 == 0 ? ACT_CANCEL : ACT_OVERFLOW));
      foreach (ids[i])
        push_config(ids[i]);
      push_interleaved(ids);
    end

    // Infinite up-projection weights on every lane
    // Each lane takes each kind in turn, so that every column multiplies infinite weights by
    // a finite and by a zero h, and every rounder meets NaN deltas. The scale is never 0
    // here, because a rounder that takes a NaN for a number passes the canonical NaN
    // through unchanged at that scale.
    wait_quiet();
    host.mem_seed = 32'h0080_0f0f;
    push_window(4'hc);
    for (int round = 0; round < 4; round++) begin
      ids.delete();
      for (int lane = 0; lane < LANES; lane++)
        ids.push_back(new_token(lane, lane, 8'h00, infinity_scales[(lane + round) % 4], 64, 32,
                                adapter_a(lane), adapter_b(lane), infinity_kinds[(lane + round) % 4]));
      foreach (ids[i])
        push_config(ids[i]);
      push_interleaved(ids);
    end
    wait_quiet();
  endtask

  // RANDOM TRAFFIC
  // Every lane is its own group here, so any order of whole tokens completes.
  task automatic run_random();
    int id;
    int lane;
    int adapter;

    act_gap_percent = 20;
    act_gap_max = 4;
    delta_ready_percent = 60;
    host.error_percent = 3;
    push_window(4'he);
    for (int t = 0; t < 28; t++) begin
      if (t % 10 == 9)
        push_window(4'he);
      lane = random_below(LANES);
      adapter = random_below(6);
      id = new_token(lane, random_below(8), random_below(2) == 0 ? 8'h00 : 8'(1 << lane), random_between(-10, 10),
                     64 * random_between(1, 3), 16 * random_between(1, 8),
                     adapter_a(adapter) + 33'(random_below(3)), adapter_b(adapter) + 33'(8 * random_below(2)),
                     random_below(8) == 0 ? ACT_FLUSH : ACT_NORMAL);
      push_config(id);
      if (random_below(5) == 0)
        push_other_packet(random_below(2) == 0 ? 4'h0 : 4'(4 + random_below(12)));
      if (random_below(4) == 0)
        push_stats(random_below(LANES));
      push_beats(id, 0, 31);
    end
    wait_quiet();
  endtask

  // FURTHER RUNS
  `include "runs/reset_short.svh"
  `include "runs/stats_burst.svh"
  `include "runs/start_lane_by_lane.svh"
  `include "runs/start_cross_group.svh"
  `include "runs/downproj_long.svh"
  `include "runs/noc_reset_twice.svh"
  `include "runs/stats_grant.svh"

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    power_up(test_name == "cold" || test_name == "noc_reset");
    void'($value$plusargs("seed=%d", run_seed));
    bench_random ^= run_seed;
    host.mem_seed = 32'h0000_1234 ^ run_seed;
    $display("test %s, seed %0d, core clock %0.3f ns, noc clock %0.3f ns", test_name, run_seed,
             core_period_ns, noc_period_ns);
    case (test_name)
      "workload":     run_workload();
      "cold":         begin run_cold(); run_stats_grant(); run_stats_grant_hit(); end
      "merge":        run_merge();
      "alias":        run_alias();
      "back_to_back": run_back_to_back();
      "backpressure": begin run_backpressure(); run_stats_burst(); end
      "core_reset":   begin run_core_reset(); run_reset_short(); end
      "noc_reset":    begin run_noc_reset(); run_noc_reset_twice(); end
      "serial":       begin run_serial(); run_start_lane_by_lane(); run_start_cross_group(); end
      "window":       begin run_window(); run_downproj_long(); end
      "numerics":     run_numerics();
      "random":       run_random();

      // Parts of the runs above, alone
      "reset_short":   run_reset_short();
      "stats_burst":   run_stats_burst();
      "start_lane_by_lane":run_start_lane_by_lane();
      "start_cross_group":run_start_cross_group();
      "downproj_long": run_downproj_long();
      "noc_reset_twice":run_noc_reset_twice();
      "stats_grant":   run_stats_grant();
      "stats_grant_hit":run_stats_grant_hit();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    for (int id = 0; id < tokens.size(); id++)
      if (!token_lost[id] && deltas_left[id] != 0)
        fail($sformatf("token %0d on lane %0d is %0d delta beats short", id, tokens[id].lane, deltas_left[id]));
    if (host.errors > 0)
      errors += host.errors;
    $display("%0d tokens, %0d lost to resets, %0d reads, %0d cycles", tokens.size(), tokens_lost,
             host.reads_accepted, core_cycle);
    if (test_name == "workload")
      $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

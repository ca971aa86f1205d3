  // MISS COUNTS UNDER FREQUENT STATISTICS
  // Statistics beats every 23 to 34 cycles on a cold adapter must together count every miss exactly once.
  task automatic run_stats_grant();
    int id;
    int misses;
    int reported;
    int first;

    host.latency_min = 6;
    host.latency_max = 6;
    host.error_percent = 0;

    // A first beat takes the misses of earlier tokens.
    push_stats(0);
    wait_quiet();
    first = stats_log[0].size();

    // The window packet sweeps every tag, so the replacement model starts empty with the banks.
    push_window(4'h8);
    cache_clear();
    misses = 0;
    for (int t = 0; t < 3; t++) begin
      id = new_token(0, 0, 8'h00, random_between(-4, 4), 64, 256, adapter_a(t), adapter_b(t));
      push_config(id);
      push_beats(id, 0, 1);
      misses += token_misses(id);
      while (deltas_left[id] > 0) begin
        wait_cycles(random_between(23, 34));
        push_stats(0);
      end
    end
    wait_drained();
    push_stats(0);
    wait_quiet();

    reported = 0;
    for (int i = first; i < stats_log[0].size(); i++)
      reported += int'(stats_log[0][i][63:48]);
    $display("%0d statistics beats count %0d misses, %0d reads made", stats_log[0].size() - first, reported, misses);
    if (reported != misses)
      fail($sformatf("statistics beats count %0d misses, %0d expected", reported, misses));
  endtask

  // HIT IN THE CYCLE OF A GRANT
  // Each trial's token has its last row alone in a new block, so its last return is a lone hit after the fill, and a
  // statistics beat granted near that hit must leave it in exactly one of the two beats around the grant. The token's
  // last delta beat leaves a fixed time after the hit, which gives each grant's offset from the hit. The fill's
  // crossing moves that offset by a cycle now and then, so the delay steps back after each trial past the hit until
  // the grant in the cycle of the hit has been seen.
  task automatic run_stats_grant_hit();
    int          lane;
    int          id;
    int          first;
    int          reads;
    int          done;
    int          delay;
    int          planned;
    int          trials;
    int          witness;
    logic        stopped;
    longint      offset;
    longint      last_after;      // largest offset whose hit is counted in the beat after the grant
    longint      first_in;        // smallest offset whose hit is counted in the beat granted
    logic [15:0] latency[3];
    logic [15:0] misses[3];
    logic [32:0] a_base;
    logic [32:0] b_base;

    lane = 5;
    host.latency_min = 20;
    host.latency_max = 20;
    host.error_percent = 0;
    a_base = adapter_a(12);
    b_base = adapter_b(12) + 33'd1;
    push_window(4'h9);
    cache_clear();

    // Warm-up reads every block of the first trial but its last
    id = new_token(lane, 0, 8'h00, random_between(-4, 4), 64, 16, a_base, b_base);
    void'(token_misses(id));
    push_config(id);
    push_beats(id, 0, 1);
    wait_quiet();
    push_stats(lane);
    wait_quiet();

    delay = 0;
    trials = 0;
    witness = -1;
    stopped = 1'b0;
    last_after = -1000;
    first_in = 1000;
    while (trials < 48 && first_in != last_after + 1 && last_after < first_in) begin
      trials++;
      b_base += 33'd8;
      id = new_token(lane, 0, 8'h00, random_between(-4, 4), 64, 16, a_base, b_base);
      planned = token_misses(id);
      if (planned != 1)
        fail($sformatf("grant trial %0d reads %0d new blocks, 1 intended", trials, planned));
      first = stats_log[lane].size();
      reads = host.reads_accepted;
      push_config(id);
      push_beats(id, 0, 1);

      // First beat during the fill
      while (host.reads_accepted == reads)
        @(posedge core_clk);
      done = host.bursts_done;
      push_stats(lane);

      // Second beat near the hit
      while (host.bursts_done == done)
        @(posedge core_clk);
      repeat (delay) @(posedge core_clk);
      push_stats(lane);
      wait_drained();

      // Third beat after the token
      push_stats(lane);
      wait_quiet();

      if (stats_log[lane].size() != first + 3) begin
        fail($sformatf("grant trial %0d: lane %0d sent %0d statistics beats, 3 expected", trials, lane,
                       stats_log[lane].size() - first));
        stopped = 1'b1;
        break;
      end
      for (int i = 0; i < 3; i++) begin
        latency[i] = stats_log[lane][first + i][47:32];
        misses[i] = stats_log[lane][first + i][63:48];
      end
      offset = stats_cycle[lane][first + 1] - token_end_cycle[lane];
      if (misses[0] != 1 || misses[1] != 0 || misses[2] != 0)
        fail($sformatf("grant trial %0d: the beats count %0d, %0d and %0d misses, 1, 0 and 0 expected", trials,
                       misses[0], misses[1], misses[2]));
      if (latency[0] != 16'd9)
        fail($sformatf("grant trial %0d: hit latency %0d before the miss, 9 expected", trials, latency[0]));

      if (latency[1] == 16'd0 && latency[2] == 16'd9) begin
        if (offset > last_after) begin
          last_after = offset;
          witness = trials;
        end
        delay++;
      end else if (latency[1] == 16'd9 && latency[2] == 16'd0) begin
        if (offset < first_in)
          first_in = offset;
        delay = delay < 2 ? 0 : delay - 2;
      end else begin
        if (latency[1] == 16'd0 && latency[2] == 16'd0)
          fail($sformatf("grant trial %0d at offset %0d: the replayed hit is in neither statistics beat", trials, offset));
        else if (latency[1] != 16'd0 && latency[2] != 16'd0)
          fail($sformatf("grant trial %0d at offset %0d: the replayed hit is in both statistics beats, hit latency %0d and %0d",
                         trials, offset, latency[1], latency[2]));
        else
          fail($sformatf("grant trial %0d at offset %0d: replayed hit latency %0d, 9 expected", trials, offset,
                         latency[1] + latency[2]));
        stopped = 1'b1;
        break;
      end
    end

    if (stopped)
      return;
    if (last_after >= first_in)
      fail($sformatf("a hit is counted in the beat after a grant at offset %0d and in the beat granted at offset %0d",
                     last_after, first_in));
    else if (first_in != last_after + 1)
      fail($sformatf("no grant in %0d trials fell in the cycle of the hit, offsets %0d and %0d on either side",
                     trials, last_after, first_in));
    else
      $display("grant trial %0d of %0d fell in the cycle of the replayed hit, which the next beat counts", witness, trials);
  endtask

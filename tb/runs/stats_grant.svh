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

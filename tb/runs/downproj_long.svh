  // DOWN-PROJECTION OF THE LONGEST TOKEN
  // Input and output lengths of 1,024 give 4,096 returns in each projection on a warm cache.
  task automatic run_downproj_long();
    int          ids[2];
    int          expected_cycles;
    int          first;
    logic [95:0] report;

    expected_cycles = cowes_pkg::COLUMNS == 4 ? 4096 : 5458;
    first = stats_log[4].size();
    push_window(4'h7);
    for (int t = 0; t < 2; t++) begin
      ids[t] = new_token(4, 0, 8'h00, random_between(-4, 4), 1024, 1024, adapter_a(4), adapter_b(4));
      push_config(ids[t]);
      push_beats(ids[t], 0, 31);
      wait_quiet();
      push_stats(4);
      wait_quiet();
    end

    if (stats_log[4].size() != first + 2) begin
      fail($sformatf("lane 4 sent %0d statistics beats, 2 expected", stats_log[4].size() - first));
      return;
    end
    report = stats_log[4][first + 1];
    $display("down-projection %0d cycles, hit latency %0d cycles, %0d misses", report[31:0], report[47:32], report[63:48]);
    if (report[63:48] != 0)
      fail($sformatf("lane 4 missed %0d times on a warm cache", report[63:48]));
    if (report[31:0] != 32'(expected_cycles))
      fail($sformatf("lane 4 reports a down-projection of %0d cycles, %0d expected with %0d columns",
                     report[31:0], expected_cycles, cowes_pkg::COLUMNS));
  endtask

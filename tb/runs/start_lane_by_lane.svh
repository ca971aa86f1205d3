  // START TIMES
  // Tokens that start in the same cycle on a cached adapter send their first delta beats a few grants apart, while a
  // token that starts a round early or late is a whole token away.
  localparam longint TOGETHER_CYCLES = 40;

  int     start_watch[$];
  longint first_delta[int];          // cycle of a watched token's first delta beat

  always @(posedge core_clk)
    foreach (start_watch[i])
      if (!first_delta.exists(start_watch[i])
          && deltas_left[start_watch[i]] < tokens[start_watch[i]].output_length / 16)
        first_delta[start_watch[i]] = core_cycle;

  function automatic int watched_token(int lane, int group, logic [7:0] members, int input_length,
                                       logic [32:0] a_base, logic [32:0] b_base);
    int id;
    id = new_token(lane, group, members, random_between(-4, 4), input_length, 16, a_base, b_base);
    start_watch.push_back(id);
    return id;
  endfunction

  function automatic void check_together(int first, int second);
    longint apart;
    if (!first_delta.exists(first) || !first_delta.exists(second)) begin
      fail($sformatf("tokens %0d and %0d sent no delta beat", first, second));
      return;
    end
    apart = first_delta[first] - first_delta[second];
    if (apart < 0)
      apart = -apart;
    $display("tokens %0d (lane %0d) and %0d (lane %0d): first delta beats %0d cycles apart", first, tokens[first].lane,
             second, tokens[second].lane, apart);
    if (apart > TOGETHER_CYCLES)
      fail($sformatf("tokens %0d and %0d of one start did not start together", first, second));
  endfunction

  // Whole tokens of each lane in turn, lane by lane
  function automatic void push_lane_by_lane(int ids[$]);
    foreach (ids[i]) begin
      push_config(ids[i]);
      push_beats(ids[i], 0, 31);
    end
  endfunction

  task automatic wait_stream_empty();
    while (act_queue.size() > 0)
      @(posedge core_clk);
    settle();
  endtask

  // WHOLE TOKENS LANE BY LANE
  // The n-th token of a lane that names a member starts with that member's n-th token that names the lane, or at once
  // if that token has been started alone. Each case ends on a pair of last tokens that must start together.
  task automatic run_start_lane_by_lane();
    int          ids[LANES][$];
    int          warm;
    int          lanes[3];
    int          counts[3];
    int          count;
    logic [32:0] a_base;
    logic [32:0] b_base;

    a_base = adapter_a(6);
    b_base = adapter_b(6);
    push_window(4'h3);
    warm = new_token(0, 0, 8'h00, 0, 64, 16, a_base, b_base);
    push_config(warm);
    push_beats(warm, 0, 1);
    wait_quiet();

    // Two tokens a lane with a pause between the lanes
    for (int lane = 0; lane < 2; lane++)
      for (int t = 0; t < 2; t++)
        ids[lane].push_back(watched_token(lane, 3, 8'h03, 64, a_base, b_base));
    push_lane_by_lane(ids[0]);
    wait_stream_empty();
    wait_cycles(3000);
    push_lane_by_lane(ids[1]);
    wait_quiet();
    check_together(ids[0][1], ids[1][1]);

    // Three, four and eight tokens a lane without a pause, eight being the most the stream rules allow
    counts = '{3, 4, 8};
    foreach (counts[c]) begin
      count = counts[c];
      for (int lane = 0; lane < 2; lane++) begin
        ids[lane].delete();
        for (int t = 0; t < count; t++)
          ids[lane].push_back(watched_token(lane, 3, 8'h03, 64, a_base, b_base));
        push_lane_by_lane(ids[lane]);
      end
      wait_quiet();
      check_together(ids[0][count - 1], ids[1][count - 1]);
    end

    // Four tokens a lane in a group of three
    lanes = '{2, 4, 7};
    foreach (lanes[i]) begin
      for (int t = 0; t < 4; t++)
        ids[lanes[i]].push_back(watched_token(lanes[i], 5, 8'h94, 64, a_base, b_base));
      push_lane_by_lane(ids[lanes[i]]);
    end
    wait_quiet();
    check_together(ids[2][3], ids[4][3]);
    check_together(ids[2][3], ids[7][3]);

    // Interleaved tokens afterwards must find each pair level again
    for (int lane = 0; lane < LANES; lane++)
      ids[lane].delete();
    for (int lane = 0; lane < 2; lane++)
      ids[lane].push_back(watched_token(lane, 3, 8'h03, 64, a_base, b_base));
    foreach (lanes[i])
      ids[lanes[i]].push_back(watched_token(lanes[i], 5, 8'h94, 64, a_base, b_base));
    for (int lane = 0; lane < LANES; lane++)
      if (ids[lane].size() > 0)
        push_config(ids[lane][0]);
    for (int lane = 0; lane < LANES; lane++)
      if (ids[lane].size() > 0)
        push_beats(ids[lane][0], 0, 1);
    wait_quiet();
    check_together(ids[0][0], ids[1][0]);
    check_together(ids[2][0], ids[4][0]);
    check_together(ids[2][0], ids[7][0]);
  endtask

  // A LANE STARTED ALONE MOVES TO ANOTHER GROUP
  // A long token blocks the ingress with its beats, so its lane is started alone, and the lane then runs tokens of
  // another group. The members of the first group must still count that token as started, and only once.
  task automatic run_start_cross_group();
    int          long_token;
    int          other_group[2];
    int          late[2];
    int          second[2];
    int          rerun[2];
    logic [32:0] a_base;
    logic [32:0] b_base;

    a_base = adapter_a(7);
    b_base = adapter_b(7);
    push_window(4'h5);

    // Group 5 started alone, then group 6
    long_token = new_token(1, 5, 8'h03, random_between(-4, 4), 1024, 16, a_base, b_base);
    other_group[0] = watched_token(1, 6, 8'h06, 64, a_base, b_base);
    other_group[1] = watched_token(2, 6, 8'h06, 64, a_base, b_base);
    late[0] = watched_token(0, 5, 8'h03, 64, a_base, b_base);
    push_lane_by_lane('{long_token, other_group[0], other_group[1], late[0]});
    wait_quiet();
    check_together(other_group[0], other_group[1]);

    // Both groups again, interleaved
    rerun[0] = watched_token(0, 5, 8'h03, 64, a_base, b_base);
    rerun[1] = watched_token(1, 5, 8'h03, 64, a_base, b_base);
    second[0] = watched_token(1, 6, 8'h06, 64, a_base, b_base);
    second[1] = watched_token(2, 6, 8'h06, 64, a_base, b_base);
    push_config(rerun[0]);
    push_config(rerun[1]);
    push_config(second[1]);
    push_beats(rerun[0], 0, 1);
    push_beats(rerun[1], 0, 1);
    push_beats(second[1], 0, 1);
    push_config(second[0]);
    push_beats(second[0], 0, 1);
    wait_quiet();
    check_together(rerun[0], rerun[1]);
    check_together(second[0], second[1]);

    // Group 2 started alone, group 1, group 2 again, and the other member of group 2 after a pause
    long_token = new_token(3, 2, 8'h18, random_between(-4, 4), 1024, 16, a_base, b_base);
    other_group[0] = watched_token(3, 1, 8'h28, 64, a_base, b_base);
    other_group[1] = watched_token(5, 1, 8'h28, 64, a_base, b_base);
    second[0] = watched_token(3, 2, 8'h18, 64, a_base, b_base);
    push_lane_by_lane('{long_token, other_group[0], other_group[1], second[0]});
    wait_stream_empty();
    wait_cycles(1000);
    late[1] = watched_token(4, 2, 8'h18, 64, a_base, b_base);
    second[1] = watched_token(4, 2, 8'h18, 64, a_base, b_base);
    push_lane_by_lane('{late[1], second[1]});
    wait_quiet();
    check_together(other_group[0], other_group[1]);
    check_together(second[0], second[1]);
  endtask

  // STATISTICS PACKETS IN BURSTS
  // Every packet yields one beat, however close the packets and however long the delta port stalls.
  task automatic run_stats_burst();
    int id;
    int queued;

    push_window(4'h6);

    // Two packets 2 and 3 cycles apart, lane idle
    for (int gap = 0; gap < 2; gap++) begin
      act_gap_percent = 100 * gap;
      act_gap_max = 1;
      push_stats(2);
      push_stats(2);
      wait_quiet();
    end
    act_gap_percent = 0;

    // Three packets while the port stalls
    delta_hold = 1'b1;
    for (int i = 0; i < 3; i++)
      push_stats(5);
    wait_cycles(150);
    delta_hold = 1'b0;
    wait_quiet();

    // More packets than a lane holds
    delta_hold = 1'b1;
    for (int i = 0; i < 10; i++)
      push_stats(6);
    push_stats(1);
    wait_cycles(300);
    queued = act_queue.size();
    $display("%0d of 11 packets taken while the port stalls", 11 - queued);
    if (queued == 0)
      fail("the stream never stalled on ten statistics packets for one lane with the delta port held");
    delta_hold = 1'b0;
    wait_quiet();

    // Packets around a running token
    delta_ready_percent = 40;
    id = new_token(3, 0, 8'h00, 2, 128, 64, adapter_a(3), adapter_b(3));
    push_config(id);
    push_stats(3);
    push_beats(id, 0, 1);
    push_stats(3);
    push_stats(3);
    push_beats(id, 2, 3);
    for (int i = 0; i < 6; i++)
      push_stats(i % 2 == 0 ? 3 : random_below(LANES));
    wait_quiet();

    // Random bursts
    act_gap_percent = 30;
    act_gap_max = 3;
    for (int i = 0; i < 60; i++) begin
      push_stats(random_below(3));
      if (random_below(8) == 0) begin
        delta_hold = 1'b1;
        wait_cycles(random_between(10, 80));
        delta_hold = 1'b0;
      end
    end
    wait_quiet();
  endtask

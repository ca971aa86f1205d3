  // RESETS IN QUICK SUCCESSION
  // Each step applies two resets a few cycles apart with reads in flight. The tokens that follow miss on fresh
  // blocks, so a beat of a read issued twice lands in a block whose deltas the model checks.
  int twice_adapter;
  int twice_group;

  // A pulse between two rising edges
  task automatic noc_pulse(real width_ns);
    @(posedge noc_clk);
    #((noc_period_ns - width_ns) * 0.5ns);
    noc_rst_n = 1'b0;
    #(width_ns * 1ns);
    noc_rst_n = 1'b1;
  endtask

  task automatic core_pulse(real width_ns);
    @(posedge core_clk);
    #((core_period_ns - width_ns) * 0.5ns);
    core_rst_n = 1'b0;
    #(width_ns * 1ns);
    core_rst_n = 1'b1;
  endtask

  task automatic twice_tokens();
    int ids[$];
    twice_group = (twice_group + 1) % 8;
    for (int lane = 0; lane < LANES; lane++)
      ids.push_back(new_token(lane, twice_group, 8'hff, random_between(-6, 6), 64, 16,
                              adapter_a(twice_adapter + lane), adapter_b(twice_adapter + lane)));
    twice_adapter += LANES;
    foreach (ids[i])
      push_config(ids[i]);
    push_interleaved(ids);
  endtask

  task automatic twice_wait_read();
    while (host.bursts.size() == 0)
      @(posedge noc_clk);
  endtask

  // A token on one lane, whose read is then the only one outstanding and no address waits to cross
  task automatic twice_lone_token(logic [32:0] a_base, logic [32:0] b_base);
    int id;
    wait_quiet();
    id = new_token(random_below(LANES), 0, 8'h00, random_between(-6, 6), 64, 16, a_base, b_base);
    push_config(id);
    push_beats(id, 0, 1);
    twice_wait_read();
  endtask

  // A lone noc reset with reads in flight, to catch any state the pair before has left behind
  task automatic twice_noc_probe();
    twice_tokens();
    twice_wait_read();
    repeat (random_below(40)) @(posedge noc_clk);
    noc_pulse(0.4);
  endtask

  task automatic twice_check_lone();
    if (host.bursts.size() != 1)
      fail($sformatf("%0d reads outstanding before the resets, 1 expected", host.bursts.size()));
  endtask

  // Eight lanes missing together, with at least two reads outstanding
  task automatic twice_many_reads();
    twice_tokens();
    while (host.bursts.size() < 2)
      @(posedge noc_clk);
  endtask

  task automatic twice_check_many();
    if (host.bursts.size() < 2)
      fail($sformatf("%0d reads outstanding before the resets, 2 at least expected", host.bursts.size()));
  endtask

  task automatic run_noc_reset_twice();
    logic [32:0] lone_a;
    logic [32:0] lone_b;
    int          late_reads;

    twice_adapter = 100;
    twice_group = 0;
    host.latency_min = 40;
    host.latency_max = 40;
    push_window(4'h5);

    // Two noc pulses of about 370 and 340 ps six noc cycles apart, one read outstanding
    // Each lone token reads one block past the last one's, so only that block misses, and the delay
    // before the pulses sweeps the phase between the clocks.
    lone_a = adapter_a(twice_adapter);
    lone_b = adapter_b(twice_adapter);
    twice_adapter++;
    for (int step = 0; step < 20; step++) begin
      twice_lone_token(lone_a + 33'(8 * step), lone_b);
      repeat (step) @(posedge noc_clk);
      twice_check_lone();
      noc_pulse(0.37);
      repeat (5) @(posedge noc_clk);
      noc_pulse(0.34);
      wait_quiet();
    end
    twice_tokens();
    wait_quiet();

    // Two noc resets 1 to 10 noc cycles apart, some with an edge inside
    for (int gap = 1; gap <= 10; gap++) begin
      twice_tokens();
      twice_wait_read();
      repeat (random_below(40)) @(posedge noc_clk);
      if (gap % 3 == 0)
        noc_reset(1);
      else
        noc_pulse(0.3 + 0.05 * (gap % 4));
      repeat (gap - 1) @(posedge noc_clk);
      if (gap % 4 == 1)
        noc_reset(2);
      else
        noc_pulse(0.35);
      wait_quiet();
    end

    // A noc reset and then a core reset 0 to 8 core cycles later
    for (int gap = 0; gap <= 8; gap++) begin
      twice_tokens();
      twice_wait_read();
      repeat (random_below(40)) @(posedge noc_clk);
      noc_pulse(0.4);
      repeat (gap) @(posedge core_clk);
      core_reset(gap % 2);
      twice_noc_probe();
    end

    // A core reset and then a noc reset
    // The short pulses end before the core reset has crossed, so an address queued before them may reach the
    // pins after core_rst_n has risen again, and the NoC model must count it as owed.
    late_reads = host.late_reads;
    for (int gap = 0; gap <= 8; gap++) begin
      twice_many_reads();
      repeat (random_below(30)) @(posedge noc_clk);
      twice_check_many();
      fork
        core_reset(0);
        begin
          repeat (gap + 1) @(posedge core_clk);
          noc_pulse(0.4);
        end
      join
      twice_noc_probe();
    end
    for (int gap = 0; gap <= 5; gap++) begin
      twice_tokens();
      twice_wait_read();
      repeat (random_below(20)) @(posedge noc_clk);
      fork
        core_reset(6);
        begin
          repeat (7 + gap) @(posedge core_clk);
          noc_pulse(0.4);
        end
      join
      twice_noc_probe();
    end

    // Two core resets 1 to 8 core cycles apart, the first a short pulse or six cycles long
    for (int gap = 1; gap <= 8; gap++) begin
      if (gap % 2 == 1) begin
        twice_many_reads();
        repeat (random_below(30)) @(posedge noc_clk);
        twice_check_many();
        core_pulse(0.5);
      end else begin
        twice_tokens();
        twice_wait_read();
        repeat (random_below(20)) @(posedge noc_clk);
        @(posedge core_clk);
        settle();
        core_rst_n = 1'b0;
        repeat (6) @(posedge core_clk);
        #(core_period_ns * 0.5ns);
        core_rst_n = 1'b1;
      end
      repeat (gap) @(posedge core_clk);
      core_reset(gap % 3 == 0);
      twice_noc_probe();
    end

    twice_tokens();
    wait_quiet();
    $display("%0d reads queued before a short core reset reached the pins after it", host.late_reads - late_reads);
    if (host.late_reads == late_reads)
      fail("no read queued before a short core reset reached the pins after it");
  endtask

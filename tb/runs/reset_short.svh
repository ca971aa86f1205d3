  // SHORT CORE RESET
  // A pulse that holds no rising edge of core_clk must clear the delta beat waiting at the port and keep
  // s_axis_act_tready low for the whole reset sweep, just as a long reset does.
  logic short_reset_watch;
  int   short_reset_edges;     // rising edges of core_clk since the release

  initial short_reset_watch = 1'b0;

  always @(posedge m_axis_delta_tvalid)
    if (short_reset_watch)
      fail("m_axis_delta_tvalid rose after a short core reset, with no beat made since");

  always @(posedge core_clk)
    if (short_reset_watch && core_rst_n) begin
      short_reset_edges++;
      if (s_axis_act_tvalid && s_axis_act_tready && short_reset_edges < 39)
        fail($sformatf("activation beat taken at edge %0d after a short core reset, 39 at the earliest",
                       short_reset_edges));
    end

  task automatic short_core_reset(real width);
    int ready_cycles;

    @(posedge core_clk);
    #(core_period_ns * 0.25ns);
    short_reset_watch = 1'b1;
    core_rst_n = 1'b0;
    short_reset_edges = 0;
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
    push_window(window);
    #(core_period_ns * width * 1ns);
    core_rst_n = 1'b1;
    #1ps;
    $display("short core reset of %0.2f periods released at cycle %0d", width, core_cycle);

    ready_cycles = 0;
    do begin
      @(posedge core_clk);
      ready_cycles++;
    end while (!s_axis_act_tready && ready_cycles < 1000);
    short_reset_watch = 1'b0;
    if (ready_cycles != 39)
      fail($sformatf("s_axis_act_tready rose %0d cycles after a short core reset, 39 expected", ready_cycles));
  endtask

  task automatic run_reset_short();
    int ids[$];

    push_window(4'h5);
    for (int round = 0; round < 3; round++) begin

      // Delta beats held at the port
      ids.delete();
      for (int lane = 0; lane < 2; lane++)
        ids.push_back(new_token(lane, 0, 8'h00, random_between(-6, 6), 64, 64,
                                adapter_a(lane), adapter_b(lane)));
      foreach (ids[i])
        push_config(ids[i]);
      push_interleaved(ids);
      delta_hold = 1'b1;
      while (!m_axis_delta_tvalid)
        @(posedge core_clk);
      wait_cycles(20);
      short_core_reset(round == 2 ? 0.7 : 0.25 + 0.2 * round);
      delta_hold = 1'b0;
      wait_cycles(200);

      // Tokens after the reset
      ids.delete();
      for (int lane = 0; lane < LANES; lane++)
        ids.push_back(new_token(lane, 0, 8'h00, random_between(-6, 6), 64, 32,
                                adapter_a(lane), adapter_b(lane)));
      foreach (ids[i])
        push_config(ids[i]);
      push_interleaved(ids);
      push_stats(round);
      wait_quiet();
    end
  endtask

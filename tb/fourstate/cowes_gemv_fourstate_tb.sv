module cowes_gemv_fourstate_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF = 588;       // 1.176 ns
  localparam int NOC_HALF = 625;        // 1.25 ns
  localparam int NOC_PHASE = 137;       // keeps the two clocks' edges apart
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 10;    // after release, covers the cross-domain reset stages
  localparam int WAIT_LIMIT = 300;      // core cycles for tready or a statistics beat
  localparam int TOKEN_LIMIT = 10000;   // core cycles for a token's delta beat
  localparam int RESPONSE_DELAY = 16;   // noc cycles from a burst's turn to its first beat
  localparam int REPORT_LIMIT = 3;      // messages for each check
  localparam int TIME_LIMIT = 30000;    // core cycles for the whole run

  // CLOCKS
  logic core_clk = 1'b0;
  logic noc_clk = 1'b0;

  always #CORE_HALF core_clk = !core_clk;

  initial begin
    #NOC_PHASE;
    forever #NOC_HALF noc_clk = !noc_clk;
  end

  // INPUTS
  // Payload is X whenever its valid is low, which the protocols allow.
  logic         core_rst_n = 1'b0;
  logic         noc_rst_n = 1'b0;
  logic         s_axis_act_tvalid = 1'b0;
  logic [511:0] s_axis_act_tdata = 'x;
  logic [2:0]   s_axis_act_tdest = 'x;
  logic         s_axis_act_tuser = 1'bx;
  logic         m_axis_delta_tready = 1'b1;
  logic         m_axi_arready = 1'b1;
  logic         m_axi_rvalid = 1'b0;
  logic [255:0] m_axi_rdata = 'x;
  logic [1:0]   m_axi_rresp = 'x;
  logic         m_axi_rlast = 1'bx;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [4:0]   scan_in = '0;

  // OUTPUTS
  logic         s_axis_act_tready;
  logic         m_axis_delta_tvalid;
  logic [255:0] m_axis_delta_tdata;
  logic [2:0]   m_axis_delta_tdest;
  logic         m_axis_delta_tlast;
  logic         m_axis_delta_tuser;
  logic         m_axi_arvalid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rready;
  logic [4:0]   scan_out;

  cowes_gemv u_dut (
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

  // CHECKS
  typedef enum int {
    STREAM_LOW_IN_RESET,
    STREAM_LOW_AT_ASSERTION,
    AXI_LOW_IN_RESET,
    AXI_LOW_AT_ASSERTION,
    ACT_TREADY_KNOWN,
    DELTA_TVALID_KNOWN,
    DELTA_TLAST_KNOWN,
    DELTA_TUSER_KNOWN,
    DELTA_TDEST_KNOWN,
    SCAN_OUT_KNOWN,
    AXI_ARVALID_KNOWN,
    AXI_RREADY_KNOWN,
    PROGRESS,
    COVERAGE,
    CHECK_COUNT
  } check_t;

  int failures = 0;
  int check_failures [CHECK_COUNT];

  // Each step needs the one before it, so the run ends at the first progress failure.
  function automatic void judge(check_t check, bit ok, string what);
    if (!ok) begin
      failures++;
      check_failures[check]++;
      if (check_failures[check] < REPORT_LIMIT) begin
        $display("fourstate: FAIL at %0t ps, %s", $time, what);
      end else if (check_failures[check] == REPORT_LIMIT) begin
        $display("fourstate: FAIL at %0t ps, %s, further failures of %s are counted only", $time, what, check.name());
      end
      if (check == PROGRESS) begin
        finish_run();
      end
    end
  endfunction

  function automatic bit known(logic [7:0] value);
    return (^value) !== 1'bx;
  endfunction

  // CORE OUTPUTS
  int core_samples = 0;
  int core_reset_samples = 0;
  int delta_beats = 0;
  int tdest_samples = 0;
  bit core_settled = 1'b0;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b0) begin
      core_reset_samples++;
      judge(STREAM_LOW_IN_RESET, s_axis_act_tready === 1'b0, $sformatf("s_axis_act_tready is %b during core reset", s_axis_act_tready));
      judge(STREAM_LOW_IN_RESET, m_axis_delta_tvalid === 1'b0, $sformatf("m_axis_delta_tvalid is %b during core reset", m_axis_delta_tvalid));
    end
    if (core_settled) begin
      core_samples++;
      judge(ACT_TREADY_KNOWN, known(s_axis_act_tready), $sformatf("s_axis_act_tready is %b", s_axis_act_tready));
      judge(DELTA_TVALID_KNOWN, known(m_axis_delta_tvalid), $sformatf("m_axis_delta_tvalid is %b", m_axis_delta_tvalid));
      judge(DELTA_TLAST_KNOWN, known(m_axis_delta_tlast), $sformatf("m_axis_delta_tlast is %b", m_axis_delta_tlast));
      judge(DELTA_TUSER_KNOWN, known(m_axis_delta_tuser), $sformatf("m_axis_delta_tuser is %b", m_axis_delta_tuser));
      judge(SCAN_OUT_KNOWN, known(scan_out), $sformatf("scan_out is %b", scan_out));
      if (m_axis_delta_tvalid === 1'b1) begin
        tdest_samples++;
        judge(DELTA_TDEST_KNOWN, known(m_axis_delta_tdest), $sformatf("m_axis_delta_tdest is %b with tvalid", m_axis_delta_tdest));
      end
    end
  end

  always @(posedge core_clk) begin
    if (m_axis_delta_tvalid === 1'b1 && m_axis_delta_tready === 1'b1) begin
      delta_beats++;
    end
  end

  // NOC OUTPUTS
  int noc_samples = 0;
  int noc_reset_samples = 0;
  bit noc_settled = 1'b0;

  always @(negedge noc_clk) begin
    if (noc_rst_n === 1'b0) begin
      noc_reset_samples++;
      judge(AXI_LOW_IN_RESET, m_axi_arvalid === 1'b0, $sformatf("m_axi_arvalid is %b during noc reset", m_axi_arvalid));
      judge(AXI_LOW_IN_RESET, m_axi_rready === 1'b0, $sformatf("m_axi_rready is %b during noc reset", m_axi_rready));
    end
    if (noc_settled) begin
      noc_samples++;
      judge(AXI_ARVALID_KNOWN, known(m_axi_arvalid), $sformatf("m_axi_arvalid is %b", m_axi_arvalid));
      judge(AXI_RREADY_KNOWN, known(m_axi_rready), $sformatf("m_axi_rready is %b", m_axi_rready));
    end
  end

  // AXI RESPONDER
  // Every burst returns two beats of zeros, in order and after a fixed delay, and bursts in the NoC are lost with the noc reset.
  int bursts_owed = 0;
  int bursts_served = 0;
  int response_wait = 0;
  bit second_beat = 1'b0;

  always @(posedge noc_clk or negedge noc_rst_n) begin
    if (!noc_rst_n) begin
      bursts_owed = 0;
      response_wait = 0;
      second_beat = 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_rdata <= 'x;
      m_axi_rresp <= 'x;
      m_axi_rlast <= 1'bx;
    end else begin
      if (m_axi_rvalid && m_axi_rready) begin
        if (m_axi_rlast) begin
          bursts_owed--;
          bursts_served++;
          response_wait = 0;
        end
        second_beat = !m_axi_rlast;
      end
      if (bursts_owed > 0 && response_wait < RESPONSE_DELAY) begin
        response_wait++;
      end
      if (bursts_owed > 0 && response_wait == RESPONSE_DELAY) begin
        m_axi_rvalid <= 1'b1;
        m_axi_rdata <= '0;
        m_axi_rresp <= 2'd0;
        m_axi_rlast <= second_beat;
      end else begin
        m_axi_rvalid <= 1'b0;
        m_axi_rdata <= 'x;
        m_axi_rresp <= 'x;
        m_axi_rlast <= 1'bx;
      end
      if (m_axi_arvalid && m_axi_arready) begin
        bursts_owed++;
      end
    end
  end

  // RESET PULSES
  // A reset asserts between clock edges, as an asynchronous pin may.
  task automatic pulse_core_reset();
    @(negedge core_clk);
    #(CORE_HALF / 3) core_rst_n = 1'b0;
    #1 judge(STREAM_LOW_AT_ASSERTION, s_axis_act_tready === 1'b0 && m_axis_delta_tvalid === 1'b0,
             "stream valid or ready not low just after core reset asserts");
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_noc_reset();
    @(negedge noc_clk);
    #(NOC_HALF / 3) noc_rst_n = 1'b0;
    #1 judge(AXI_LOW_AT_ASSERTION, m_axi_arvalid === 1'b0 && m_axi_rready === 1'b0,
             "AXI valid or ready not low just after noc reset asserts");
    repeat (RESET_CYCLES) @(negedge noc_clk);
    noc_rst_n = 1'b1;
  endtask

  // STREAM DRIVER
  task automatic wait_ready(string after);
    int cycles = 0;
    while (s_axis_act_tready !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(negedge core_clk);
      cycles++;
    end
    judge(PROGRESS, s_axis_act_tready === 1'b1, $sformatf("s_axis_act_tready not high within %0d cycles after %s", WAIT_LIMIT, after));
  endtask

  task automatic send_beat(logic [2:0] lane, logic config_beat, logic [511:0] data);
    int cycles = 0;
    @(negedge core_clk);
    s_axis_act_tvalid = 1'b1;
    s_axis_act_tdata = data;
    s_axis_act_tdest = lane;
    s_axis_act_tuser = config_beat;
    @(posedge core_clk);
    while (s_axis_act_tready !== 1'b1 && cycles < WAIT_LIMIT) begin
      @(posedge core_clk);
      cycles++;
    end
    judge(PROGRESS, cycles < WAIT_LIMIT, $sformatf("beat for lane %0d not accepted within %0d cycles", lane, WAIT_LIMIT));
    @(negedge core_clk);
    s_axis_act_tvalid = 1'b0;
    s_axis_act_tdata = 'x;
    s_axis_act_tdest = 'x;
    s_axis_act_tuser = 1'bx;
  endtask

  // Only the low 192 bits of a configuration beat are read, so the rest stays X.
  task automatic send_config(logic [2:0] lane, logic [191:0] packet);
    send_beat(lane, 1'b1, {{320{1'bx}}, packet});
  endtask

  task automatic wait_delta(int beats_before, int limit, string what);
    int cycles = 0;
    while (delta_beats == beats_before && cycles < limit) begin
      @(negedge core_clk);
      cycles++;
    end
    judge(PROGRESS, delta_beats > beats_before, $sformatf("no delta beat within %0d cycles of %s", limit, what));
  endtask

  task automatic request_statistics(logic [2:0] lane);
    int beats_before = delta_beats;
    send_config(lane, 192'h3);
    wait_delta(beats_before, WAIT_LIMIT, $sformatf("a statistics packet for lane %0d", lane));
  endtask

  // One token of 64 inputs and 16 outputs, every weight read from host memory as zero.
  task automatic start_token(logic [2:0] lane);
    logic [191:0] packet = '0;
    packet[3:0] = 4'd1;
    packet[23:16] = 8'd1 << lane;
    packet[42:32] = 11'd64;
    packet[53:43] = 11'd16;
    packet[96:64] = 33'h1000 + 33'(lane) * 33'h400;
    packet[160:128] = 33'h8000;
    send_config(lane, packet);
    repeat (2) send_beat(lane, 1'b0, {32{16'h3f80}});
  endtask

  task automatic wait_owed();
    int cycles = 0;
    while (bursts_owed == 0 && cycles < WAIT_LIMIT) begin
      @(negedge noc_clk);
      cycles++;
    end
    judge(PROGRESS, bursts_owed > 0, $sformatf("no AXI read within %0d noc_clk cycles of a token", WAIT_LIMIT));
  endtask

  // SUMMARY
  function automatic void finish_run();
    judge(COVERAGE, core_samples > 0 && noc_samples > 0 && core_reset_samples > 0 && noc_reset_samples > 0,
          "outputs were not sampled both during and after reset");
    judge(COVERAGE, tdest_samples > 0, "m_axis_delta_tvalid was never high, so m_axis_delta_tdest was not checked");
    $display("fourstate: %0d core_clk and %0d noc_clk samples after reset, %0d and %0d during reset",
             core_samples, noc_samples, core_reset_samples, noc_reset_samples);
    $display("fourstate: %0d delta beats, %0d AXI bursts", delta_beats, bursts_served);
    for (int index = 0; index < CHECK_COUNT; index++) begin
      check_t check;
      check = check_t'(index);
      if (check_failures[index] > 0) begin
        $display("fourstate: %s failed %0d times", check.name(), check_failures[index]);
      end
    end
    if (failures == 0) begin
      $display("fourstate: PASS");
    end else begin
      $display("fourstate: FAIL, %0d failed samples", failures);
    end
    $finish(0);
  endfunction

  // SEQUENCE
  int beats_before;

  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(negedge noc_clk);
        noc_rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES + 4) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    fork
      begin
        repeat (SETTLE_CYCLES) @(negedge core_clk);
        core_settled = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(negedge noc_clk);
        noc_settled = 1'b1;
      end
    join
    $display("fourstate: both resets released, outputs checked from %0t ps", $time);

    wait_ready("reset");
    request_statistics(3'd0);
    send_config(3'd0, 192'h52);
    wait_ready("a window packet");
    beats_before = delta_beats;
    start_token(3'd2);
    wait_delta(beats_before, TOKEN_LIMIT, "a token on lane 2");
    $display("fourstate: token on lane 2 finished at %0t ps, %0d bursts read", $time, bursts_served);

    // A noc reset only lengthens the lane's miss.
    beats_before = delta_beats;
    start_token(3'd3);
    wait_owed();
    $display("fourstate: noc reset pulsed alone at %0t ps with %0d bursts owed", $time, bursts_owed);
    pulse_noc_reset();
    wait_delta(beats_before, TOKEN_LIMIT, "a token on lane 3 across a noc reset");
    $display("fourstate: token on lane 3 finished at %0t ps", $time);

    // A core reset loses the token.
    start_token(3'd4);
    wait_owed();
    $display("fourstate: core reset pulsed alone at %0t ps with %0d bursts owed", $time, bursts_owed);
    pulse_core_reset();
    wait_ready("core reset");
    request_statistics(3'd5);
    repeat (100) @(negedge core_clk);

    finish_run();
  end

  initial begin
    repeat (TIME_LIMIT) @(negedge core_clk);
    judge(PROGRESS, 1'b0, $sformatf("run did not finish within %0d core cycles", TIME_LIMIT));
  end

endmodule

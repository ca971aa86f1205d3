module cowes_axi_slave (
  input  logic         noc_clk,
  input  logic         noc_rst_n,
  input  logic         core_rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);
  import cowes_model_pkg::*;

  localparam int MISS_ENTRIES = 8;
  localparam int OWED_EDGES = 3;     // an address first sampled at these edges after core_rst_n fell is owed

  typedef struct {
    logic [39:0] address;
    longint      ready_cycle;
    logic [1:0]  error_beats;
  } burst_t;

  typedef struct {
    logic [3:0]  window;
    logic [29:0] first_block;
    logic [29:0] last_block;
  } range_t;

  // SETTINGS
  logic [31:0] mem_seed;
  int          latency_min;
  int          latency_max;
  int          ready_percent;
  int          error_percent;
  int          beat_gap;      // noc cycles between the beats of a burst
  logic [31:0] random_state;

  // STATUS
  int          errors;
  longint      noc_cycle;
  longint      last_activity;
  int          reads_accepted;
  int          bursts_done;
  int          errors_injected;
  int          owed;          // bursts from before the last core reset
  int          late_reads;    // owed addresses first seen after a short core reset had ended
  longint      fall_cycle;    // noc_cycle when core_rst_n last fell
  logic        started;
  logic        mid_burst;     // first beat sent, second not yet
  int          core_reset_cycles;
  int          noc_run_cycles;

  burst_t      bursts[$];
  range_t      ranges[$];
  longint      next_beat_cycle;
  logic        address_waiting;
  logic        address_owed;  // the address at the pins was queued before the last core reset
  logic [39:0] address_held;

  initial begin
    mem_seed = 32'h0;
    latency_min = 40;
    latency_max = 80;
    ready_percent = 100;
    error_percent = 0;
    beat_gap = 0;
    random_state = 32'h2545_f491;
    errors = 0;
    noc_cycle = 0;
    last_activity = 0;
    reads_accepted = 0;
    bursts_done = 0;
    errors_injected = 0;
    owed = 0;
    late_reads = 0;
    fall_cycle = -1000;
    started = 1'b0;
    mid_burst = 1'b0;
    core_reset_cycles = 0;
    noc_run_cycles = 0;
    next_beat_cycle = 0;
    address_waiting = 1'b0;
    address_owed = 1'b0;
    address_held = 40'h0;
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'd0;
    rlast = 1'b0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL axi %0t %s", $time, message);
  endfunction

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(limit));
  endfunction

  function automatic void add_range(logic [3:0] window, logic [32:0] first_row, int rows);
    range_t range;
    range.window = window;
    range.first_block = first_row[32:3];
    range.last_block = 30'((first_row + 33'(rows - 1)) >> 3);
    ranges.push_back(range);
  endfunction

  function automatic logic in_range(logic [39:0] address);
    foreach (ranges[i])
      if (ranges[i].window == address[39:36] && address[35:6] >= ranges[i].first_block && address[35:6] <= ranges[i].last_block)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [255:0] beat_data(logic [39:0] address, int beat);
    logic [255:0] data;
    for (int i = 0; i < 4; i++)
      data[64*i +: 64] = host_row(mem_seed, address[39:3] + 37'(4 * beat + i));
    return data;
  endfunction

  // READ ADDRESS
  function automatic void accept_read(logic [39:0] address);
    burst_t burst;

    reads_accepted++;
    if (address[5:0] != 6'd0)
      fail($sformatf("read %h is not block aligned", address));
    if (!in_range(address))
      fail($sformatf("read %h is outside every configured adapter", address));
    foreach (bursts[i])
      if (bursts[i].address == address)
        fail($sformatf("read %h issued again while outstanding", address));
    if (bursts.size() >= MISS_ENTRIES)
      fail($sformatf("read %h makes %0d reads outstanding", address, bursts.size() + 1));
    if (address_owed)
      owed++;

    burst.address = address;
    burst.ready_cycle = noc_cycle + longint'(latency_min + random_below(latency_max - latency_min + 1));
    burst.error_beats = 2'd0;
    if (random_below(100) < error_percent) begin
      burst.error_beats = 2'(1 + random_below(3));
      errors_injected++;
    end
    bursts.push_back(burst);
  endfunction

  // A core reset lets an address queued before it reach the pins at the first two noc edges after the fall. The
  // model samples the pins before the edge's own update, so such an address is first seen at edge three at the latest.
  function automatic void address_seen(logic [39:0] address);
    address_owed = noc_cycle - fall_cycle <= OWED_EDGES;
    if (address_owed && core_rst_n && noc_cycle - fall_cycle > 1)
      late_reads++;
    if (!address_owed && owed > 0)
      fail($sformatf("read %h reached the pins at noc edge %0d after core_rst_n fell, while %0d reads from before the core reset are owed",
                     address, noc_cycle - fall_cycle - 1, owed));
  endfunction

  // CHANNELS
  always @(posedge noc_clk or negedge noc_rst_n) begin
    if (!noc_rst_n) begin
      bursts.delete();
      owed = 0;
      fall_cycle = -1000;
      mid_burst = 1'b0;
      address_waiting = 1'b0;
      address_owed = 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else if (started) begin
      noc_cycle++;

      if (address_waiting && (!arvalid || araddr != address_held))
        fail("read address changed or withdrawn before it was accepted");
      if (arvalid && !address_waiting)
        address_seen(araddr);
      if (arvalid && arready) begin
        accept_read(araddr);
        last_activity = noc_cycle;
      end
      address_waiting = arvalid && !arready;
      address_held = araddr;
      arready <= random_below(100) < ready_percent;

      if (rvalid && rready) begin
        last_activity = noc_cycle;
        next_beat_cycle = noc_cycle + 1;
        if (mid_burst) begin
          void'(bursts.pop_front());
          bursts_done++;
          mid_burst = 1'b0;
          if (owed > 0)
            owed--;
        end else begin
          mid_burst = 1'b1;
          next_beat_cycle = noc_cycle + 1 + longint'(beat_gap);
        end
      end
      if (bursts.size() > 0 && noc_cycle >= bursts[0].ready_cycle && noc_cycle >= next_beat_cycle) begin
        rvalid <= 1'b1;
        rlast <= mid_burst;
        if (bursts[0].error_beats[mid_burst]) begin
          rresp <= 2'(1 + (bursts[0].address[8:6] % 3));
          rdata <= ~beat_data(bursts[0].address, int'(mid_burst));
        end else begin
          rresp <= 2'd0;
          rdata <= beat_data(bursts[0].address, int'(mid_burst));
        end
      end else begin
        rvalid <= 1'b0;
        rlast <= 1'b0;
      end
    end
  end

  // RESET CHECKS
  // The read data channel keeps draining through a core reset alone, once the reset has
  // passed the synchronizer and its two further stages.
  always @(posedge noc_clk) begin
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    noc_run_cycles = noc_rst_n ? noc_run_cycles + 1 : 0;
    if (started && core_reset_cycles > 6 && noc_run_cycles > core_reset_cycles + 6 && !rready)
      fail("rready low during a core reset");
    if (started && !noc_rst_n && (arvalid || rready))
      fail("arvalid or rready high while noc_rst_n is low");
    if (started && (arlen != 8'd1 || arsize != 3'd5 || arburst != 2'd1))
      fail($sformatf("arlen %0d arsize %0d arburst %0d, fixed at 1, 5 and 1", arlen, arsize, arburst));
  end

  always @(negedge noc_rst_n) begin
    started = 1'b1;
    #1ps;
    if (arvalid || rready)
      fail("arvalid or rready high after noc_rst_n asserted");
  end

  // Every read outstanding when core_rst_n falls is owed, and so is an address already at the pins.
  always @(negedge core_rst_n)
    if (started && noc_rst_n) begin
      owed = bursts.size();
      fall_cycle = noc_cycle;
      if (arvalid)
        address_owed = 1'b1;
    end

endmodule

// Epoch filter for the banks' miss records, handing accepted misses to the miss handler one lane at a time.
module miss_collector
  import cowes_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,

  // BANK OUTPUTS
  input  logic [BANKS-1:0]              bank_valid,
  input  logic [BANKS-1:0][1:0]         bank_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BANKS-1:0][63:0]        bank_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // ACCEPTED MISSES
  output logic                          record_valid,
  output logic [2:0]                    record_lane,
  output logic [BLOCK_W-1:0]            record_block,
  output logic                          record_epoch,
  input  logic                          record_ready,
  output logic                          collector_idle,

  // ALLOCATION RESULTS
  output logic                          alloc_valid,
  output logic [2:0]                    alloc_bank,
  output logic                          alloc_present,
  output logic                          alloc_none,
  output logic [1:0]                    alloc_way
);

  logic [BANKS-1:0][BLOCK_W-1:0]        miss_block;
  logic [BANKS-1:0]                     miss_valid;
  logic [BANKS-1:0][3:0]                result_bits;
  logic [LANES-1:0]                     expected_epoch;
  logic [BANKS-1:0][LANES-1:0]          accept;
  logic [LANES-1:0]                     taken;
  logic [LANES-1:0][BLOCK_W-1:0]        taken_block;
  logic [LANES-1:0]                     slot_valid;
  logic [LANES-1:0][BLOCK_W-1:0]        slot_block;
  logic [LANES-1:0]                     slot_epoch;
  logic [LANES-1:0]                     slot_pop;
  logic                                 load;
  logic [2:0]                           pick;
  logic [BANKS-1:0]                     alloc_hit;
  logic [3:0]                           alloc_result;

  // EPOCH FILTER
  // Lanes of a record whose epoch is not the expected one have already missed earlier and are dropped.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_filter
    assign miss_block[bank] = bank_data[bank][BLOCK_W-1:0];
    assign result_bits[bank] = bank_data[bank][3:0];
    assign miss_valid[bank] = bank_valid[bank] && bank_kind[bank] == KIND_MISS;
    assign accept[bank] = miss_valid[bank] ? bank_data[bank][39:32] & ~(bank_data[bank][47:40] ^ expected_epoch) : '0;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_taken
    logic [BANKS-1:0]   from_bank;
    logic [BLOCK_W-1:0] block_select;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      assign from_bank[bank] = accept[bank][lane];
    end

    always_comb begin
      block_select = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (from_bank[bank]) begin
          block_select = block_select | miss_block[bank];
        end
      end
    end

    assign taken[lane] = from_bank != '0;
    assign taken_block[lane] = block_select;
  end

  // LANE SLOTS
  // A lane has at most one accepted miss until its wake, so one slot per lane never overflows.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      expected_epoch <= '0;
      slot_valid <= '0;
    end else begin
      expected_epoch <= expected_epoch ^ taken;
      slot_valid <= taken | (slot_valid & ~slot_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (taken[lane]) begin
        slot_block[lane] <= taken_block[lane];
        slot_epoch[lane] <= expected_epoch[lane];
      end
    end
  end

  // OUTPUT REGISTER
  always_comb begin
    pick = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (slot_valid[lane]) begin
        pick = 3'(lane);
      end
    end
  end

  assign load = !record_valid || record_ready;

  always_comb begin
    slot_pop = '0;
    slot_pop[pick] = load && slot_valid[pick];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (load) begin
      record_valid <= slot_valid != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      record_lane <= pick;
      record_block <= slot_block[pick];
      record_epoch <= slot_epoch[pick];
    end
  end

  assign collector_idle = !record_valid && slot_valid == '0;

  // ALLOCATION RESULTS
  // The miss handler issues one command per cycle, so at most one bank returns a result in a cycle.
  always_comb begin
    alloc_bank = '0;
    alloc_result = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      alloc_hit[bank] = bank_valid[bank] && bank_kind[bank] == KIND_ALLOC;
      if (alloc_hit[bank]) begin
        alloc_bank = alloc_bank | 3'(bank);
        alloc_result = alloc_result | result_bits[bank];
      end
    end
  end

  assign alloc_valid = alloc_hit != '0;
  assign alloc_present = alloc_result[0];
  assign alloc_none = alloc_result[1];
  assign alloc_way = alloc_result[3:2];

endmodule

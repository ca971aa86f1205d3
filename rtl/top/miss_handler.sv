// Miss entries that allocate a way, read the block over AXI, fill it and wake the waiting lanes.
module miss_handler
  import cowes_pkg::*;
#(
  parameter int REQUEST_W = WINDOW_W + BLOCK_W,
  parameter int BEAT_W = 257                            // error flag and 256 data bits
) (
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  noc_reset_in_core,
  input  logic                  sweep_busy,

  // ACCEPTED MISSES
  input  logic                  record_valid,
  input  logic [2:0]            record_lane,
  input  logic [BLOCK_W-1:0]    record_block,
  input  logic                  record_epoch,
  output logic                  record_ready,
  input  logic                  collector_idle,

  // ALLOCATION RESULTS
  input  logic                  alloc_valid,
  input  logic [2:0]            alloc_bank,
  input  logic                  alloc_present,
  input  logic                  alloc_none,
  input  logic [1:0]            alloc_way,

  // GRANTS
  input  logic [LANES-1:0]      grant_valid,
  input  logic [LANES-1:0]      grant_epoch,

  // WINDOW
  input  logic                  window_write,
  input  logic [WINDOW_W-1:0]   window_value,

  // BANK COMMANDS
  output logic                  mh_valid,
  output logic [2:0]            mh_bank,
  output logic [2:0]            mh_op,
  output logic [ROW_W-1:0]      mh_row,
  output logic [1:0]            mh_way,
  output logic [3:0]            mh_lock,

  // FILL DATA
  output logic [63:0]           fill_word,

  // WAKES
  output logic [LANES-1:0]      wake_valid,

  // READ REQUESTS
  output logic                  request_push,
  output logic [REQUEST_W-1:0]  request_address,
  input  logic                  request_ready,

  // READ BEATS
  input  logic                  beat_valid,
  input  logic [BEAT_W-1:0]     beat_data,
  output logic                  beat_pop,

  output logic                  mh_idle
);

  typedef enum logic [2:0] {
    FREE,
    ALLOCATE,
    ALLOCATE_WAIT,
    READ,
    READ_WAIT,
    FINAL,
    FINAL_WAIT,
    HOLD
  } entry_state_t;

  // ENTRIES
  entry_state_t [ENTRIES-1:0]               state;
  entry_state_t [ENTRIES-1:0]               state_next;
  logic [ENTRIES-1:0][BLOCK_W-1:0]          block;
  logic [ENTRIES-1:0][1:0]                  way;
  logic [ENTRIES-1:0][1:0]                  way_next;
  logic [ENTRIES-1:0][LANES-1:0]            waiting;
  logic [ENTRIES-1:0][LANES-1:0]            waiting_next;
  logic [ENTRIES-1:0][LANES-1:0]            hold;
  logic [ENTRIES-1:0][LANES-1:0]            hold_next;
  logic [ENTRIES-1:0]                       unlocked;           // a way may have been released since the last ALLOC
  logic [ENTRIES-1:0]                       unlocked_next;
  logic [LANES-1:0]                         lane_epoch;         // epoch of each lane after its wake
  logic [WINDOW_W-1:0]                      window;

  // MISS INTAKE
  logic [LANES-1:0]                         record_lane_bit;
  logic [ENTRIES-1:0]                       match;
  logic [ENTRIES-1:0]                       join_waiting;
  logic [ENTRIES-1:0]                       join_hold;
  logic                                     immediate_wake;
  logic [ENTRIES-1:0]                       free;
  logic [ENTRIES-1:0]                       allocate;
  logic                                     need_entry;
  logic [LANES-1:0]                         granted_new;

  // COMMAND ISSUE
  logic [BANKS-1:0]                         rmw_busy;
  logic [BANKS-1:0][2:0]                    rmw_entry;
  logic [ENTRIES-1:0][7:0]                  entry_place;        // bank and set
  logic [ENTRIES-1:0][2:0]                  entry_bank;
  logic [ENTRIES-1:0]                       owns_way;
  logic [ENTRIES-1:0]                       rmw_ready;
  logic [2:0]                               rmw_select;
  logic                                     rmw_issue;
  logic [3:0]                               lock;
  logic                                     command_free;
  logic                                     issue_valid;
  logic [2:0]                               issue_op;
  logic [2:0]                               issue_entry;
  logic [BLOCK_W-1:0]                       issue_block;
  logic [ROW_W-1:0]                         issue_row;
  logic [2:0]                               mh_entry;
  logic                                     mh_rmw;
  logic                                     tagwrite_valid;
  logic                                     tagwrite_final;
  logic [2:0]                               tagwrite_entry;
  logic                                     final_done;
  logic                                     result_valid;
  logic [2:0]                               result_entry;

  // READS AND FILLS
  logic [ENTRIES-1:0]                       read_ready;
  logic [2:0]                               read_select;
  logic [ENTRIES-1:0][2:0]                  order;
  logic [3:0]                               order_write;
  logic [3:0]                               order_read;
  logic [2:0]                               beat_entry;
  logic                                     beat_live;
  logic                                     beat_skip;
  logic                                     beat_second;
  logic [1:0]                               fill_row;
  logic                                     burst_error;
  logic                                     fill_ready;
  logic                                     fill_issue;
  logic                                     burst_done;

  // WAKES
  logic [LANES-1:0]                         wake_next;
  logic [LANES-1:0]                         wake_q;

  // MISS INTAKE
  // A lane whose entry has already written its final tag is woken at once and still joins the entry's hold.
  assign record_lane_bit = LANES'(1) << record_lane;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free[entry] = state[entry] == FREE;
      match[entry] = record_valid && !free[entry] && block[entry] == record_block;
      join_hold[entry] = match[entry] && state[entry] == HOLD;
      join_waiting[entry] = match[entry] && state[entry] != HOLD;
    end
  end

  assign immediate_wake = join_hold != '0;
  assign need_entry = record_valid && match == '0;
  assign record_ready = !need_entry || free != '0;

  always_comb begin
    allocate = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (free[entry]) begin
        allocate = '0;
        allocate[entry] = need_entry;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      granted_new[lane] = grant_valid[lane] && grant_epoch[lane] == lane_epoch[lane];
    end
  end

  // COMMAND SELECTION
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_place
    assign entry_place[entry] = block[entry][7:0];
    assign entry_bank[entry] = block[entry][2:0];
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      rmw_ready[entry] = !rmw_busy[entry_bank[entry]]
                         && (state[entry] == FINAL || (state[entry] == ALLOCATE && unlocked[entry]));
    end
  end

  always_comb begin
    rmw_select = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (rmw_ready[entry]) begin
        rmw_select = 3'(entry);
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      owns_way[entry] = state[entry] != FREE && state[entry] != ALLOCATE && state[entry] != ALLOCATE_WAIT;
    end
  end

  always_comb begin
    lock = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (3'(entry) != rmw_select && owns_way[entry] && entry_place[entry] == entry_place[rmw_select]) begin
        lock[way[entry]] = 1'b1;
      end
    end
  end

  assign mh_rmw = mh_valid && (mh_op == OP_ALLOC || mh_op == OP_FINAL);
  assign beat_live = beat_valid && !noc_reset_in_core && order_read != order_write;
  assign beat_entry = order[order_read[2:0]];
  assign beat_skip = beat_data[BEAT_W-1] || burst_error;
  assign command_free = !tagwrite_valid && !sweep_busy;
  assign fill_ready = beat_live && !beat_skip
                      && !(mh_rmw && mh_bank == entry_bank[beat_entry]);
  assign fill_issue = command_free && fill_ready;
  assign rmw_issue = command_free && !fill_ready && rmw_ready != '0;

  // A TAGWRITE takes the slot two cycles after its ALLOC or FINAL, and the cycle between carries no command to that bank.
  // FILL goes ahead of ALLOC and FINAL so that the beat FIFO keeps draining.
  always_comb begin
    if (tagwrite_valid) begin
      issue_valid = 1'b1;
      issue_op = OP_TAGWRITE;
      issue_entry = tagwrite_entry;
    end else if (fill_issue) begin
      issue_valid = 1'b1;
      issue_op = OP_FILL;
      issue_entry = beat_entry;
    end else begin
      issue_valid = rmw_issue;
      issue_op = state[rmw_select] == FINAL ? OP_FINAL : OP_ALLOC;
      issue_entry = rmw_select;
    end
  end

  assign issue_block = block[issue_entry];
  assign issue_row = fill_issue ? {issue_block, beat_second, fill_row} : {issue_block, 3'b000};

  // COMMAND REGISTERS
  // The TAGWRITE repeats the row and way of its entry. Only ALLOC uses the lock mask.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mh_valid <= 1'b0;
      tagwrite_valid <= 1'b0;
    end else begin
      mh_valid <= issue_valid;
      tagwrite_valid <= mh_rmw;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_valid) begin
      mh_op <= issue_op;
      mh_entry <= issue_entry;
      mh_bank <= issue_block[2:0];
      mh_row <= issue_row;
      mh_way <= way[issue_entry];
      mh_lock <= lock;
    end
    if (fill_issue) begin
      fill_word <= beat_data[64*fill_row +: 64];
    end
    if (mh_valid) begin
      tagwrite_final <= mh_op == OP_FINAL;
      tagwrite_entry <= mh_entry;
    end
  end

  // READ-MODIFY-WRITE PER BANK
  // A bank stays busy from its ALLOC until the result has named the way, so that the next ALLOC locks it.
  assign final_done = tagwrite_valid && tagwrite_final;
  assign result_valid = alloc_valid && rmw_busy[alloc_bank];
  assign result_entry = rmw_entry[alloc_bank];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rmw_busy <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (rmw_issue && issue_block[2:0] == 3'(bank)) begin
          rmw_busy[bank] <= 1'b1;
        end else if ((final_done && issue_block[2:0] == 3'(bank)) || (result_valid && alloc_bank == 3'(bank))) begin
          rmw_busy[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rmw_issue) begin
      rmw_entry[issue_block[2:0]] <= rmw_select;
    end
  end

  // READ REQUESTS
  always_comb begin
    read_select = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      read_ready[entry] = state[entry] == READ;
      if (read_ready[entry]) begin
        read_select = 3'(entry);
      end
    end
  end

  assign request_push = read_ready != '0 && request_ready && !noc_reset_in_core;
  assign request_address = {window, block[read_select]};

  // BEATS
  // Beats return in request order, so the order queue names the entry of the beat at the FIFO head.
  assign beat_pop = beat_live && (beat_skip || (fill_issue && fill_row == 2'd3));
  assign burst_done = beat_pop && beat_second;

  always_ff @(posedge core_clk) begin
    if (!rst_n || noc_reset_in_core) begin
      order_write <= '0;
      order_read <= '0;
      beat_second <= 1'b0;
      fill_row <= '0;
      burst_error <= 1'b0;
    end else begin
      if (request_push) begin
        order_write <= order_write + 1'b1;
      end
      if (burst_done) begin
        order_read <= order_read + 1'b1;
      end
      if (fill_issue) begin
        fill_row <= fill_row + 1'b1;
      end
      if (beat_pop) begin
        beat_second <= !beat_second;
        burst_error <= !beat_second && beat_skip;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_push) begin
      order[order_write[2:0]] <= read_select;
    end
  end

  // ENTRY STATE
  always_comb begin
    wake_next = immediate_wake ? record_lane_bit : '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      state_next[entry] = state[entry];
      way_next[entry] = way[entry];
      waiting_next[entry] = waiting[entry] | (join_waiting[entry] ? record_lane_bit : '0);
      hold_next[entry] = (hold[entry] & ~granted_new) | (join_hold[entry] ? record_lane_bit : '0);
      unlocked_next[entry] = unlocked[entry] && !(rmw_issue && rmw_select == 3'(entry));
      case (state[entry])
        FREE: begin
          if (allocate[entry]) begin
            state_next[entry] = ALLOCATE;
            waiting_next[entry] = record_lane_bit;
            hold_next[entry] = '0;
            unlocked_next[entry] = 1'b1;
          end
        end
        ALLOCATE: begin
          if (rmw_issue && rmw_select == 3'(entry)) begin
            state_next[entry] = ALLOCATE_WAIT;
          end
        end
        ALLOCATE_WAIT: begin
          if (result_valid && result_entry == 3'(entry)) begin
            way_next[entry] = alloc_way;
            if (alloc_present) begin
              state_next[entry] = HOLD;
              hold_next[entry] = waiting_next[entry];
              wake_next = wake_next | waiting_next[entry];
            end else if (alloc_none) begin
              state_next[entry] = ALLOCATE;
            end else begin
              state_next[entry] = READ;
            end
          end
        end
        READ: begin
          if (request_push && read_select == 3'(entry)) begin
            state_next[entry] = READ_WAIT;
          end
        end
        READ_WAIT: begin
          if (noc_reset_in_core) begin
            state_next[entry] = READ;
          end else if (burst_done && beat_entry == 3'(entry)) begin
            state_next[entry] = beat_skip ? READ : FINAL;
          end
        end
        FINAL: begin
          if (rmw_issue && rmw_select == 3'(entry)) begin
            state_next[entry] = FINAL_WAIT;
          end
        end
        FINAL_WAIT: begin
          if (final_done && tagwrite_entry == 3'(entry)) begin
            state_next[entry] = HOLD;
            hold_next[entry] = waiting_next[entry];
            wake_next = wake_next | waiting_next[entry];
          end
        end
        HOLD: begin
          if (hold_next[entry] == '0) begin
            state_next[entry] = FREE;
          end
        end
      endcase
    end

    // Any entry leaving HOLD releases its way, so a parked ALLOC may find a victim now.
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (state[entry] == HOLD && state_next[entry] == FREE) begin
        unlocked_next = '1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= {ENTRIES{FREE}};
      unlocked <= '0;
      window <= '0;
    end else begin
      state <= state_next;
      unlocked <= unlocked_next;
      if (window_write) begin
        window <= window_value;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    way <= way_next;
    waiting <= waiting_next;
    hold <= hold_next;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (allocate[entry]) begin
        block[entry] <= record_block;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (record_valid && record_ready) begin
      lane_epoch[record_lane] <= !record_epoch;
    end
  end

  // WAKES AND IDLE
  // The second wake register sits in the band beside the partitions.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wake_q <= '0;
      wake_valid <= '0;
      mh_idle <= 1'b0;
    end else begin
      wake_q <= wake_next;
      wake_valid <= wake_q;
      mh_idle <= collector_idle && state == {ENTRIES{FREE}};
    end
  end

endmodule

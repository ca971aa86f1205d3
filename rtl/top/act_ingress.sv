// Activation stream ingress that serializes beats onto the shared lane link.
module act_ingress
  import cowes_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,
  input  logic                      pin_rst_n,         // core_rst_n before its synchronizer

  // ACTIVATION STREAM
  input  logic                      s_axis_act_tvalid,
  output logic                      s_axis_act_tready,
  input  logic [511:0]              s_axis_act_tdata,
  input  logic [2:0]                s_axis_act_tdest,
  input  logic                      s_axis_act_tuser,

  // LANE LINK
  input  logic [LANES-1:0]          act_ready,
  input  logic [LANES-1:0]          act_idle,
  input  logic [LANES-1:0]          stats_sent,
  output logic [LANES-1:0]          act_valid,
  output logic                      act_config,
  output logic [63:0]               act_data,

  // START GROUPS
  input  logic [LANES-1:0]          act_start,
  output logic [LANES-1:0]          pending,
  output logic [LANES-1:0]          config_load,
  output logic [2:0]                config_group,
  output logic [LANES-1:0]          config_members,
  output logic                      blocked_valid,
  output logic [2:0]                blocked_lane,
  output logic                      start_hold,

  // WINDOW AND SWEEP
  input  logic [LANES-1:0]          queue_empty,
  input  logic                      mh_idle,
  input  logic                      sweep_busy,
  output logic                      window_write,
  output logic [WINDOW_W-1:0]       window_value,
  output logic                      sweep_start
);

  localparam logic [2:0] ACTIVATION_LAST = 3'd7;
  localparam logic [2:0] TOKEN_LAST = 3'd2;
  localparam logic [2:0] STATS_LAST = 3'd0;
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  // INPUT REGISTERS
  logic [LANES-1:0] ready_q;
  logic [LANES-1:0] idle_q;
  logic [LANES-1:0] queue_empty_q;
  logic             mh_idle_q;
  logic             sweep_busy_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= '0;
      idle_q <= '0;
      queue_empty_q <= '0;
      mh_idle_q <= 1'b0;
      sweep_busy_q <= 1'b0;
    end else begin
      ready_q <= act_ready;
      idle_q <= act_idle;
      queue_empty_q <= queue_empty;
      mh_idle_q <= mh_idle;
      sweep_busy_q <= sweep_busy;
    end
  end

  // BEAT REGISTER
  logic                  accept_q;
  logic                  full_q;
  logic [7:0][63:0]      beat_q;
  logic [2:0]            lane_q;
  logic                  config_q;

  // The data flops load on every cycle in which the register is empty, so that the pins drive only data inputs.
  always_ff @(posedge core_clk) begin
    if (accept_q) begin
      beat_q <= s_axis_act_tdata;
      lane_q <= s_axis_act_tdest;
      config_q <= s_axis_act_tuser;
    end
  end

  assign s_axis_act_tready = accept_q & pin_rst_n & rst_n;

  // BEAT DECODE
  logic activation_beat;
  logic token_beat;
  logic stats_beat;
  logic window_beat;
  logic other_beat;

  assign activation_beat = full_q & !config_q;
  assign token_beat = full_q & config_q & (beat_q[0][3:0] == CFG_TOKEN);
  assign stats_beat = full_q & config_q & (beat_q[0][3:0] == CFG_STATS);
  assign window_beat = full_q & config_q & (beat_q[0][3:0] == CFG_WINDOW);
  assign other_beat = full_q & config_q & !token_beat & !stats_beat & !window_beat;

  // LINK WORDS
  logic              sending_q;
  logic [2:0]        word_q;
  logic [LANES-1:0]  pending_q;
  logic              launch;
  logic              send;
  logic [2:0]        word;
  logic              last_word;
  logic              stats_room;

  assign launch = !sending_q & ((activation_beat & ready_q[lane_q]) | (token_beat & !pending_q[lane_q]) | (stats_beat & stats_room));
  assign send = launch | sending_q;
  assign word = sending_q ? word_q : 3'd0;

  always_comb begin
    if (stats_beat) begin
      last_word = word == STATS_LAST;
    end else if (token_beat) begin
      last_word = word == TOKEN_LAST;
    end else begin
      last_word = word == ACTIVATION_LAST;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sending_q <= 1'b0;
      word_q <= 3'd0;
    end else if (send) begin
      sending_q <= !last_word;
      word_q <= word + 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      act_valid <= '0;
    end else begin
      act_valid <= send ? LANES'(1) << lane_q : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      act_config <= config_q;
      act_data <= beat_q[word];
    end
  end

  // WAITING STATISTICS PACKETS
  // The count rises before the lane's own count and falls after it, so the lane never holds more than STATS_WAITING.
  logic [LANES-1:0][2:0] stats_waiting_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stats_waiting_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        stats_waiting_q[lane] <= stats_waiting_q[lane] + 3'(launch && stats_beat && lane_q == 3'(lane))
                                 - 3'(stats_sent[lane]);
      end
    end
  end

  assign stats_room = stats_waiting_q[lane_q] != 3'(STATS_WAITING);

  // PENDING CONFIGURATIONS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= (pending_q & ~act_start) | config_load;
    end
  end

  assign pending = pending_q;
  assign config_load = (launch & token_beat) ? LANES'(1) << lane_q : '0;
  assign config_group = beat_q[0][10:8];
  assign config_members = beat_q[0][23:16];

  // BLOCKED LANE
  assign blocked_valid = !sending_q & ((activation_beat & !ready_q[lane_q]) | (token_beat & pending_q[lane_q]));
  assign blocked_lane = lane_q;

  // WINDOW
  logic       sweep_wait_q;
  logic       sweep_seen_q;
  logic [2:0] settle_q;
  logic       window_clear;
  logic       sweep_end;

  // A lane started just before the window beat arrived shows as busy only a few cycles later.
  always_ff @(posedge core_clk) begin
    if (!rst_n || !window_beat) begin
      settle_q <= SETTLE_CYCLES;
    end else if (settle_q != 3'd0) begin
      settle_q <= settle_q - 3'd1;
    end
  end

  assign start_hold = window_beat;
  assign window_clear = window_beat & !sweep_wait_q & (settle_q == 3'd0) & (&idle_q) & (&queue_empty_q) & mh_idle_q & !sweep_busy_q;
  assign sweep_end = sweep_wait_q & sweep_seen_q & !sweep_busy_q;

  // The banks sweep after reset by themselves, so reset enters the same wait as a window packet.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sweep_wait_q <= 1'b1;
      sweep_seen_q <= 1'b0;
    end else if (window_clear) begin
      sweep_wait_q <= 1'b1;
      sweep_seen_q <= 1'b0;
    end else begin
      sweep_wait_q <= sweep_wait_q & !sweep_end;
      sweep_seen_q <= sweep_seen_q | sweep_busy_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      window_write <= 1'b0;
    end else begin
      window_write <= window_clear;
    end
  end

  assign sweep_start = window_write;

  always_ff @(posedge core_clk) begin
    if (window_clear) begin
      window_value <= beat_q[0][7:4];
    end
  end

  // READY
  logic done;
  logic full_next;
  logic sweep_wait_next;

  assign done = (send & last_word) | other_beat | (window_beat & sweep_end);
  assign full_next = accept_q ? s_axis_act_tvalid : full_q & !done;
  assign sweep_wait_next = window_clear | (sweep_wait_q & !sweep_end);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      full_q <= 1'b0;
      accept_q <= 1'b0;
    end else begin
      full_q <= full_next;
      accept_q <= !full_next & !sweep_wait_next;
    end
  end

endmodule

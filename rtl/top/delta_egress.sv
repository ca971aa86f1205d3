// Delta stream egress that collects one lane's beat at a time.
module delta_egress
  import cowes_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       rst_n,
  input  logic                       pin_rst_n,         // core_rst_n before its synchronizer

  // LANES
  input  logic [LANES-1:0]           delta_request,
  output logic [LANES-1:0]           delta_grant,
  input  logic [LANES-1:0]           delta_valid,
  input  logic [LANES-1:0]           delta_last,
  input  logic [LANES-1:0]           delta_stats,
  input  logic [LANES-1:0][63:0]     delta_data,
  output logic [LANES-1:0]           stats_sent,        // first word of a statistics beat

  // DELTA STREAM
  output logic                       m_axis_delta_tvalid,
  input  logic                       m_axis_delta_tready,
  output logic [255:0]               m_axis_delta_tdata,
  output logic [2:0]                 m_axis_delta_tdest,
  output logic                       m_axis_delta_tlast,
  output logic                       m_axis_delta_tuser
);

  localparam logic [2:0] LANE_QUIET = 3'd6;
  localparam logic [1:0] GRANT_SPACING = 2'd3;

  // GRANT
  logic [LANES-1:0]      request_q;
  logic [LANES-1:0][2:0] quiet_q;     // cycles until the lane may be granted again
  logic [1:0]            spacing_q;   // cycles until any lane may be granted
  logic [1:0]            inflight_q;  // granted, not yet in the output register
  logic [2:0]            pointer_q;
  logic [LANES-1:0]      eligible;
  logic [2:0]            winner;
  logic                  found;
  logic                  grant;
  logic                  output_valid_q;
  logic                  transfer;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      eligible[lane] = request_q[lane] & (quiet_q[lane] == 3'd0);
    end
  end

  always_comb begin
    winner = pointer_q;
    found = 1'b0;
    for (int offset = 1; offset <= LANES; offset++) begin
      if (!found && eligible[3'(pointer_q + offset)]) begin
        winner = 3'(pointer_q + offset);
        found = 1'b1;
      end
    end
  end

  // A grant needs an empty output register and at most one other beat in flight, so a finished beat always finds room before the next beat's first word arrives.
  assign grant = found & (spacing_q == 2'd0) & !output_valid_q & (inflight_q != 2'd2);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_q <= '0;
      quiet_q <= '0;
      spacing_q <= 2'd0;
      inflight_q <= 2'd0;
      pointer_q <= 3'd0;
      delta_grant <= '0;
    end else begin
      request_q <= delta_request;
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant && winner == 3'(lane)) begin
          quiet_q[lane] <= LANE_QUIET;
        end else if (quiet_q[lane] != 3'd0) begin
          quiet_q[lane] <= quiet_q[lane] - 3'd1;
        end
      end
      if (grant) begin
        spacing_q <= GRANT_SPACING;
        pointer_q <= winner;
      end else if (spacing_q != 2'd0) begin
        spacing_q <= spacing_q - 2'd1;
      end
      inflight_q <= inflight_q + 2'(grant) - 2'(transfer);
      delta_grant <= grant ? LANES'(1) << winner : '0;
    end
  end

  // WORD SELECT
  logic        word_valid;
  logic [63:0] word_data;
  logic [2:0]  word_lane;
  logic        word_last;
  logic        word_stats;

  // Grants are spaced by four cycles, so at most one lane sends a word in any cycle.
  always_comb begin
    word_data = '0;
    word_lane = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (delta_valid[lane]) begin
        word_data = word_data | delta_data[lane];
        word_lane = word_lane | 3'(lane);
      end
    end
  end

  assign word_valid = |delta_valid;
  assign word_last = |(delta_valid & delta_last);
  assign word_stats = |(delta_valid & delta_stats);

  // COLLECT REGISTER
  logic [3:0][63:0] collect_q;
  logic [1:0]       count_q;
  logic             collect_full_q;
  logic [2:0]       collect_lane_q;
  logic             collect_last_q;
  logic             collect_stats_q;

  always_ff @(posedge core_clk) begin
    if (word_valid) begin
      collect_q[count_q] <= word_data;
    end
    if (word_valid && count_q == 2'd0) begin
      collect_lane_q <= word_lane;
      collect_last_q <= word_last;
      collect_stats_q <= word_stats;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stats_sent <= '0;
    end else begin
      stats_sent <= (word_valid && word_stats && count_q == 2'd0) ? LANES'(1) << word_lane : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      collect_full_q <= 1'b0;
    end else begin
      if (word_valid) begin
        count_q <= count_q + 2'd1;
      end
      if (word_valid && count_q == 2'd3) begin
        collect_full_q <= 1'b1;
      end else if (transfer) begin
        collect_full_q <= 1'b0;
      end
    end
  end

  // OUTPUT REGISTER
  assign transfer = collect_full_q & (!output_valid_q | m_axis_delta_tready);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
    end else if (transfer) begin
      output_valid_q <= 1'b1;
    end else if (m_axis_delta_tready) begin
      output_valid_q <= 1'b0;
    end
  end

  // The flags are reset so that no control output of the stream is unknown while tvalid is low.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      m_axis_delta_tlast <= 1'b0;
      m_axis_delta_tuser <= 1'b0;
    end else if (transfer) begin
      m_axis_delta_tlast <= collect_last_q;
      m_axis_delta_tuser <= collect_stats_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (transfer) begin
      m_axis_delta_tdata <= collect_q;
      m_axis_delta_tdest <= collect_lane_q;
    end
  end

  assign m_axis_delta_tvalid = output_valid_q & pin_rst_n & rst_n;

endmodule

// Statistics of the lane, sent as one beat on the delta link when asked.
module lane_stats
  import cowes_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [11:0] down_last,       // last down-projection row
  input  logic        request_issued,  // request register loaded
  input  logic        return_valid,
  input  logic        accept,          // current-epoch hit written to the return buffer
  input  logic        miss,            // current-epoch miss return
  input  logic        token_done,
  input  logic        stats_request,
  input  logic        grant,
  output logic        request,
  output logic        sending,
  output logic [63:0] word
);

  // CYCLE STAMPS
  // Every request returns exactly once and in order, so a FIFO of issue stamps pairs each return with its request.
  localparam int STAMP_W = 12;
  localparam int POINTER_W = $clog2(CREDITS);

  logic [STAMP_W-1:0]               now;
  logic [CREDITS-1:0][STAMP_W-1:0]  stamps;
  logic [POINTER_W-1:0]             write_pointer;
  logic [POINTER_W-1:0]             read_pointer;
  logic [STAMP_W-1:0]               latency;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      now <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      now <= now + STAMP_W'(1);
      if (request_issued) begin
        write_pointer <= (write_pointer == POINTER_W'(CREDITS - 1)) ? '0 : write_pointer + POINTER_W'(1);
      end
      if (return_valid) begin
        read_pointer <= (read_pointer == POINTER_W'(CREDITS - 1)) ? '0 : read_pointer + POINTER_W'(1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_issued) begin
      stamps[write_pointer] <= now;
    end
  end

  assign latency = now - stamps[read_pointer];

  // DOWN-PROJECTION SPAN
  logic [12:0] returned_rows;     // one above the 4,096 rows of the longest down-projection
  logic        counting;
  logic [31:0] span;
  logic [31:0] downproj_cycles;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      returned_rows <= '0;
      counting <= 1'b0;
      span <= '0;
      downproj_cycles <= '0;
    end else begin
      if (start) begin
        returned_rows <= '0;
        counting <= 1'b0;
      end else if (accept && counting) begin
        returned_rows <= returned_rows + 13'd1;
      end else if (accept && returned_rows == 13'd0) begin
        returned_rows <= 13'd1;
        counting <= 1'b1;
      end
      if (accept && !counting && returned_rows == 13'd0 && !start) begin
        span <= 32'd1;
      end else if (counting) begin
        span <= span + 32'd1;
      end
      if (accept && counting && returned_rows == {1'b0, down_last}) begin
        downproj_cycles <= span + 32'd1;
        counting <= 1'b0;
      end
    end
  end

  // COUNTERS
  logic [15:0] longest_hit;
  logic [15:0] misses;
  logic [31:0] tokens;
  logic        capture;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      longest_hit <= '0;
      misses <= '0;
      tokens <= '0;
    end else begin
      if (capture) begin
        longest_hit <= accept ? 16'(latency) : 16'd0;
      end else if (accept && 16'(latency) > longest_hit) begin
        longest_hit <= 16'(latency);
      end
      if (capture) begin
        misses <= 16'(miss);
      end else if (miss && misses != 16'hFFFF) begin
        misses <= misses + 16'd1;
      end
      if (token_done) begin
        tokens <= tokens + 32'd1;
      end
    end
  end

  // STATISTICS BEAT
  logic [2:0]       waiting;      // packets without their beat, at most STATS_WAITING
  logic [1:0]       send_word;
  logic [3:0][63:0] beat;

  assign request = waiting != 3'd0;
  assign capture = grant & request;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      waiting <= 3'd0;
      sending <= 1'b0;
      send_word <= '0;
    end else begin
      waiting <= waiting + 3'(stats_request) - 3'(capture);
      if (capture) begin
        sending <= 1'b1;
        send_word <= '0;
      end else if (sending) begin
        sending <= send_word != 2'd3;
        send_word <= send_word + 2'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      beat[0] <= {misses, longest_hit, downproj_cycles};
      beat[1] <= {32'd0, tokens};
      beat[2] <= '0;
      beat[3] <= '0;
    end
  end

  assign word = beat[send_word];

endmodule

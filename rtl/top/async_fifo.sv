// Clock-crossing FIFO with Gray-coded pointers and a reset shared by both halves.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4,                    // power of two
  localparam int ADDR_W = $clog2(DEPTH),
  localparam int PTR_W = ADDR_W + 1
) (
  input  logic              test_mode,

  // WRITE SIDE
  input  logic              wr_clk,
  input  logic              wr_rst_n,
  input  logic              wr_peer_reset,    // reset of the read domain seen in the write domain
  input  logic              wr_push,
  input  logic [WIDTH-1:0]  wr_data,
  output logic              wr_ready,
  output logic [PTR_W-1:0]  wr_level,

  // READ SIDE
  input  logic              rd_clk,
  input  logic              rd_rst_n,
  input  logic              rd_peer_reset,    // reset of the write domain seen in the read domain
  input  logic              rd_pop,
  output logic              rd_valid,
  output logic [WIDTH-1:0]  rd_data
);

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic             wr_hold;
  /* verilator lint_off SYNCASYNCNET */
  logic             wr_request_q;     // also the asynchronous clear of the read domain's synchronizer
  /* verilator lint_on SYNCASYNCNET */
  logic             wr_pending;
  logic             wr_start;
  logic             wr_settled;
  logic             rd_ack_wr_sync;
  logic [1:0]       rd_ack_wr_stage;
  logic             wr_ack;
  logic             wr_live;
  logic [PTR_W-1:0] wr_binary;
  logic [PTR_W-1:0] wr_binary_next;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_gray_sync;
  logic             wr_accept;

  logic             rd_hold;
  /* verilator lint_off SYNCASYNCNET */
  logic             rd_ack_q;         // also the asynchronous clear of the write domain's synchronizer
  /* verilator lint_on SYNCASYNCNET */
  logic             rd_waiting;
  logic             wr_request_rd_sync;
  logic [1:0]       wr_request_rd_stage;
  logic             rd_request;
  logic             rd_live;
  logic [PTR_W-1:0] rd_binary;
  logic [PTR_W-1:0] rd_binary_next;
  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] rd_gray_sync;
  logic [PTR_W-1:0] rd_binary_sync;
  logic             rd_accept;

  function automatic logic [PTR_W-1:0] gray_to_binary(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] binary;
    binary[PTR_W-1] = gray[PTR_W-1];
    for (int bit_index = PTR_W - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // RESET HANDSHAKE
  // Each half holds its pointer at zero while it sees either reset and then waits for a full request and
  // acknowledge, because a hold seen across the crossing may be left over from an earlier reset. The handshake
  // crosses through the same synchronizer and stages as the resets, so it never overtakes the reset behind it.
  assign wr_hold = !wr_rst_n || wr_peer_reset;
  assign rd_hold = !rd_rst_n || rd_peer_reset;

  reset_sync u_wr_request_sync (
    .clk        (rd_clk),
    .rst_n      (wr_request_q),
    .test_mode  (test_mode),
    .rst_n_sync (wr_request_rd_sync)
  );

  always_ff @(posedge rd_clk) begin
    wr_request_rd_stage <= {wr_request_rd_stage[0], wr_request_rd_sync};
  end

  assign rd_request = wr_request_rd_stage[1];

  reset_sync u_rd_ack_sync (
    .clk        (wr_clk),
    .rst_n      (rd_ack_q),
    .test_mode  (test_mode),
    .rst_n_sync (rd_ack_wr_sync)
  );

  always_ff @(posedge wr_clk) begin
    rd_ack_wr_stage <= {rd_ack_wr_stage[0], rd_ack_wr_sync};
  end

  assign wr_ack = rd_ack_wr_stage[1];

  // Write half requests
  // A hold never withdraws a request, so an acknowledge still in flight always answers the request it was
  // meant for. A hold during a request leaves one more request pending.
  assign wr_start = wr_pending && !wr_request_q && !wr_ack;

  always_ff @(posedge wr_clk) begin
    wr_request_q <= !wr_ack && (wr_pending || wr_request_q);
    if (wr_hold) begin
      wr_pending <= 1'b1;
    end else if (wr_start) begin
      wr_pending <= 1'b0;
    end
    if (wr_hold) begin
      wr_settled <= 1'b0;
    end else if (!wr_pending && !wr_request_q && !wr_ack) begin
      wr_settled <= 1'b1;
    end
  end

  // Read half acknowledges
  always_ff @(posedge rd_clk) begin
    rd_ack_q <= rd_request && !rd_hold;
    if (rd_hold) begin
      rd_waiting <= 1'b1;
    end else if (rd_ack_q && !rd_request) begin
      rd_waiting <= 1'b0;
    end
  end

  assign wr_live = !wr_hold && wr_settled;
  assign rd_live = !rd_hold && !rd_waiting;

  // WRITE POINTER
  bit_sync #(.WIDTH(PTR_W)) u_rd_gray_sync (
    .clk      (wr_clk),
    .data_in  (rd_gray),
    .data_out (rd_gray_sync)
  );

  assign rd_binary_sync = gray_to_binary(rd_gray_sync);
  assign wr_level = wr_binary - rd_binary_sync;
  assign wr_ready = wr_live && !wr_level[ADDR_W];
  assign wr_accept = wr_push && wr_ready;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (!wr_live) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // STORAGE
  always_ff @(posedge wr_clk) begin
    if (wr_accept) begin
      storage[wr_binary[ADDR_W-1:0]] <= wr_data;
    end
  end

  // READ POINTER
  bit_sync #(.WIDTH(PTR_W)) u_wr_gray_sync (
    .clk      (rd_clk),
    .data_in  (wr_gray),
    .data_out (wr_gray_sync)
  );

  assign rd_valid = rd_live && (rd_gray != wr_gray_sync);
  assign rd_accept = rd_pop && rd_valid;
  assign rd_data = storage[rd_binary[ADDR_W-1:0]];
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (!rd_live) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_accept) begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

endmodule

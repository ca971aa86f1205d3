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

  logic             wr_hold_n;
  logic             wr_hold_q;
  logic             wr_hold_rd_n;
  logic [1:0]       wr_hold_rd_stage;
  logic             wr_waiting;
  logic             wr_peer_seen;
  logic             wr_live;
  logic [PTR_W-1:0] wr_binary;
  logic [PTR_W-1:0] wr_binary_next;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] wr_gray_sync;
  logic             wr_accept;

  logic             rd_hold_n;
  logic             rd_hold_q;
  logic             rd_hold_wr_n;
  logic [1:0]       rd_hold_wr_stage;
  logic             rd_waiting;
  logic             rd_peer_seen;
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

  // RESET HOLD
  // A half leaves reset only after it has seen the other half enter reset and leave it again. Both pointers
  // are then zero on both sides, even when one reset was a short pulse that the other domain saw late.
  assign wr_hold_n = wr_rst_n && !wr_peer_reset;
  assign rd_hold_n = rd_rst_n && !rd_peer_reset;

  always_ff @(posedge wr_clk) begin
    wr_hold_q <= wr_hold_n;
  end

  always_ff @(posedge rd_clk) begin
    rd_hold_q <= rd_hold_n;
  end

  reset_sync u_wr_hold_sync (
    .clk        (rd_clk),
    .rst_n      (wr_hold_q),
    .test_mode  (test_mode),
    .rst_n_sync (wr_hold_rd_n)
  );

  always_ff @(posedge rd_clk) begin
    wr_hold_rd_stage <= {wr_hold_rd_stage[0], wr_hold_rd_n};
  end

  reset_sync u_rd_hold_sync (
    .clk        (wr_clk),
    .rst_n      (rd_hold_q),
    .test_mode  (test_mode),
    .rst_n_sync (rd_hold_wr_n)
  );

  always_ff @(posedge wr_clk) begin
    rd_hold_wr_stage <= {rd_hold_wr_stage[0], rd_hold_wr_n};
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_hold_n) begin
      wr_waiting <= 1'b1;
    end else if (wr_peer_seen && rd_hold_wr_stage[1]) begin
      wr_waiting <= 1'b0;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!rd_hold_wr_stage[1]) begin
      wr_peer_seen <= 1'b1;
    end else if (wr_hold_n && wr_waiting) begin
      wr_peer_seen <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_hold_n) begin
      rd_waiting <= 1'b1;
    end else if (rd_peer_seen && wr_hold_rd_stage[1]) begin
      rd_waiting <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!wr_hold_rd_stage[1]) begin
      rd_peer_seen <= 1'b1;
    end else if (rd_hold_n && rd_waiting) begin
      rd_peer_seen <= 1'b0;
    end
  end

  assign wr_live = wr_hold_n && !wr_waiting && rd_hold_wr_stage[1];
  assign rd_live = rd_hold_n && !rd_waiting && wr_hold_rd_stage[1];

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

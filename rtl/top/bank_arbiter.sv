// Grant, merge and command register of one bank.
module bank_arbiter
  import cowes_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,

  // QUEUE HEADS
  input  logic [LANES-1:0]            request,    // valid heads of this bank
  input  logic [LANES-1:0][LANES-1:0] row_equal,  // heads with equal rows
  input  logic [LANES-1:0][ROW_W-1:0] head_row,
  input  logic [LANES-1:0]            head_epoch,
  output logic [LANES-1:0]            merged,     // heads granted this cycle

  // SLOT OWNERSHIP
  input  logic                        stop,       // no grant this cycle
  input  logic                        sweep,
  input  logic                        reserved,   // slot of a miss handler command
  input  logic [2:0]                  mh_op,
  input  logic [ROW_W-1:0]            mh_row,
  input  logic [1:0]                  mh_way,
  input  logic [3:0]                  mh_lock,

  // COMMAND REGISTER
  output logic                        cmd_valid,
  output logic [2:0]                  cmd_op,
  output logic [ROW_W-1:0]            cmd_row,
  output logic [1:0]                  cmd_way,
  output logic [3:0]                  cmd_lock,
  output logic [LANES-1:0]            cmd_lanes,
  output logic [LANES-1:0]            cmd_epochs
);

  logic [LANES-1:0] candidate;
  logic [LANES-1:0] first;
  logic [LANES-1:0] ahead;
  logic             ahead_any;
  logic [LANES-1:0] ahead_below;
  logic [LANES-1:0] candidate_below;
  logic [LANES-1:0] winner;
  logic             grant;
  logic [ROW_W-1:0] winner_row;

  assign candidate = request & {LANES{~stop}};
  assign grant = |candidate;

  // ROUND ROBIN
  rr_pointer u_pointer (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .grant    (grant),
    .winner   (winner),
    .first    (first)
  );

  assign ahead = candidate & first;
  assign ahead_any = |ahead;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      ahead_below[lane] = |(ahead & LANES'((1 << lane) - 1));
      candidate_below[lane] = |(candidate & LANES'((1 << lane) - 1));
    end
  end

  // A lane at or after the pointer wins when no candidate lies between the pointer and it. A lane
  // before the pointer wins when no candidate lies after the pointer and none below it.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (first[lane]) begin
        winner[lane] = candidate[lane] & ~ahead_below[lane];
      end else begin
        winner[lane] = candidate[lane] & ~ahead_any & ~candidate_below[lane];
      end
    end
  end

  // MERGE
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      merged[lane] = candidate[lane] & |(winner & row_equal[lane]);
    end
  end

  always_comb begin
    winner_row = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      winner_row = winner_row | (head_row[lane] & {ROW_W{winner[lane]}});
    end
  end

  // COMMAND REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= sweep | reserved | grant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sweep) begin
      cmd_op <= OP_SWEEP;
    end else if (reserved) begin
      cmd_op <= mh_op;
    end else begin
      cmd_op <= OP_LOOKUP;
    end
    if (reserved) begin
      cmd_row <= mh_row;
      cmd_way <= mh_way;
      cmd_lock <= mh_lock;
    end else begin
      cmd_row <= winner_row;
      cmd_way <= '0;
      cmd_lock <= '0;
    end
    cmd_lanes <= merged;
    cmd_epochs <= merged & head_epoch;
  end

endmodule

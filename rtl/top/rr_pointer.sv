// Round-robin pointer of one bank arbiter, kept as a mask of the lanes at or after it.
module rr_pointer
  import cowes_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             grant,
  input  logic [LANES-1:0] winner,  // one-hot
  output logic [LANES-1:0] first    // lanes at or after the pointer
);

  logic [LANES-1:0] first_next;

  // MOVE PAST THE WINNER
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      first_next[lane] = |(winner & LANES'((1 << lane) - 1));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      first <= '1;
    end else if (grant) begin
      first <= first_next;
    end
  end

endmodule

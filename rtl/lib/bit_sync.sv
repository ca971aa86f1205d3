// Two-flop synchronizer for a level or a Gray-coded bus.
module bit_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [1:0][WIDTH-1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], data_in};
  end

  assign data_out = sync_stage[1];

endmodule

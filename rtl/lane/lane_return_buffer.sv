// Return buffer of the lane, one row per credit, read in arrival order.
module lane_return_buffer
  import cowes_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        pop,
  output logic        head_valid,
  output logic        next_valid,
  output logic [63:0] head_data,
  output logic [63:0] next_data
);

  localparam int POINTER_W = $clog2(CREDITS);
  localparam logic [POINTER_W-1:0] POINTER_LAST = POINTER_W'(CREDITS - 1);

  logic [CREDITS-1:0][63:0] rows;
  logic [POINTER_W-1:0]     write_pointer;
  logic [POINTER_W-1:0]     read_pointer;
  logic [POINTER_W-1:0]     next_pointer;
  logic [POINTER_W:0]       count;

  // STORAGE
  always_ff @(posedge core_clk) begin
    if (write) begin
      rows[write_pointer] <= write_data;
    end
  end

  // POINTERS
  assign next_pointer = (read_pointer == POINTER_LAST) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= next_pointer;
      end
      count <= count + (POINTER_W + 1)'(write) - (POINTER_W + 1)'(pop);
    end
  end

  // HEAD AND NEXT ROWS
  assign head_valid = count != '0;
  assign next_valid = count > (POINTER_W + 1)'(1);
  assign head_data = rows[read_pointer];
  assign next_data = rows[next_pointer];

endmodule

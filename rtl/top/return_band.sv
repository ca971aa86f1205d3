// Return selection and output registers for the four lanes of one band.
module return_band
  import cowes_pkg::*;
#(
  parameter int BAND_LANES = 4
) (
  input  logic                             core_clk,
  input  logic                             rst_n,

  // CYCLE 7
  input  logic [BANKS-1:0]                 bank_valid,
  input  logic [BANKS-1:0][1:0]            bank_kind,
  input  logic [BANKS-1:0][63:0]           bank_data,
  input  logic [BAND_LANES-1:0]            sel_valid,
  input  logic [BAND_LANES-1:0][2:0]       sel_bank,
  input  logic [BAND_LANES-1:0]            sel_epoch,

  // CYCLE 8
  output logic [BAND_LANES-1:0]            ret_valid,
  output logic [BAND_LANES-1:0]            ret_miss,
  output logic [BAND_LANES-1:0]            ret_epoch,
  output logic [BAND_LANES-1:0][63:0]      ret_data
);

  logic [BAND_LANES-1:0][1:0]  west_kind;
  logic [BAND_LANES-1:0][63:0] west_data;
  logic [BAND_LANES-1:0][1:0]  east_kind;
  logic [BAND_LANES-1:0][63:0] east_data;
  logic [BAND_LANES-1:0][1:0]  kind;
  logic [BAND_LANES-1:0][63:0] data;

  for (genvar lane = 0; lane < BAND_LANES; lane++) begin : g_lane
    logic [1:0] quarter;  // bank within its half

    assign quarter = sel_bank[lane][1:0];

    // WEST AND EAST PRE-SELECTION
    assign west_kind[lane] = bank_kind[{1'b0, quarter}];
    assign west_data[lane] = bank_data[{1'b0, quarter}];
    assign east_kind[lane] = bank_kind[{1'b1, quarter}];
    assign east_data[lane] = bank_data[{1'b1, quarter}];

    // HALF SELECTION
    assign kind[lane] = sel_bank[lane][2] ? east_kind[lane] : west_kind[lane];
    assign data[lane] = sel_bank[lane][2] ? east_data[lane] : west_data[lane];
  end

  // OUTPUT REGISTERS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ret_valid <= '0;
    end else begin
      ret_valid <= sel_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < BAND_LANES; lane++) begin
      ret_miss[lane] <= kind[lane] == KIND_MISS;
    end
    ret_epoch <= sel_epoch;
    ret_data <= data;
  end

  // CHECKS
  always @(posedge core_clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < BAND_LANES; lane++) begin
        if (sel_valid[lane]) begin
          assert (bank_valid[sel_bank[lane]] && (kind[lane] == KIND_DATA || kind[lane] == KIND_MISS));
        end
      end
    end
  end

endmodule

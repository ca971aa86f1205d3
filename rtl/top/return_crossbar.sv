// Return crossbar from the bank output registers to the lanes.
module return_crossbar
  import cowes_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,

  // BANK OUTPUTS
  input  logic [BANKS-1:0]            rd_valid,
  input  logic [BANKS-1:0][1:0]       rd_kind,
  input  logic [BANKS-1:0][63:0]      rd_data,

  // RETURN STEERING
  input  logic [LANES-1:0]            sel_valid,
  input  logic [LANES-1:0][2:0]       sel_bank,
  input  logic [LANES-1:0]            sel_epoch,

  // LANE RETURNS
  output logic [LANES-1:0]            ret_valid,
  output logic [LANES-1:0]            ret_miss,
  output logic [LANES-1:0]            ret_epoch,
  output logic [LANES-1:0][63:0]      ret_data,

  // SOUTH BAND INPUT REGISTERS
  output logic [BANKS-1:0]            bank_valid,
  output logic [BANKS-1:0][1:0]       bank_kind,
  output logic [BANKS-1:0][63:0]      bank_data
);

  localparam int SEL_STAGES = 5;  // cycles 3 to 7
  localparam int BAND_LANES = LANES / 2;

  logic [SEL_STAGES-1:0][LANES-1:0]      valid_pipe;
  logic [SEL_STAGES-1:0][LANES-1:0][2:0] bank_pipe;
  logic [SEL_STAGES-1:0][LANES-1:0]      epoch_pipe;
  logic [LANES-1:0]                      sel_valid_late;
  logic [LANES-1:0][2:0]                 sel_bank_late;
  logic [LANES-1:0]                      sel_epoch_late;
  logic [BANKS-1:0]                      north_valid;
  logic [BANKS-1:0][1:0]                 north_kind;
  logic [BANKS-1:0][63:0]                north_data;
  logic [BANKS-1:0]                      south_valid;
  logic [BANKS-1:0][1:0]                 south_kind;
  logic [BANKS-1:0][63:0]                south_data;

  // STEERING DELAY
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[SEL_STAGES-2:0], sel_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    bank_pipe <= {bank_pipe[SEL_STAGES-2:0], sel_bank};
    epoch_pipe <= {epoch_pipe[SEL_STAGES-2:0], sel_epoch};
  end

  assign sel_valid_late = valid_pipe[SEL_STAGES-1];
  assign sel_bank_late = bank_pipe[SEL_STAGES-1];
  assign sel_epoch_late = epoch_pipe[SEL_STAGES-1];

  // INPUT REGISTERS
  // Each band keeps its own copy of all eight bank outputs. The keep attributes stop synthesis
  // from merging the two copies.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      north_valid <= '0;
    end else begin
      north_valid <= rd_valid;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    north_kind <= rd_kind;
    north_data <= rd_data;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      south_valid <= '0;
    end else begin
      south_valid <= rd_valid;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    south_kind <= rd_kind;
    south_data <= rd_data;
  end

  assign bank_valid = south_valid;
  assign bank_kind = south_kind;
  assign bank_data = south_data;

  // NORTH BAND
  return_band #(
    .BAND_LANES (BAND_LANES)
  ) u_north (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .bank_valid (north_valid),
    .bank_kind  (north_kind),
    .bank_data  (north_data),
    .sel_valid  (sel_valid_late[BAND_LANES-1:0]),
    .sel_bank   (sel_bank_late[BAND_LANES-1:0]),
    .sel_epoch  (sel_epoch_late[BAND_LANES-1:0]),
    .ret_valid  (ret_valid[BAND_LANES-1:0]),
    .ret_miss   (ret_miss[BAND_LANES-1:0]),
    .ret_epoch  (ret_epoch[BAND_LANES-1:0]),
    .ret_data   (ret_data[BAND_LANES-1:0])
  );

  // SOUTH BAND
  return_band #(
    .BAND_LANES (BAND_LANES)
  ) u_south (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .bank_valid (south_valid),
    .bank_kind  (south_kind),
    .bank_data  (south_data),
    .sel_valid  (sel_valid_late[LANES-1:BAND_LANES]),
    .sel_bank   (sel_bank_late[LANES-1:BAND_LANES]),
    .sel_epoch  (sel_epoch_late[LANES-1:BAND_LANES]),
    .ret_valid  (ret_valid[LANES-1:BAND_LANES]),
    .ret_miss   (ret_miss[LANES-1:BAND_LANES]),
    .ret_epoch  (ret_epoch[LANES-1:BAND_LANES]),
    .ret_data   (ret_data[LANES-1:BAND_LANES])
  );

endmodule

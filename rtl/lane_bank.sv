// Partition of one lane and one cache bank.
module lane_bank
  import cowes_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,

  // Scan chains are stitched in by the flow, so the scan inputs have no function in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [3:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]         scan_out,

  // requests and returns
  output logic               req_valid,
  output logic [ROW_W-1:0]   req_row,
  output logic               req_epoch,
  input  logic               ret_valid,
  input  logic               ret_miss,
  input  logic               ret_epoch,
  input  logic [63:0]        ret_data,

  // activation link
  input  logic               act_valid,
  input  logic               act_config,
  input  logic [63:0]        act_data,
  output logic               act_ready,
  output logic               act_armed,
  input  logic               act_start,
  output logic               act_idle,

  // delta link
  output logic               delta_request,
  input  logic               delta_grant,
  output logic               delta_valid,
  output logic               delta_last,
  output logic               delta_stats,
  output logic [63:0]        delta_data,

  input  logic               wake_valid,

  // bank commands and output
  input  logic [63:0]        fill_data,
  input  logic               cmd_valid,
  input  logic [2:0]         cmd_op,
  input  logic [ROW_W-1:0]   cmd_row,
  input  logic [1:0]         cmd_way,
  input  logic [3:0]         cmd_lock,
  input  logic [LANES-1:0]   cmd_lanes,
  input  logic [LANES-1:0]   cmd_epochs,
  output logic               rd_valid,
  output logic [1:0]         rd_kind,
  output logic [63:0]        rd_data
);

  // SCAN
  assign scan_out = '0;

  // LANE
  lane u_lane (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n),
    .req_valid     (req_valid),
    .req_row       (req_row),
    .req_epoch     (req_epoch),
    .ret_valid     (ret_valid),
    .ret_miss      (ret_miss),
    .ret_epoch     (ret_epoch),
    .ret_data      (ret_data),
    .act_valid     (act_valid),
    .act_config    (act_config),
    .act_data      (act_data),
    .act_ready     (act_ready),
    .act_armed     (act_armed),
    .act_start     (act_start),
    .act_idle      (act_idle),
    .delta_request (delta_request),
    .delta_grant   (delta_grant),
    .delta_valid   (delta_valid),
    .delta_last    (delta_last),
    .delta_stats   (delta_stats),
    .delta_data    (delta_data),
    .wake_valid    (wake_valid)
  );

  // BANK
  bank u_bank (
    .core_clk   (core_clk),
    .rst_n      (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_row    (cmd_row),
    .cmd_way    (cmd_way),
    .cmd_lock   (cmd_lock),
    .cmd_lanes  (cmd_lanes),
    .cmd_epochs (cmd_epochs),
    .fill_data  (fill_data),
    .rd_valid   (rd_valid),
    .rd_kind    (rd_kind),
    .rd_data    (rd_data)
  );

endmodule

// Core and noc reset synchronizers for both clock domains.
module reset_control (
  input  logic core_clk,
  input  logic noc_clk,
  input  logic core_rst_n,
  input  logic noc_rst_n,
  input  logic test_mode,
  output logic core_rst_n_sync,
  output logic noc_rst_n_sync,
  output logic noc_reset_in_core,   // high while the noc reset is seen in core_clk
  output logic core_reset_in_noc    // high while the core reset is seen in noc_clk
);

  logic       noc_rst_n_core;
  logic       core_rst_n_noc;
  logic [1:0] noc_reset_stage;
  logic [1:0] core_reset_stage;

  // OWN DOMAINS
  reset_sync u_core_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  reset_sync u_noc_sync (
    .clk        (noc_clk),
    .rst_n      (noc_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (noc_rst_n_sync)
  );

  // NOC RESET IN CORE DOMAIN
  // Two plain stages follow the synchronizer so that the assertion reaches core logic on a clock edge.
  reset_sync u_noc_core_sync (
    .clk        (core_clk),
    .rst_n      (noc_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (noc_rst_n_core)
  );

  always_ff @(posedge core_clk) begin
    noc_reset_stage <= {noc_reset_stage[0], !noc_rst_n_core};
  end

  assign noc_reset_in_core = noc_reset_stage[1];

  // CORE RESET IN NOC DOMAIN
  reset_sync u_core_noc_sync (
    .clk        (noc_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_noc)
  );

  always_ff @(posedge noc_clk) begin
    core_reset_stage <= {core_reset_stage[0], !core_rst_n_noc};
  end

  assign core_reset_in_noc = core_reset_stage[1];

endmodule

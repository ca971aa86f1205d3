// AXI4 read master that turns block addresses into two-beat bursts on noc_clk.
module axi_read_master
  import cowes_pkg::*;
#(
  parameter int REQUEST_W = WINDOW_W + BLOCK_W,
  parameter int BEAT_W = 257,                 // error flag and 256 data bits
  parameter int FIFO_DEPTH = 4,
  localparam int LEVEL_W = $clog2(FIFO_DEPTH) + 1
) (
  input  logic                  noc_clk,
  input  logic                  rst_n,
  input  logic                  noc_rst_n,            // raw, gates the valid and ready pins
  input  logic                  core_reset_in_noc,

  // ADDRESS FIFO
  input  logic                  request_valid,
  input  logic [REQUEST_W-1:0]  request_address,      // window and block address
  output logic                  request_pop,

  // BEAT FIFO
  output logic                  beat_push,
  output logic [BEAT_W-1:0]     beat_data,
  input  logic [LEVEL_W-1:0]    beat_level,

  // AXI4 READ
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  output logic [AXI_ADDR_W-1:0] m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  input  logic [255:0]          m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast
);

  logic                  arvalid_q;
  logic [AXI_ADDR_W-1:0] araddr_q;
  logic                  rready_q;
  logic                  address_taken;
  logic                  beat_taken;
  logic                  burst_done;
  logic [3:0]            owed;
  logic                  drain;
  logic                  drain_next;

  // ADDRESS CHANNEL
  assign address_taken = arvalid_q && m_axi_arready;
  assign request_pop = request_valid && !drain && !core_reset_in_noc && (!arvalid_q || m_axi_arready);

  always_ff @(posedge noc_clk) begin
    if (!rst_n) begin
      arvalid_q <= 1'b0;
    end else if (request_pop) begin
      arvalid_q <= 1'b1;
    end else if (m_axi_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  always_ff @(posedge noc_clk) begin
    if (request_pop) begin
      araddr_q <= {request_address, 6'b0};
    end
  end

  // The pins drop with the raw reset so that ARVALID and RREADY are low from the asserting edge.
  assign m_axi_arvalid = arvalid_q && noc_rst_n && rst_n;
  assign m_axi_araddr = araddr_q;
  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'd1;

  // DATA CHANNEL
  // Beats are written straight into the FIFO storage, which serves as the pin register.
  assign beat_taken = rready_q && m_axi_rvalid;
  assign burst_done = beat_taken && m_axi_rlast;
  assign beat_push = beat_taken && !drain;
  assign beat_data = {m_axi_rresp != 2'b00, m_axi_rdata};

  // RREADY leaves a register, so it stays high only while the FIFO still has room after the beat taken now.
  always_ff @(posedge noc_clk) begin
    if (!rst_n) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= drain_next || (32'(beat_level) + 32'(beat_push) < FIFO_DEPTH);
    end
  end

  assign m_axi_rready = rready_q && noc_rst_n && rst_n;

  // BURSTS OWED
  // After a core reset alone the bursts already requested are accepted and dropped before a new address is sent.
  always_ff @(posedge noc_clk) begin
    if (!rst_n) begin
      owed <= '0;
    end else if (address_taken && !burst_done) begin
      owed <= owed + 1'b1;
    end else if (burst_done && !address_taken) begin
      owed <= owed - 1'b1;
    end
  end

  assign drain_next = core_reset_in_noc || (drain && (arvalid_q || owed > 4'(burst_done)));

  always_ff @(posedge noc_clk) begin
    if (!rst_n) begin
      drain <= 1'b0;
    end else begin
      drain <= drain_next;
    end
  end

endmodule

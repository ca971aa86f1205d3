// Top of cowes-gemv with eight lane and bank partitions and the shared request, miss and stream logic.
module cowes_gemv
  import cowes_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          noc_clk,
  input  logic          noc_rst_n,

  // ACTIVATION STREAM
  input  logic          s_axis_act_tvalid,
  output logic          s_axis_act_tready,
  input  logic [511:0]  s_axis_act_tdata,
  input  logic [2:0]    s_axis_act_tdest,
  input  logic          s_axis_act_tuser,

  // DELTA STREAM
  output logic          m_axis_delta_tvalid,
  input  logic          m_axis_delta_tready,
  output logic [255:0]  m_axis_delta_tdata,
  output logic [2:0]    m_axis_delta_tdest,
  output logic          m_axis_delta_tlast,
  output logic          m_axis_delta_tuser,

  // AXI4 READ
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,

  // TEST
  input  logic          test_mode,
  input  logic          scan_en,
  // Chain 4 on noc_clk is stitched by the flow, so its input has no function in RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]    scan_out
);

  localparam int REQUEST_W = WINDOW_W + BLOCK_W;
  localparam int BEAT_W = 257;   // error flag and 256 data bits
  localparam int FIFO_DEPTH = 4;

  // RESETS
  logic core_rst_n_sync;
  logic noc_rst_n_sync;
  logic noc_reset_in_core;
  logic core_reset_in_noc;

  reset_control u_reset (
    .core_clk          (core_clk),
    .noc_clk           (noc_clk),
    .core_rst_n        (core_rst_n),
    .noc_rst_n         (noc_rst_n),
    .test_mode         (test_mode),
    .core_rst_n_sync   (core_rst_n_sync),
    .noc_rst_n_sync    (noc_rst_n_sync),
    .noc_reset_in_core (noc_reset_in_core),
    .core_reset_in_noc (core_reset_in_noc)
  );

  // PARTITION SIGNALS
  logic [LANES-1:0]            req_valid;
  logic [LANES-1:0][ROW_W-1:0] req_row;
  logic [LANES-1:0]            req_epoch;
  logic [LANES-1:0]            ret_valid;
  logic [LANES-1:0]            ret_miss;
  logic [LANES-1:0]            ret_epoch;
  logic [LANES-1:0][63:0]      ret_data;
  logic [LANES-1:0]            act_valid;
  logic                        act_config;
  logic [63:0]                 act_data;
  logic [LANES-1:0]            act_ready;
  logic [LANES-1:0]            act_armed;
  logic [LANES-1:0]            act_start;
  logic [LANES-1:0]            act_idle;
  logic [LANES-1:0]            delta_request;
  logic [LANES-1:0]            delta_grant;
  logic [LANES-1:0]            delta_valid;
  logic [LANES-1:0]            delta_last;
  logic [LANES-1:0]            delta_stats;
  logic [LANES-1:0]            stats_sent;
  logic [LANES-1:0][63:0]      delta_data;
  logic [LANES-1:0]            wake_valid;
  logic [BANKS-1:0][63:0]      fill_data;
  logic [BANKS-1:0]            cmd_valid;
  logic [BANKS-1:0][2:0]       cmd_op;
  logic [BANKS-1:0][ROW_W-1:0] cmd_row;
  logic [BANKS-1:0][1:0]       cmd_way;
  logic [BANKS-1:0][3:0]       cmd_lock;
  logic [BANKS-1:0][LANES-1:0] cmd_lanes;
  logic [BANKS-1:0][LANES-1:0] cmd_epochs;
  logic [BANKS-1:0]            rd_valid;
  logic [BANKS-1:0][1:0]       rd_kind;
  logic [BANKS-1:0][63:0]      rd_data;

  // ACTIVATION STREAM
  logic [LANES-1:0]  queue_empty;
  logic              mh_idle;
  logic              sweep_busy;
  logic              sweep_start;
  logic              window_write;
  logic [WINDOW_W-1:0] window_value;
  logic [LANES-1:0]  pending;
  logic [LANES-1:0]  config_load;
  logic [2:0]        config_group;
  logic [LANES-1:0]  config_members;
  logic              blocked_valid;
  logic [2:0]        blocked_lane;
  logic              start_hold;

  act_ingress u_act_ingress (
    .core_clk          (core_clk),
    .rst_n             (core_rst_n_sync),
    .pin_rst_n         (core_rst_n),
    .s_axis_act_tvalid (s_axis_act_tvalid),
    .s_axis_act_tready (s_axis_act_tready),
    .s_axis_act_tdata  (s_axis_act_tdata),
    .s_axis_act_tdest  (s_axis_act_tdest),
    .s_axis_act_tuser  (s_axis_act_tuser),
    .act_ready         (act_ready),
    .act_idle          (act_idle),
    .stats_sent        (stats_sent),
    .act_valid         (act_valid),
    .act_config        (act_config),
    .act_data          (act_data),
    .act_start         (act_start),
    .pending           (pending),
    .config_load       (config_load),
    .config_group      (config_group),
    .config_members    (config_members),
    .blocked_valid     (blocked_valid),
    .blocked_lane      (blocked_lane),
    .start_hold        (start_hold),
    .queue_empty       (queue_empty),
    .mh_idle           (mh_idle),
    .sweep_busy        (sweep_busy),
    .window_write      (window_write),
    .window_value      (window_value),
    .sweep_start       (sweep_start)
  );

  start_group u_start_group (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n_sync),
    .act_armed      (act_armed),
    .act_start      (act_start),
    .pending        (pending),
    .config_load    (config_load),
    .config_group   (config_group),
    .config_members (config_members),
    .blocked_valid  (blocked_valid),
    .blocked_lane   (blocked_lane),
    .start_hold     (start_hold)
  );

  // REQUEST PATH
  logic              mh_valid;
  logic [2:0]        mh_bank;
  logic [2:0]        mh_op;
  logic [ROW_W-1:0]  mh_row;
  logic [1:0]        mh_way;
  logic [3:0]        mh_lock;
  logic [LANES-1:0]  grant_valid;
  logic [LANES-1:0]  grant_epoch;
  logic [LANES-1:0]  sel_valid;
  logic [LANES-1:0][2:0] sel_bank;
  logic [LANES-1:0]  sel_epoch;
  logic [BANKS-1:0]  bank_valid;
  logic [BANKS-1:0][1:0]  bank_kind;
  logic [BANKS-1:0][63:0] bank_data;

  arb_cluster u_arb_cluster (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n_sync),
    .req_valid   (req_valid),
    .req_row     (req_row),
    .req_epoch   (req_epoch),
    .queue_empty (queue_empty),
    .mh_valid    (mh_valid),
    .mh_bank     (mh_bank),
    .mh_op       (mh_op),
    .mh_row      (mh_row),
    .mh_way      (mh_way),
    .mh_lock     (mh_lock),
    .sweep_start (sweep_start),
    .sweep_busy  (sweep_busy),
    .cmd_valid   (cmd_valid),
    .cmd_op      (cmd_op),
    .cmd_row     (cmd_row),
    .cmd_way     (cmd_way),
    .cmd_lock    (cmd_lock),
    .cmd_lanes   (cmd_lanes),
    .cmd_epochs  (cmd_epochs),
    .grant_valid (grant_valid),
    .grant_epoch (grant_epoch),
    .sel_valid   (sel_valid),
    .sel_bank    (sel_bank),
    .sel_epoch   (sel_epoch)
  );

  return_crossbar u_return_crossbar (
    .core_clk   (core_clk),
    .rst_n      (core_rst_n_sync),
    .rd_valid   (rd_valid),
    .rd_kind    (rd_kind),
    .rd_data    (rd_data),
    .sel_valid  (sel_valid),
    .sel_bank   (sel_bank),
    .sel_epoch  (sel_epoch),
    .ret_valid  (ret_valid),
    .ret_miss   (ret_miss),
    .ret_epoch  (ret_epoch),
    .ret_data   (ret_data),
    .bank_valid (bank_valid),
    .bank_kind  (bank_kind),
    .bank_data  (bank_data)
  );

  // MISS PATH
  logic               record_valid;
  logic [2:0]         record_lane;
  logic [BLOCK_W-1:0] record_block;
  logic               record_epoch;
  logic               record_ready;
  logic               collector_idle;
  logic               alloc_valid;
  logic [2:0]         alloc_bank;
  logic               alloc_present;
  logic               alloc_none;
  logic [1:0]         alloc_way;
  logic [63:0]        fill_word;
  logic               request_push;
  logic [REQUEST_W-1:0] request_address;
  logic               request_ready;
  logic               beat_valid;
  logic [BEAT_W-1:0]  beat_data;
  logic               beat_pop;

  miss_collector u_miss_collector (
    .core_clk       (core_clk),
    .rst_n          (core_rst_n_sync),
    .bank_valid     (bank_valid),
    .bank_kind      (bank_kind),
    .bank_data      (bank_data),
    .record_valid   (record_valid),
    .record_lane    (record_lane),
    .record_block   (record_block),
    .record_epoch   (record_epoch),
    .record_ready   (record_ready),
    .collector_idle (collector_idle),
    .alloc_valid    (alloc_valid),
    .alloc_bank     (alloc_bank),
    .alloc_present  (alloc_present),
    .alloc_none     (alloc_none),
    .alloc_way      (alloc_way)
  );

  miss_handler #(
    .REQUEST_W (REQUEST_W),
    .BEAT_W    (BEAT_W)
  ) u_miss_handler (
    .core_clk          (core_clk),
    .rst_n             (core_rst_n_sync),
    .noc_reset_in_core (noc_reset_in_core),
    .sweep_busy        (sweep_busy),
    .record_valid      (record_valid),
    .record_lane       (record_lane),
    .record_block      (record_block),
    .record_epoch      (record_epoch),
    .record_ready      (record_ready),
    .collector_idle    (collector_idle),
    .alloc_valid       (alloc_valid),
    .alloc_bank        (alloc_bank),
    .alloc_present     (alloc_present),
    .alloc_none        (alloc_none),
    .alloc_way         (alloc_way),
    .grant_valid       (grant_valid),
    .grant_epoch       (grant_epoch),
    .window_write      (window_write),
    .window_value      (window_value),
    .mh_valid          (mh_valid),
    .mh_bank           (mh_bank),
    .mh_op             (mh_op),
    .mh_row            (mh_row),
    .mh_way            (mh_way),
    .mh_lock           (mh_lock),
    .fill_word         (fill_word),
    .wake_valid        (wake_valid),
    .request_push      (request_push),
    .request_address   (request_address),
    .request_ready     (request_ready),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_pop          (beat_pop),
    .mh_idle           (mh_idle)
  );

  fill_path u_fill_path (
    .core_clk  (core_clk),
    .fill_word (fill_word),
    .fill_data (fill_data)
  );

  // CLOCK CROSSING
  logic                       ar_valid;
  logic [REQUEST_W-1:0]       ar_address;
  logic                       ar_pop;
  logic                       r_push;
  logic [BEAT_W-1:0]          r_data;
  logic [$clog2(FIFO_DEPTH):0] r_level;

  // The write side level of the address FIFO is not needed, the miss handler uses its ready.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH (REQUEST_W),
    .DEPTH (FIFO_DEPTH)
  ) u_ar_fifo (
    .test_mode     (test_mode),
    .wr_clk        (core_clk),
    .wr_rst_n      (core_rst_n_sync),
    .wr_peer_reset (noc_reset_in_core),
    .wr_push       (request_push),
    .wr_data       (request_address),
    .wr_ready      (request_ready),
    .wr_level      (),
    .rd_clk        (noc_clk),
    .rd_rst_n      (noc_rst_n_sync),
    .rd_peer_reset (core_reset_in_noc),
    .rd_pop        (ar_pop),
    .rd_valid      (ar_valid),
    .rd_data       (ar_address)
  );

  // The AXI side throttles on the level of the beat FIFO rather than its ready.
  async_fifo #(
    .WIDTH (BEAT_W),
    .DEPTH (FIFO_DEPTH)
  ) u_r_fifo (
    .test_mode     (test_mode),
    .wr_clk        (noc_clk),
    .wr_rst_n      (noc_rst_n_sync),
    .wr_peer_reset (core_reset_in_noc),
    .wr_push       (r_push),
    .wr_data       (r_data),
    .wr_ready      (),
    .wr_level      (r_level),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_rst_n_sync),
    .rd_peer_reset (noc_reset_in_core),
    .rd_pop        (beat_pop),
    .rd_valid      (beat_valid),
    .rd_data       (beat_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // AXI4 READ MASTER
  axi_read_master #(
    .REQUEST_W  (REQUEST_W),
    .BEAT_W     (BEAT_W),
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_axi_read_master (
    .noc_clk           (noc_clk),
    .rst_n             (noc_rst_n_sync),
    .noc_rst_n         (noc_rst_n),
    .core_reset_in_noc (core_reset_in_noc),
    .request_valid     (ar_valid),
    .request_address   (ar_address),
    .request_pop       (ar_pop),
    .beat_push         (r_push),
    .beat_data         (r_data),
    .beat_level        (r_level),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast)
  );

  // DELTA STREAM
  delta_egress u_delta_egress (
    .core_clk            (core_clk),
    .rst_n               (core_rst_n_sync),
    .pin_rst_n           (core_rst_n),
    .delta_request       (delta_request),
    .delta_grant         (delta_grant),
    .delta_valid         (delta_valid),
    .delta_last          (delta_last),
    .delta_stats         (delta_stats),
    .delta_data          (delta_data),
    .stats_sent          (stats_sent),
    .m_axis_delta_tvalid (m_axis_delta_tvalid),
    .m_axis_delta_tready (m_axis_delta_tready),
    .m_axis_delta_tdata  (m_axis_delta_tdata),
    .m_axis_delta_tdest  (m_axis_delta_tdest),
    .m_axis_delta_tlast  (m_axis_delta_tlast),
    .m_axis_delta_tuser  (m_axis_delta_tuser)
  );

  // PARTITIONS
  // Chains 0 to 3 run through the partitions in instance order.
  logic [LANES:0][3:0] scan_chain;

  assign scan_chain[0] = scan_in[3:0];
  assign scan_out = {1'b0, scan_chain[LANES]};

  // top row, west to east
  lane_bank u_part0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1]),
    .req_valid     (req_valid[0]),
    .req_row       (req_row[0]),
    .req_epoch     (req_epoch[0]),
    .ret_valid     (ret_valid[0]),
    .ret_miss      (ret_miss[0]),
    .ret_epoch     (ret_epoch[0]),
    .ret_data      (ret_data[0]),
    .act_valid     (act_valid[0]),
    .act_config    (act_config),
    .act_data      (act_data),
    .act_ready     (act_ready[0]),
    .act_armed     (act_armed[0]),
    .act_start     (act_start[0]),
    .act_idle      (act_idle[0]),
    .delta_request (delta_request[0]),
    .delta_grant   (delta_grant[0]),
    .delta_valid   (delta_valid[0]),
    .delta_last    (delta_last[0]),
    .delta_stats   (delta_stats[0]),
    .delta_data    (delta_data[0]),
    .wake_valid    (wake_valid[0]),
    .fill_data     (fill_data[0]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_op        (cmd_op[0]),
    .cmd_row       (cmd_row[0]),
    .cmd_way       (cmd_way[0]),
    .cmd_lock      (cmd_lock[0]),
    .cmd_lanes     (cmd_lanes[0]),
    .cmd_epochs    (cmd_epochs[0]),
    .rd_valid      (rd_valid[0]),
    .rd_kind       (rd_kind[0]),
    .rd_data       (rd_data[0])
  );

  lane_bank u_part1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2]),
    .req_valid     (req_valid[1]),
    .req_row       (req_row[1]),
    .req_epoch     (req_epoch[1]),
    .ret_valid     (ret_valid[1]),
    .ret_miss      (ret_miss[1]),
    .ret_epoch     (ret_epoch[1]),
    .ret_data      (ret_data[1]),
    .act_valid     (act_valid[1]),
    .act_config    (act_config),
    .act_data      (act_data),
    .act_ready     (act_ready[1]),
    .act_armed     (act_armed[1]),
    .act_start     (act_start[1]),
    .act_idle      (act_idle[1]),
    .delta_request (delta_request[1]),
    .delta_grant   (delta_grant[1]),
    .delta_valid   (delta_valid[1]),
    .delta_last    (delta_last[1]),
    .delta_stats   (delta_stats[1]),
    .delta_data    (delta_data[1]),
    .wake_valid    (wake_valid[1]),
    .fill_data     (fill_data[1]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_op        (cmd_op[1]),
    .cmd_row       (cmd_row[1]),
    .cmd_way       (cmd_way[1]),
    .cmd_lock      (cmd_lock[1]),
    .cmd_lanes     (cmd_lanes[1]),
    .cmd_epochs    (cmd_epochs[1]),
    .rd_valid      (rd_valid[1]),
    .rd_kind       (rd_kind[1]),
    .rd_data       (rd_data[1])
  );

  lane_bank u_part2 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3]),
    .req_valid     (req_valid[2]),
    .req_row       (req_row[2]),
    .req_epoch     (req_epoch[2]),
    .ret_valid     (ret_valid[2]),
    .ret_miss      (ret_miss[2]),
    .ret_epoch     (ret_epoch[2]),
    .ret_data      (ret_data[2]),
    .act_valid     (act_valid[2]),
    .act_config    (act_config),
    .act_data      (act_data),
    .act_ready     (act_ready[2]),
    .act_armed     (act_armed[2]),
    .act_start     (act_start[2]),
    .act_idle      (act_idle[2]),
    .delta_request (delta_request[2]),
    .delta_grant   (delta_grant[2]),
    .delta_valid   (delta_valid[2]),
    .delta_last    (delta_last[2]),
    .delta_stats   (delta_stats[2]),
    .delta_data    (delta_data[2]),
    .wake_valid    (wake_valid[2]),
    .fill_data     (fill_data[2]),
    .cmd_valid     (cmd_valid[2]),
    .cmd_op        (cmd_op[2]),
    .cmd_row       (cmd_row[2]),
    .cmd_way       (cmd_way[2]),
    .cmd_lock      (cmd_lock[2]),
    .cmd_lanes     (cmd_lanes[2]),
    .cmd_epochs    (cmd_epochs[2]),
    .rd_valid      (rd_valid[2]),
    .rd_kind       (rd_kind[2]),
    .rd_data       (rd_data[2])
  );

  lane_bank u_part3 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4]),
    .req_valid     (req_valid[3]),
    .req_row       (req_row[3]),
    .req_epoch     (req_epoch[3]),
    .ret_valid     (ret_valid[3]),
    .ret_miss      (ret_miss[3]),
    .ret_epoch     (ret_epoch[3]),
    .ret_data      (ret_data[3]),
    .act_valid     (act_valid[3]),
    .act_config    (act_config),
    .act_data      (act_data),
    .act_ready     (act_ready[3]),
    .act_armed     (act_armed[3]),
    .act_start     (act_start[3]),
    .act_idle      (act_idle[3]),
    .delta_request (delta_request[3]),
    .delta_grant   (delta_grant[3]),
    .delta_valid   (delta_valid[3]),
    .delta_last    (delta_last[3]),
    .delta_stats   (delta_stats[3]),
    .delta_data    (delta_data[3]),
    .wake_valid    (wake_valid[3]),
    .fill_data     (fill_data[3]),
    .cmd_valid     (cmd_valid[3]),
    .cmd_op        (cmd_op[3]),
    .cmd_row       (cmd_row[3]),
    .cmd_way       (cmd_way[3]),
    .cmd_lock      (cmd_lock[3]),
    .cmd_lanes     (cmd_lanes[3]),
    .cmd_epochs    (cmd_epochs[3]),
    .rd_valid      (rd_valid[3]),
    .rd_kind       (rd_kind[3]),
    .rd_data       (rd_data[3])
  );

  // bottom row, west to east
  lane_bank u_part4 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[4]),
    .scan_out      (scan_chain[5]),
    .req_valid     (req_valid[4]),
    .req_row       (req_row[4]),
    .req_epoch     (req_epoch[4]),
    .ret_valid     (ret_valid[4]),
    .ret_miss      (ret_miss[4]),
    .ret_epoch     (ret_epoch[4]),
    .ret_data      (ret_data[4]),
    .act_valid     (act_valid[4]),
    .act_config    (act_config),
    .act_data      (act_data),
    .act_ready     (act_ready[4]),
    .act_armed     (act_armed[4]),
    .act_start     (act_start[4]),
    .act_idle      (act_idle[4]),
    .delta_request (delta_request[4]),
    .delta_grant   (delta_grant[4]),
    .delta_valid   (delta_valid[4]),
    .delta_last    (delta_last[4]),
    .delta_stats   (delta_stats[4]),
    .delta_data    (delta_data[4]),
    .wake_valid    (wake_valid[4]),
    .fill_data     (fill_data[4]),
    .cmd_valid     (cmd_valid[4]),
    .cmd_op        (cmd_op[4]),
    .cmd_row       (cmd_row[4]),
    .cmd_way       (cmd_way[4]),
    .cmd_lock      (cmd_lock[4]),
    .cmd_lanes     (cmd_lanes[4]),
    .cmd_epochs    (cmd_epochs[4]),
    .rd_valid      (rd_valid[4]),
    .rd_kind       (rd_kind[4]),
    .rd_data       (rd_data[4])
  );

  lane_bank u_part5 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[5]),
    .scan_out      (scan_chain[6]),
    .req_valid     (req_valid[5]),
    .req_row       (req_row[5]),
    .req_epoch     (req_epoch[5]),
    .ret_valid     (ret_valid[5]),
    .ret_miss      (ret_miss[5]),
    .ret_epoch     (ret_epoch[5]),
    .ret_data      (ret_data[5]),
    .act_valid     (act_valid[5]),
    .act_config    (act_config),
    .act_data      (act_data),
    .act_ready     (act_ready[5]),
    .act_armed     (act_armed[5]),
    .act_start     (act_start[5]),
    .act_idle      (act_idle[5]),
    .delta_request (delta_request[5]),
    .delta_grant   (delta_grant[5]),
    .delta_valid   (delta_valid[5]),
    .delta_last    (delta_last[5]),
    .delta_stats   (delta_stats[5]),
    .delta_data    (delta_data[5]),
    .wake_valid    (wake_valid[5]),
    .fill_data     (fill_data[5]),
    .cmd_valid     (cmd_valid[5]),
    .cmd_op        (cmd_op[5]),
    .cmd_row       (cmd_row[5]),
    .cmd_way       (cmd_way[5]),
    .cmd_lock      (cmd_lock[5]),
    .cmd_lanes     (cmd_lanes[5]),
    .cmd_epochs    (cmd_epochs[5]),
    .rd_valid      (rd_valid[5]),
    .rd_kind       (rd_kind[5]),
    .rd_data       (rd_data[5])
  );

  lane_bank u_part6 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[6]),
    .scan_out      (scan_chain[7]),
    .req_valid     (req_valid[6]),
    .req_row       (req_row[6]),
    .req_epoch     (req_epoch[6]),
    .ret_valid     (ret_valid[6]),
    .ret_miss      (ret_miss[6]),
    .ret_epoch     (ret_epoch[6]),
    .ret_data      (ret_data[6]),
    .act_valid     (act_valid[6]),
    .act_config    (act_config),
    .act_data      (act_data),
    .act_ready     (act_ready[6]),
    .act_armed     (act_armed[6]),
    .act_start     (act_start[6]),
    .act_idle      (act_idle[6]),
    .delta_request (delta_request[6]),
    .delta_grant   (delta_grant[6]),
    .delta_valid   (delta_valid[6]),
    .delta_last    (delta_last[6]),
    .delta_stats   (delta_stats[6]),
    .delta_data    (delta_data[6]),
    .wake_valid    (wake_valid[6]),
    .fill_data     (fill_data[6]),
    .cmd_valid     (cmd_valid[6]),
    .cmd_op        (cmd_op[6]),
    .cmd_row       (cmd_row[6]),
    .cmd_way       (cmd_way[6]),
    .cmd_lock      (cmd_lock[6]),
    .cmd_lanes     (cmd_lanes[6]),
    .cmd_epochs    (cmd_epochs[6]),
    .rd_valid      (rd_valid[6]),
    .rd_kind       (rd_kind[6]),
    .rd_data       (rd_data[6])
  );

  lane_bank u_part7 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n_sync),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[7]),
    .scan_out      (scan_chain[8]),
    .req_valid     (req_valid[7]),
    .req_row       (req_row[7]),
    .req_epoch     (req_epoch[7]),
    .ret_valid     (ret_valid[7]),
    .ret_miss      (ret_miss[7]),
    .ret_epoch     (ret_epoch[7]),
    .ret_data      (ret_data[7]),
    .act_valid     (act_valid[7]),
    .act_config    (act_config),
    .act_data      (act_data),
    .act_ready     (act_ready[7]),
    .act_armed     (act_armed[7]),
    .act_start     (act_start[7]),
    .act_idle      (act_idle[7]),
    .delta_request (delta_request[7]),
    .delta_grant   (delta_grant[7]),
    .delta_valid   (delta_valid[7]),
    .delta_last    (delta_last[7]),
    .delta_stats   (delta_stats[7]),
    .delta_data    (delta_data[7]),
    .wake_valid    (wake_valid[7]),
    .fill_data     (fill_data[7]),
    .cmd_valid     (cmd_valid[7]),
    .cmd_op        (cmd_op[7]),
    .cmd_row       (cmd_row[7]),
    .cmd_way       (cmd_way[7]),
    .cmd_lock      (cmd_lock[7]),
    .cmd_lanes     (cmd_lanes[7]),
    .cmd_epochs    (cmd_epochs[7]),
    .rd_valid      (rd_valid[7]),
    .rd_kind       (rd_kind[7]),
    .rd_data       (rd_data[7])
  );

endmodule

// Shared sizes, command codes and field positions of cowes-gemv.
package cowes_pkg;

  /* verilator lint_off UNUSEDPARAM */

  // SIZES
  localparam int LANES = 8;
  localparam int BANKS = 8;
  localparam int COLUMNS = 4;       // 3 or 4
  localparam int CREDITS = 12;      // requests in flight per lane
  localparam int QUEUE_DEPTH = 12;  // request queue per lane, top
  localparam int RANK = 16;
  localparam int SLICE = 64;        // elements per slice
  localparam int ENTRIES = 8;       // miss handler
  localparam int STATS_WAITING = 4; // statistics packets of one lane without their beat

  // ADDRESSES
  localparam int ROW_W = 33;        // row address, offset[35:3]
  localparam int BLOCK_W = 30;      // block address, offset[35:6]
  localparam int TAG_W = 22;
  localparam int SET_W = 5;
  localparam int WINDOW_W = 4;      // AXI address [39:36]
  localparam int AXI_ADDR_W = 40;
  localparam int DATA_W = 64;       // one row
  localparam int ROW_BANK_LSB = 3;  // row address fields
  localparam int ROW_SET_LSB = 6;
  localparam int ROW_TAG_LSB = 11;

  // BANK COMMANDS
  localparam logic [2:0] OP_LOOKUP = 3'd1;
  localparam logic [2:0] OP_ALLOC = 3'd2;
  localparam logic [2:0] OP_TAGWRITE = 3'd3;
  localparam logic [2:0] OP_FINAL = 3'd4;
  localparam logic [2:0] OP_FILL = 3'd5;
  localparam logic [2:0] OP_SWEEP = 3'd6;

  // BANK OUTPUT KINDS
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_MISS = 2'd1;
  localparam logic [1:0] KIND_ALLOC = 2'd2;

  // CONFIGURATION OPCODES
  localparam logic [3:0] CFG_TOKEN = 4'd1;
  localparam logic [3:0] CFG_WINDOW = 4'd2;
  localparam logic [3:0] CFG_STATS = 4'd3;

  localparam int SWEEP_CYCLES = 32;
  localparam int SWEEP_HOLDOFF = 34;

  /* verilator lint_on UNUSEDPARAM */

endpackage

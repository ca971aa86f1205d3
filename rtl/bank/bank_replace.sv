// Tree pseudo-LRU state of a bank and the choice of a victim way.
module bank_replace
  import cowes_pkg::*;
(
  input  logic             core_clk,

  // sweep
  input  logic             sweep_active,
  input  logic [SET_W-1:0] sweep_set,

  // stage 3
  input  logic [SET_W-1:0] read_set,

  // stage 4
  input  logic [SET_W-1:0] access_set,
  input  logic             touch,
  input  logic [1:0]       touch_way,
  input  logic [3:0]       way_valid,
  input  logic [3:0]       lock,
  output logic             victim_none,
  output logic [1:0]       victim_way
);

  localparam int SETS = 2 ** SET_W;

  logic [SETS-1:0][2:0] state;      // root, ways 0 and 1, ways 2 and 3, each pointing to the older side
  logic [2:0]           current;    // state of access_set
  logic [2:0]           touched;
  logic                 state_write;
  logic [SET_W-1:0]     state_set;
  logic [2:0]           state_next;
  logic [1:0]           lru_way;
  logic [3:0]           eligible;
  logic [3:0]           free;

  function automatic logic [1:0] lowest_way(input logic [3:0] ways);
    casez (ways)
      4'b???1: lowest_way = 2'd0;
      4'b??10: lowest_way = 2'd1;
      4'b?100: lowest_way = 2'd2;
      default: lowest_way = 2'd3;
    endcase
  endfunction

  // STAGE 3 READ
  // A touch of the same set in stage 4 is forwarded, because the state is read a stage early to keep the set decode out of the victim path.
  always_ff @(posedge core_clk) begin
    if (touch && access_set == read_set) begin
      current <= touched;
    end else begin
      current <= state[read_set];
    end
  end

  // STAGE 4 UPDATE
  assign touched[0] = !touch_way[1];
  assign touched[1] = touch_way[1] ? current[1] : !touch_way[0];
  assign touched[2] = touch_way[1] ? !touch_way[0] : current[2];

  always_comb begin
    if (sweep_active) begin
      state_write = 1'b1;
      state_set = sweep_set;
      state_next = '0;
    end else begin
      state_write = touch;
      state_set = access_set;
      state_next = touched;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state_write) begin
      state[state_set] <= state_next;
    end
  end

  // VICTIM
  assign lru_way = current[0] ? {1'b1, current[2]} : {1'b0, current[1]};
  assign eligible = ~lock;
  assign free = eligible & ~way_valid;

  always_comb begin
    victim_none = 1'b0;
    if (|free) begin
      victim_way = lowest_way(free);
    end else if (eligible[lru_way]) begin
      victim_way = lru_way;
    end else if (|eligible) begin
      victim_way = lowest_way(eligible);
    end else begin
      victim_way = 2'd0;
      victim_none = 1'b1;
    end
  end

endmodule

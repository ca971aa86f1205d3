// Request queue of one lane, its oldest entry held in the head register.
module req_queue
  import cowes_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             req_valid,
  input  logic [ROW_W-1:0] req_row,
  input  logic             req_epoch,
  input  logic             pop,
  output logic             head_valid,
  output logic [ROW_W-1:0] head_row,
  output logic             head_epoch
);

  localparam int TAIL_DEPTH = QUEUE_DEPTH - 1;  // entries behind the head
  localparam int POINTER_W = $clog2(TAIL_DEPTH);
  localparam int COUNT_W = $clog2(TAIL_DEPTH + 1);
  localparam logic [POINTER_W-1:0] POINTER_LAST = POINTER_W'(TAIL_DEPTH - 1);

  logic [TAIL_DEPTH-1:0][ROW_W-1:0] tail_row;
  logic [TAIL_DEPTH-1:0]            tail_epoch;
  logic [POINTER_W-1:0]             write_pointer;
  logic [POINTER_W-1:0]             read_pointer;
  logic [COUNT_W-1:0]               tail_count;
  logic                             tail_empty;
  logic                             load_head;
  logic                             tail_push;
  logic                             tail_pop;
  logic                             next_valid;
  logic [ROW_W-1:0]                 next_row;
  logic                             next_epoch;

  // NEXT HEAD
  assign tail_empty = tail_count == '0;
  assign next_valid = req_valid | ~tail_empty;
  assign next_row = tail_empty ? req_row : tail_row[read_pointer];
  assign next_epoch = tail_empty ? req_epoch : tail_epoch[read_pointer];

  assign load_head = pop | ~head_valid;
  assign tail_push = req_valid & ~(load_head & tail_empty);
  assign tail_pop = load_head & ~tail_empty;

  // HEAD
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (load_head) begin
      head_valid <= next_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_head) begin
      head_row <= next_row;
      head_epoch <= next_epoch;
    end
  end

  // TAIL
  // Every request is written at the write pointer, which advances only when the request stays in
  // the tail, so the write enables do not wait for the grant. The credits keep that entry free.
  always_ff @(posedge core_clk) begin
    if (req_valid) begin
      tail_row[write_pointer] <= req_row;
      tail_epoch[write_pointer] <= req_epoch;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      tail_count <= '0;
    end else begin
      if (tail_push) begin
        write_pointer <= write_pointer == POINTER_LAST ? '0 : write_pointer + 1'b1;
      end
      if (tail_pop) begin
        read_pointer <= read_pointer == POINTER_LAST ? '0 : read_pointer + 1'b1;
      end
      if (tail_push && !tail_pop) begin
        tail_count <= tail_count + 1'b1;
      end else if (tail_pop && !tail_push) begin
        tail_count <= tail_count - 1'b1;
      end
    end
  end

  // CHECKS
  always @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(req_valid && head_valid && tail_count == COUNT_W'(TAIL_DEPTH)));
    end
  end

endmodule

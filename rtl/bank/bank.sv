// Cache bank with four-way tags, pseudo-LRU replacement and a command pipeline from stage 3 to stage 6.
module bank
  import cowes_pkg::*;
(
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               cmd_valid,
  input  logic [2:0]         cmd_op,
  input  logic [ROW_W-1:0]   cmd_row,
  input  logic [1:0]         cmd_way,
  input  logic [3:0]         cmd_lock,
  input  logic [LANES-1:0]   cmd_lanes,
  input  logic [LANES-1:0]   cmd_epochs,
  input  logic [63:0]        fill_data,
  output logic               rd_valid,
  output logic [1:0]         rd_kind,
  output logic [63:0]        rd_data
);

  // row address fields
  localparam int SET_LSB = 6;
  localparam int TAG_LSB = SET_LSB + SET_W;
  localparam int BLOCK_LSB = 3;

  localparam int RECORD_W = 48;   // miss record or allocation result

  // stage 3
  logic                 stage3_valid;
  logic [2:0]           stage3_op;
  logic [ROW_W-1:0]     stage3_row;
  logic [SET_W-1:0]     stage3_set;
  logic [1:0]           stage3_way;
  logic [3:0]           stage3_lock;
  logic [LANES-1:0]     stage3_lanes;
  logic [LANES-1:0]     stage3_epochs;
  logic [63:0]          stage3_fill_data;
  logic                 stage3_lookup;
  logic                 stage3_alloc;
  logic                 stage3_tagwrite;
  logic                 stage3_final;
  logic                 stage3_fill;
  logic                 stage3_sweep;
  logic [1:0]           tag_read;

  // stage 4
  logic [ROW_W-1:0]     stage4_row;
  logic [1:0]           stage4_way;
  logic [3:0]           stage4_lock;
  logic [LANES-1:0]     stage4_lanes;
  logic [LANES-1:0]     stage4_epochs;
  logic [63:0]          stage4_fill_data;
  logic                 stage4_lookup;
  logic                 stage4_alloc;
  logic                 stage4_final;
  logic                 stage4_fill;
  logic [SET_W-1:0]     stage4_set;
  logic [3:0]           way_valid;
  logic [3:0]           way_match;
  logic                 hit;
  logic [1:0]           hit_way;
  logic                 victim_none;
  logic [1:0]           victim_way;
  logic                 victim;
  logic [RECORD_W-1:0]  record;

  // stage 5
  logic                 stage5_valid;
  logic [1:0]           stage5_kind;
  logic [RECORD_W-1:0]  stage5_record;
  logic [63:0]          read_data;

  logic                 sweep_active;
  logic [SET_W-1:0]     sweep_set;

  // STAGE 3 COMMAND REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= cmd_valid;
    end
    stage3_op <= cmd_op;
    stage3_row <= cmd_row;
    stage3_way <= cmd_way;
    stage3_lock <= cmd_lock;
    stage3_lanes <= cmd_lanes;
    stage3_epochs <= cmd_epochs;
    stage3_fill_data <= fill_data;
  end

  assign stage3_set = stage3_row[TAG_LSB-1:SET_LSB];
  assign stage3_lookup = stage3_valid && stage3_op == OP_LOOKUP;
  assign stage3_alloc = stage3_valid && stage3_op == OP_ALLOC;
  assign stage3_tagwrite = stage3_valid && stage3_op == OP_TAGWRITE;
  assign stage3_final = stage3_valid && stage3_op == OP_FINAL;
  assign stage3_fill = stage3_valid && stage3_op == OP_FILL;
  assign stage3_sweep = stage3_valid && stage3_op == OP_SWEEP;

  assign tag_read = {2{stage3_lookup || stage3_alloc}} | ({2{stage3_final}} & {stage3_way[1], !stage3_way[1]});

  // STAGE 4 REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage4_lookup <= 1'b0;
      stage4_alloc <= 1'b0;
      stage4_final <= 1'b0;
      stage4_fill <= 1'b0;
    end else begin
      stage4_lookup <= stage3_lookup;
      stage4_alloc <= stage3_alloc;
      stage4_final <= stage3_final;
      stage4_fill <= stage3_fill;
    end
    stage4_row <= stage3_row;
    stage4_way <= stage3_way;
    stage4_lock <= stage3_lock;
    stage4_lanes <= stage3_lanes;
    stage4_epochs <= stage3_epochs;
    stage4_fill_data <= stage3_fill_data;
  end

  assign stage4_set = stage4_row[TAG_LSB-1:SET_LSB];

  // TAGS
  bank_tags u_tags (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .read_enable  (tag_read),
    .read_set     (stage3_set),
    .tagwrite     (stage3_tagwrite),
    .sweep_start  (stage3_sweep),
    .sweep_active (sweep_active),
    .sweep_set    (sweep_set),
    .compare_set  (stage4_set),
    .compare_tag  (stage4_row[ROW_W-1:TAG_LSB]),
    .way_valid    (way_valid),
    .way_match    (way_match),
    .update_load  (stage4_alloc || stage4_final),
    .update_write (stage4_final || (stage4_alloc && victim)),
    .update_final (stage4_final),
    .update_way   (stage4_final ? stage4_way : victim_way)
  );

  assign hit = |way_match;
  assign hit_way = {way_match[2] || way_match[3], way_match[1] || way_match[3]};

  // REPLACEMENT
  bank_replace u_replace (
    .core_clk     (core_clk),
    .sweep_active (sweep_active),
    .sweep_set    (sweep_set),
    .read_set     (stage3_set),
    .access_set   (stage4_set),
    .touch        ((stage4_lookup && hit) || stage4_final),
    .touch_way    (stage4_final ? stage4_way : hit_way),
    .way_valid    (way_valid),
    .lock         (stage4_lock),
    .victim_none  (victim_none),
    .victim_way   (victim_way)
  );

  assign victim = !hit && !victim_none;

  // DATA
  bank_data u_data (
    .core_clk     (core_clk),
    .access       ((stage4_lookup && hit) || stage4_fill),
    .write        (stage4_fill),
    .access_set   (stage4_set),
    .way          (stage4_fill ? stage4_way : hit_way),
    .row          (stage4_row[2:0]),
    .write_data   (stage4_fill_data),
    .read_data    (read_data)
  );

  // STAGE 5 REGISTER
  always_comb begin
    record = '0;
    if (stage4_alloc) begin
      record[0] = hit;
      record[1] = !hit && victim_none;
      record[3:2] = hit ? hit_way : victim_way;
    end else begin
      record[BLOCK_W-1:0] = stage4_row[ROW_W-1:BLOCK_LSB];
      record[39:32] = stage4_lanes;
      record[47:40] = stage4_epochs;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_lookup || stage4_alloc;
    end
    if (stage4_alloc) begin
      stage5_kind <= KIND_ALLOC;
    end else if (hit) begin
      stage5_kind <= KIND_DATA;
    end else begin
      stage5_kind <= KIND_MISS;
    end
    stage5_record <= record;
  end

  // STAGE 6 OUTPUT REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= stage5_valid;
    end
    if (stage5_valid) begin
      rd_kind <= stage5_kind;
      rd_data <= stage5_kind == KIND_DATA ? read_data : 64'(stage5_record);
    end
  end

  // ASSERTIONS
  logic stage5_update;   // ALLOC or FINAL at stage 5

  always_ff @(posedge core_clk) begin
    stage5_update <= stage4_alloc || stage4_final;
  end

  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      if (stage3_tagwrite) begin
        assert (stage5_update)
          else $error("TAGWRITE not two cycles after ALLOC or FINAL");
      end
      if (stage3_valid) begin
        assert (!sweep_active)
          else $error("bank command during a sweep");
      end
      if (stage4_lookup || stage4_alloc) begin
        assert ((way_match & (way_match - 4'd1)) == 4'd0)
          else $error("tag valid in more than one way of a set");
      end
      if ((stage3_alloc || stage3_final) && (stage4_alloc || stage4_final)) begin
        assert (stage3_set != stage4_set)
          else $error("tag read-modify-write of a set while one is pending");
      end
    end
  end

endmodule

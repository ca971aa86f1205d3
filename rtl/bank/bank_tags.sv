// Tag SRAMs of a bank with the tag compare, the pending tag write and the sweep.
module bank_tags
  import cowes_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,

  // stage 3
  input  logic [1:0]       read_enable,    // per tag SRAM
  input  logic [SET_W-1:0] read_set,
  input  logic             tagwrite,
  input  logic             sweep_start,
  output logic             sweep_active,
  output logic [SET_W-1:0] sweep_set,

  // stage 4
  input  logic [SET_W-1:0] compare_set,
  input  logic [TAG_W-1:0] compare_tag,
  output logic [3:0]       way_valid,
  output logic [3:0]       way_match,
  input  logic             update_load,    // ALLOC or FINAL
  input  logic             update_write,   // victim chosen or FINAL
  input  logic             update_final,
  input  logic [1:0]       update_way
);

  localparam int ENTRY_W = TAG_W + 1;
  localparam int WORD_W = 2 * ENTRY_W;

  logic [1:0]                sram_enable;
  logic [1:0]                sram_write;
  logic [SET_W-1:0]          sram_address;
  logic [WORD_W-1:0]         sram_write_data;
  logic [WORD_W-1:0]         tag_word0;
  logic [WORD_W-1:0]         tag_word1;
  logic [3:0][ENTRY_W-1:0]   way_entry;
  logic [3:0][TAG_W-1:0]     way_tag;

  logic                      pending_write;
  logic                      pending_sram;
  logic [SET_W-1:0]          pending_set;
  logic [WORD_W-1:0]         pending_word;

  logic [WORD_W-1:0]         update_word;
  logic [ENTRY_W-1:0]        update_entry;

  // SWEEP
  always_ff @(posedge core_clk) begin
    if (!rst_n || sweep_start) begin
      sweep_active <= 1'b1;
      sweep_set <= '0;
    end else if (sweep_active) begin
      sweep_active <= sweep_set != SET_W'(SWEEP_CYCLES - 1);
      sweep_set <= sweep_set + SET_W'(1);
    end
  end

  // STAGE 3 ACCESS
  assign sram_write = {2{sweep_active}} | ({2{tagwrite && pending_write}} & {pending_sram, !pending_sram});
  assign sram_enable = sram_write | read_enable;
  assign sram_address = sweep_active ? sweep_set : tagwrite ? pending_set : read_set;
  assign sram_write_data = sweep_active ? '0 : pending_word;

  sram_tag u_tag0 (
    .clk          (core_clk),
    .enable       (sram_enable[0]),
    .write_enable (sram_write[0]),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (tag_word0)
  );

  sram_tag u_tag1 (
    .clk          (core_clk),
    .enable       (sram_enable[1]),
    .write_enable (sram_write[1]),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (tag_word1)
  );

  // STAGE 4 COMPARE
  assign way_entry = {tag_word1, tag_word0};

  for (genvar way = 0; way < 4; way++) begin : g_compare
    assign way_valid[way] = way_entry[way][TAG_W];
    assign way_tag[way] = way_entry[way][TAG_W-1:0];
    assign way_match[way] = way_valid[way] && way_tag[way] == compare_tag;
  end

  // READ-MODIFY-WRITE
  assign update_word = update_way[1] ? tag_word1 : tag_word0;
  assign update_entry = update_final ? {1'b1, way_tag[update_way]} : {1'b0, compare_tag};

  always_ff @(posedge core_clk) begin
    if (update_load) begin
      pending_write <= update_write;
      pending_sram <= update_way[1];
      pending_set <= compare_set;
      if (update_way[0]) begin
        pending_word <= {update_entry, update_word[ENTRY_W-1:0]};
      end else begin
        pending_word <= {update_word[WORD_W-1:ENTRY_W], update_entry};
      end
    end
  end

endmodule

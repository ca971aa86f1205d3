// Fill data registers from the miss handler through the bands to the partitions.
module fill_path
  import cowes_pkg::*;
(
  input  logic                    core_clk,
  input  logic [63:0]             fill_word,
  output logic [BANKS-1:0][63:0]  fill_data
);

  logic [1:0][63:0] band_word;   // north band for partitions 0 to 3, south band for 4 to 7

  // BAND REGISTERS
  // The fill word holds between fills, so plain copies follow it two cycles later and only the addressed bank captures it.
  // The keep attributes stop synthesis from merging the copies, which sit far apart.
  (* keep *)
  always_ff @(posedge core_clk) begin
    band_word <= {2{fill_word}};
  end

  // PARTITION REGISTERS
  (* keep *)
  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      fill_data[bank] <= band_word[bank / 4];
    end
  end

endmodule

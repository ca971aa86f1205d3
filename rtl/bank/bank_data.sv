// Data SRAMs of a bank, one for each value of the row's low two bits.
module bank_data
  import cowes_pkg::*;
(
  input  logic             core_clk,

  // stage 4
  input  logic             access,
  input  logic             write,
  input  logic [SET_W-1:0] access_set,
  input  logic [1:0]       way,
  input  logic [2:0]       row,            // row in block
  input  logic [63:0]      write_data,

  // stage 5
  output logic [63:0]      read_data
);

  logic [3:0]       sram_enable;
  logic [7:0]       sram_address;
  logic [3:0][63:0] sram_read_data;
  logic [1:0]       read_select;

  // STAGE 4 ACCESS
  assign sram_enable = {4{access}} & (4'b0001 << row[1:0]);
  assign sram_address = {access_set, way, row[2]};

  sram_data u_data0 (
    .clk          (core_clk),
    .enable       (sram_enable[0]),
    .write_enable (write),
    .address      (sram_address),
    .write_data   (write_data),
    .read_data    (sram_read_data[0])
  );

  sram_data u_data1 (
    .clk          (core_clk),
    .enable       (sram_enable[1]),
    .write_enable (write),
    .address      (sram_address),
    .write_data   (write_data),
    .read_data    (sram_read_data[1])
  );

  sram_data u_data2 (
    .clk          (core_clk),
    .enable       (sram_enable[2]),
    .write_enable (write),
    .address      (sram_address),
    .write_data   (write_data),
    .read_data    (sram_read_data[2])
  );

  sram_data u_data3 (
    .clk          (core_clk),
    .enable       (sram_enable[3]),
    .write_enable (write),
    .address      (sram_address),
    .write_data   (write_data),
    .read_data    (sram_read_data[3])
  );

  // STAGE 5 SELECT
  always_ff @(posedge core_clk) begin
    read_select <= row[1:0];
  end

  assign read_data = sram_read_data[read_select];

endmodule

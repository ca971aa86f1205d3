// Activation slice buffer of the lane, two slices filled from link words.
module lane_slice_buffer
  import cowes_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   word_valid,
  input  logic [63:0]            word_data,
  input  logic                   release_slice,
  input  logic                   read_next,     // slice after the oldest
  input  logic [5:0]             read_element,
  output logic [15:0]            read_data,
  output logic                   first_present,
  output logic                   second_present,
  output logic                   act_ready
);

  localparam int WORDS = SLICE / 4;
  localparam int BEATS = 4;                     // 512-bit beats in two slices

  logic [2*WORDS-1:0][63:0]    slices;          // slice and word
  logic [4:0]                  write_position;  // slice, beat and word
  logic                        read_slice;
  logic [1:0]                  complete;
  logic [2:0]                  beats;
  logic                        beat_start;
  logic                        slice_end;
  logic [2:0]                  beats_next;

  // STORAGE
  always_ff @(posedge core_clk) begin
    if (word_valid) begin
      slices[write_position] <= word_data;
    end
  end

  // FILL AND RELEASE
  // A beat is counted from its first word in the input register, so act_ready drops two cycles after that word at the port.
  assign beat_start = word_valid & (write_position[2:0] == 3'd0);
  assign slice_end = word_valid & (write_position[3:0] == 4'd15);
  assign beats_next = beats + 3'(beat_start) - (release_slice ? 3'd2 : 3'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_position <= '0;
      read_slice <= 1'b0;
      complete <= '0;
      beats <= '0;
      act_ready <= 1'b0;
    end else begin
      if (word_valid) begin
        write_position <= write_position + 5'd1;
      end
      if (release_slice) begin
        read_slice <= !read_slice;
      end
      complete <= complete + 2'(slice_end) - 2'(release_slice);
      beats <= beats_next;
      act_ready <= beats_next < 3'(BEATS);
    end
  end

  assign first_present = complete != 2'd0;
  assign second_present = complete == 2'd2;

  // READ PORT
  logic [63:0] read_word;

  assign read_word = slices[{read_slice ^ read_next, read_element[5:2]}];
  assign read_data = read_word[16 * read_element[1:0] +: 16];

endmodule

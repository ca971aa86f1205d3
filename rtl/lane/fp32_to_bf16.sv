// FP32 to BF16 conversion with a power-of-two scale, round to nearest even, two stages.
module fp32_to_bf16 (
  input  logic        core_clk,
  input  logic [31:0] value,
  input  logic [7:0]  scale,   // signed
  output logic [15:0] result
);

  // STAGE 1: SCALE AND CLASSIFY
  logic              zero;
  logic              top;
  logic              nan;
  logic              infinite;
  logic signed [9:0] exponent;
  logic              round_up;

  assign zero = value[30:23] == 8'd0;
  assign top = &value[30:23];
  assign nan = top & (value[22:0] != 23'd0);
  assign infinite = top & (value[22:0] == 23'd0);
  assign exponent = $signed({2'b00, value[30:23]}) + $signed({{2{scale[7]}}, scale});
  assign round_up = value[15] & ((value[14:0] != 15'd0) | value[16]);

  logic       stage1_sign;
  logic       stage1_nan;
  logic       stage1_infinite;
  logic       stage1_zero;
  logic [7:0] stage1_exponent;
  logic [6:0] stage1_fraction;
  logic       stage1_round_up;

  always_ff @(posedge core_clk) begin
    stage1_sign <= value[31];
    stage1_nan <= nan;
    stage1_infinite <= infinite | (!zero && !top && exponent >= 10'sd255);
    stage1_zero <= zero | (!top && exponent <= 10'sd0);
    stage1_exponent <= exponent[7:0];
    stage1_fraction <= value[22:16];
    stage1_round_up <= round_up;
  end

  // STAGE 2: ROUND AND PACK
  // A carry out of the fraction moves into the exponent, and from 254 it gives the infinity encoding.
  logic [14:0] rounded;

  assign rounded = {stage1_exponent, stage1_fraction} + {14'd0, stage1_round_up};

  always_ff @(posedge core_clk) begin
    if (stage1_nan) begin
      result <= 16'h7FC0;
    end else if (stage1_infinite) begin
      result <= {stage1_sign, 15'h7F80};
    end else if (stage1_zero) begin
      result <= {stage1_sign, 15'd0};
    end else begin
      result <= {stage1_sign, rounded};
    end
  end

endmodule

// Exact product of two BF16 values in FP32, registered.
module bf16_multiply (
  input  logic        core_clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  // UNPACK
  logic       a_zero;
  logic       b_zero;
  logic       a_top;
  logic       b_top;
  logic       a_nan;
  logic       b_nan;
  logic       a_infinite;
  logic       b_infinite;

  assign a_zero = a[14:7] == 8'd0;
  assign b_zero = b[14:7] == 8'd0;
  assign a_top = &a[14:7];
  assign b_top = &b[14:7];
  assign a_nan = a_top & (a[6:0] != 7'd0);
  assign b_nan = b_top & (b[6:0] != 7'd0);
  assign a_infinite = a_top & (a[6:0] == 7'd0);
  assign b_infinite = b_top & (b[6:0] == 7'd0);

  // SPECIAL CASES
  logic sign;
  logic nan;
  logic infinite;
  logic zero;

  assign sign = a[15] ^ b[15];
  assign nan = a_nan | b_nan | (a_infinite & b_zero) | (b_infinite & a_zero);
  assign infinite = a_infinite | b_infinite;
  assign zero = a_zero | b_zero;

  // MANTISSA AND EXPONENT
  logic [15:0]       mantissa;
  logic signed [9:0] exponent;
  logic signed [9:0] exponent_normal;
  logic [22:0]       fraction;

  assign mantissa = {1'b1, a[6:0]} * {1'b1, b[6:0]};
  assign exponent = $signed({2'b00, a[14:7]}) + $signed({2'b00, b[14:7]}) - 10'sd127;
  assign exponent_normal = mantissa[15] ? exponent + 10'sd1 : exponent;
  assign fraction = mantissa[15] ? {mantissa[14:0], 8'd0} : {mantissa[13:0], 9'd0};

  // PACK
  always_ff @(posedge core_clk) begin
    if (nan) begin
      product <= 32'h7FC0_0000;
    end else if (infinite) begin
      product <= {sign, 8'hFF, 23'd0};
    end else if (zero || exponent_normal <= 10'sd0) begin
      product <= {sign, 31'd0};
    end else if (exponent_normal >= 10'sd255) begin
      product <= {sign, 8'hFF, 23'd0};
    end else begin
      product <= {sign, exponent_normal[7:0], fraction};
    end
  end

endmodule

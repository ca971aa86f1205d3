// IEEE binary32 adder in four stages with round to nearest even and flushed subnormals.
module fp32_add (
  input  logic        core_clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // STAGE 1: UNPACK AND ORDER
  logic        a_zero;
  logic        b_zero;
  logic        a_top;
  logic        b_top;
  logic        a_nan;
  logic        b_nan;
  logic        a_infinite;
  logic        b_infinite;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;
  logic        swap;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_top = &a[30:23];
  assign b_top = &b[30:23];
  assign a_nan = a_top & (a[22:0] != 23'd0);
  assign b_nan = b_top & (b[22:0] != 23'd0);
  assign a_infinite = a_top & (a[22:0] == 23'd0);
  assign b_infinite = b_top & (b[22:0] == 23'd0);
  assign a_magnitude = a_zero ? 31'd0 : a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : b[30:0];
  assign swap = b_magnitude > a_magnitude;
  assign a_minus_b = a[30:23] - b[30:23];
  assign b_minus_a = b[30:23] - a[30:23];

  logic        stage1_sign;
  logic [7:0]  stage1_exponent;
  logic [23:0] stage1_big;
  logic [23:0] stage1_small;
  logic [7:0]  stage1_shift;
  logic        stage1_subtract;
  logic        stage1_nan;
  logic        stage1_infinite;
  logic        stage1_infinite_sign;

  always_ff @(posedge core_clk) begin
    stage1_sign <= swap ? b[31] : a[31];
    stage1_exponent <= swap ? b[30:23] : a[30:23];
    stage1_big <= swap ? {!b_zero, b_magnitude[22:0]} : {!a_zero, a_magnitude[22:0]};
    stage1_small <= swap ? {!a_zero, a_magnitude[22:0]} : {!b_zero, b_magnitude[22:0]};
    stage1_shift <= swap ? b_minus_a : a_minus_b;
    stage1_subtract <= a[31] ^ b[31];
    stage1_nan <= a_nan | b_nan | (a_infinite & b_infinite & (a[31] ^ b[31]));
    stage1_infinite <= a_infinite | b_infinite;
    stage1_infinite_sign <= a_infinite ? a[31] : b[31];
  end

  // STAGE 2: ALIGN
  // The small operand keeps guard, round and sticky bits, and is inverted here for a subtraction.
  logic [4:0]  shift;
  logic [50:0] shifted;
  logic [26:0] aligned;
  logic [27:0] addend;

  assign shift = (stage1_shift > 8'd27) ? 5'd27 : stage1_shift[4:0];
  assign shifted = {stage1_small, 27'd0} >> shift;
  assign aligned = {shifted[50:25], shifted[24] | (shifted[23:0] != 24'd0)};
  assign addend = stage1_subtract ? ~{1'b0, aligned} : {1'b0, aligned};

  logic        stage2_sign;
  logic [7:0]  stage2_exponent;
  logic [23:0] stage2_big;
  logic [27:0] stage2_addend;
  logic        stage2_subtract;
  logic        stage2_nan;
  logic        stage2_infinite;
  logic        stage2_infinite_sign;

  always_ff @(posedge core_clk) begin
    stage2_sign <= stage1_sign;
    stage2_exponent <= stage1_exponent;
    stage2_big <= stage1_big;
    stage2_addend <= addend;
    stage2_subtract <= stage1_subtract;
    stage2_nan <= stage1_nan;
    stage2_infinite <= stage1_infinite;
    stage2_infinite_sign <= stage1_infinite_sign;
  end

  // STAGE 3: ADD AND COUNT LEADING ZEROS
  logic [27:0] total;
  logic [4:0]  leading_zeros;

  assign total = {1'b0, stage2_big, 3'd0} + stage2_addend + {27'd0, stage2_subtract};

  always_comb begin
    leading_zeros = 5'd27;
    for (int i = 0; i < 27; i++) begin
      if (total[i]) begin
        leading_zeros = 5'(26 - i);
      end
    end
  end

  logic        stage3_sign;
  logic [7:0]  stage3_exponent;
  logic [27:0] stage3_total;
  logic [4:0]  stage3_leading_zeros;
  logic        stage3_cancel;
  logic        stage3_nan;
  logic        stage3_infinite;
  logic        stage3_infinite_sign;

  always_ff @(posedge core_clk) begin
    stage3_sign <= stage2_sign;
    stage3_exponent <= stage2_exponent;
    stage3_total <= total;
    stage3_leading_zeros <= leading_zeros;
    stage3_cancel <= stage2_subtract & (total == 28'd0);
    stage3_nan <= stage2_nan;
    stage3_infinite <= stage2_infinite;
    stage3_infinite_sign <= stage2_infinite_sign;
  end

  // STAGE 4: NORMALIZE, ROUND AND PACK
  logic [25:0]       normalized;   // below the leading one
  logic [22:0]       fraction;
  logic              guard;
  logic              sticky;
  logic signed [9:0] exponent;
  logic              round_up;
  logic [30:0]       rounded;

  assign normalized = 26'(stage3_total[26:0] << stage3_leading_zeros);

  assign fraction = stage3_total[27] ? stage3_total[26:4] : normalized[25:3];
  assign guard = stage3_total[27] ? stage3_total[3] : normalized[2];
  assign sticky = stage3_total[27] ? (stage3_total[2:0] != 3'd0) : (normalized[1:0] != 2'd0);
  assign exponent = stage3_total[27] ? $signed({2'b00, stage3_exponent}) + 10'sd1 : $signed({2'b00, stage3_exponent}) - $signed({5'd0, stage3_leading_zeros});

  // A carry out of the fraction moves into the exponent, and from 254 it gives the infinity encoding.
  assign round_up = guard & (sticky | fraction[0]);
  assign rounded = {exponent[7:0], fraction} + {30'd0, round_up};

  always_ff @(posedge core_clk) begin
    if (stage3_nan) begin
      sum <= 32'h7FC0_0000;
    end else if (stage3_infinite) begin
      sum <= {stage3_infinite_sign, 8'hFF, 23'd0};
    end else if (stage3_cancel) begin
      sum <= 32'd0;
    end else if (exponent <= 10'sd0) begin
      sum <= {stage3_sign, 31'd0};
    end else if (exponent >= 10'sd255) begin
      sum <= {stage3_sign, 8'hFF, 23'd0};
    end else begin
      sum <= {stage3_sign, rounded};
    end
  end

endmodule

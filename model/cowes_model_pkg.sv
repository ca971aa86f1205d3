package cowes_model_pkg;

  // The heavy functions carry a pragma that keeps them out of line, because Verilator
  // would otherwise copy the whole model into every caller.

  typedef logic [15:0] bf16_t;
  typedef logic [31:0] fp32_t;

  localparam fp32_t FP32_NAN = 32'h7fc0_0000;
  localparam bf16_t BF16_NAN = 16'h7fc0;
  localparam int    MAX_LENGTH = 1024;

  // Activation kinds
  localparam int ACT_NORMAL = 0;
  localparam int ACT_FLUSH = 1;      // subnormals and signed zeros
  localparam int ACT_INFINITE = 2;   // one infinity in the first slice
  localparam int ACT_NAN = 3;        // one signalling NaN in the first slice
  localparam int ACT_LARGE = 4;      // accumulators overflow
  localparam int ACT_TINY = 5;       // products underflow
  localparam int ACT_CANCEL = 6;     // sums that cancel down to their rounding errors
  localparam int ACT_OVERFLOW = 7;   // positive, deltas overflow to infinity
  localparam int ACT_ZERO = 8;       // zeros and subnormals of either sign

  typedef struct {
    int          lane;
    int          group;
    logic [7:0]  members;
    int          scale;
    int          input_length;
    int          output_length;
    logic [32:0] a_base;
    logic [32:0] b_base;
    logic [31:0] act_seed;
    int          act_kind;
    logic [31:0] mem_seed;     // host memory contents
    logic [3:0]  window;
  } token_t;

  // FP32 CLASSES
  function automatic logic fp32_is_nan(fp32_t value);
    return value[30:23] == 8'hff && value[22:0] != 0;
  endfunction

  function automatic logic fp32_is_inf(fp32_t value);
    return value[30:23] == 8'hff && value[22:0] == 0;
  endfunction

  function automatic logic fp32_is_zero(fp32_t value);
    return value[30:0] == 0;
  endfunction

  function automatic fp32_t fp32_flush(fp32_t value);
    if (value[30:23] == 0)
      return {value[31], 31'b0};
    return value;
  endfunction

  // BF16 MULTIPLY
  function automatic fp32_t bf16_mul(bf16_t a, bf16_t b);
    /* verilator no_inline_task */
    fp32_t       x;
    fp32_t       y;
    logic        sign;
    logic [15:0] product;
    logic [22:0] fraction;
    int          exponent;

    x = fp32_flush({a, 16'b0});
    y = fp32_flush({b, 16'b0});
    sign = a[15] ^ b[15];
    if (fp32_is_nan(x) || fp32_is_nan(y))
      return FP32_NAN;
    if (fp32_is_inf(x) || fp32_is_inf(y)) begin
      if (fp32_is_zero(x) || fp32_is_zero(y))
        return FP32_NAN;
      return {sign, 8'hff, 23'b0};
    end
    if (fp32_is_zero(x) || fp32_is_zero(y))
      return {sign, 31'b0};

    product = 16'({1'b1, x[22:16]}) * 16'({1'b1, y[22:16]});
    exponent = int'(x[30:23]) + int'(y[30:23]) - 127;
    if (product[15]) begin
      exponent = exponent + 1;
      fraction = {product[14:0], 8'b0};
    end else begin
      fraction = {product[13:0], 9'b0};
    end

    if (exponent < 1)
      return {sign, 31'b0};
    if (exponent > 254)
      return {sign, 8'hff, 23'b0};
    return {sign, exponent[7:0], fraction};
  endfunction

  // FP32 ADD
  // The smaller operand is aligned to the larger one with 26 extra low bits. Bits
  // shifted out beyond that are kept as a sticky bit in bit 0, which is at least 25
  // bits below any rounding position.
  function automatic fp32_t fp32_add(fp32_t a, fp32_t b);
    /* verilator no_inline_task */
    fp32_t       x;
    fp32_t       y;
    fp32_t       larger;
    fp32_t       smaller;
    logic [63:0] larger_mantissa;
    logic [63:0] smaller_mantissa;
    logic [63:0] sum;
    logic [63:0] mask;
    logic [63:0] remainder;
    logic [63:0] half;
    logic [63:0] mantissa;
    int          shift;
    int          top;
    int          exponent;

    x = fp32_flush(a);
    y = fp32_flush(b);
    if (fp32_is_nan(x) || fp32_is_nan(y))
      return FP32_NAN;
    if (fp32_is_inf(x) && fp32_is_inf(y))
      return (x[31] != y[31]) ? FP32_NAN : x;
    if (fp32_is_inf(x))
      return x;
    if (fp32_is_inf(y))
      return y;
    if (fp32_is_zero(x) && fp32_is_zero(y))
      return {x[31] & y[31], 31'b0};
    if (fp32_is_zero(x))
      return y;
    if (fp32_is_zero(y))
      return x;

    if (x[30:0] >= y[30:0]) begin
      larger = x;
      smaller = y;
    end else begin
      larger = y;
      smaller = x;
    end

    shift = int'(larger[30:23]) - int'(smaller[30:23]);
    larger_mantissa = 64'({1'b1, larger[22:0]}) << 26;
    smaller_mantissa = 64'({1'b1, smaller[22:0]}) << 26;
    if (shift >= 50) begin
      smaller_mantissa = 64'd1;
    end else if (shift > 0) begin
      mask = (64'd1 << shift) - 64'd1;
      remainder = smaller_mantissa & mask;
      smaller_mantissa = smaller_mantissa >> shift;
      if (remainder != 0)
        smaller_mantissa[0] = 1'b1;
    end

    if (larger[31] == smaller[31])
      sum = larger_mantissa + smaller_mantissa;
    else
      sum = larger_mantissa - smaller_mantissa;
    if (sum == 0)
      return 32'h0000_0000;

    top = 63;
    while (!sum[top])
      top = top - 1;
    exponent = int'(larger[30:23]) + top - 49;
    if (exponent < 1)
      return {larger[31], 31'b0};

    if (top > 23) begin
      shift = top - 23;
      mask = (64'd1 << shift) - 64'd1;
      remainder = sum & mask;
      half = 64'd1 << (shift - 1);
      mantissa = sum >> shift;
      if (remainder > half || (remainder == half && mantissa[0]))
        mantissa = mantissa + 64'd1;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        exponent = exponent + 1;
      end
    end else begin
      mantissa = sum << (23 - top);
    end

    if (exponent > 254)
      return {larger[31], 8'hff, 23'b0};
    return {larger[31], exponent[7:0], mantissa[22:0]};
  endfunction

  // BF16 ROUNDING
  function automatic bf16_t bf16_round(fp32_t value);
    fp32_t x;
    bf16_t upper;

    if (fp32_is_nan(value))
      return BF16_NAN;
    x = fp32_flush(value);
    upper = x[31:16];
    if (x[30:23] == 8'hff)
      return upper;
    if (x[15:0] > 16'h8000 || (x[15:0] == 16'h8000 && upper[0]))
      upper = upper + 16'd1;
    return upper;
  endfunction

  function automatic bf16_t bf16_scale(fp32_t value, int scale);
    fp32_t x;
    int    exponent;

    if (fp32_is_nan(value))
      return BF16_NAN;
    x = fp32_flush(value);
    if (fp32_is_inf(x))
      return x[31:16];
    if (fp32_is_zero(x))
      return {x[31], 15'b0};

    exponent = int'(x[30:23]) + scale;
    if (exponent < 1)
      return {x[31], 15'b0};
    if (exponent > 254)
      return {x[31], 15'h7f80};
    return bf16_round({x[31], exponent[7:0], x[22:0]});
  endfunction

  // HOST MEMORY
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9e37_79b9_7f4a_7c15;
    z = (z ^ (z >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    z = (z ^ (z >> 27)) * 64'h94d0_49bb_1331_11eb;
    return z ^ (z >> 31);
  endfunction

  // Seeds with bit 31 set also place subnormal weights, and with bit 30 set spread the
  // weights from 2**-23 to 2**5 so that products overflow. Seeds with bit 29 set hold
  // positive weights, and below row address 2**32 powers of two that depend only on the
  // accumulator, so that activations that cancel also cancel in every accumulator. Seeds
  // with bit 23 set make one weight in 32 an infinity from row address 2**32 upward, where
  // the up-projection rows lie, so that each delta meets at most a few of them.
  function automatic bf16_t weight_value(logic [15:0] bits, logic [31:0] seed, logic [36:0] row, int column);
    if (seed[29] && !row[32])
      return {1'b0, 8'd126 + 8'(2'(row[1:0] + 2'(column))), 7'b0};
    if (seed[29])
      return {1'b0, 8'd125 + 8'(bits[13:12]), bits[6:0]};
    if (bits[11:7] == 5'd0)
      return {bits[15], 15'b0};
    if (seed[23] && row[32] && bits[11:7] == 5'd1)
      return {bits[15], 15'h7f80};
    if (seed[31] && bits[11:7] == 5'd1)
      return {bits[15], 8'h00, bits[6:0] | 7'h01};
    if (seed[30])
      return {bits[15], 8'd104 + 8'({bits[14:12], 2'b00}), bits[6:0]};
    return {bits[15], 8'd118 + 8'(bits[14:12]), bits[6:0]};
  endfunction

  // Row of host memory at AXI byte address {row, 3'b0}
  function automatic logic [63:0] host_row(logic [31:0] seed, logic [36:0] row);
    /* verilator no_inline_task */
    logic [63:0] bits;
    logic [63:0] weights;

    bits = mix64(64'(row) ^ mix64({32'b0, seed}));
    for (int c = 0; c < 4; c++)
      weights[16*c +: 16] = weight_value(bits[16*c +: 16], seed, row, c);
    return weights;
  endfunction

  // ACTIVATIONS
  // A cancelling token repeats a pattern of eight elements, a, t, b, -b, -a, c, -c, u. The
  // sum a + t, with low bits set, meets b one to three binades above it, and -b and -a then
  // leave t with the rounding error of that addition. c quantizes the residual, and u is
  // small enough to keep it from cancelling to zero.
  function automatic bf16_t act_value(logic [31:0] seed, int kind, int index);
    /* verilator no_inline_task */
    logic [63:0] bits;
    logic [63:0] pattern;
    bf16_t       normal;
    logic [7:0]  exponent;

    bits = mix64({seed, 32'(index)});
    normal = {bits[15], 8'd123 + 8'(bits[14:12]), bits[6:0]};
    case (kind)
      ACT_FLUSH: begin
        if (bits[18:16] == 3'd0)
          return {bits[15], 8'h00, bits[6:0] | 7'h01};
        if (bits[19:16] == 4'd1)
          return {bits[15], 15'b0};
      end
      ACT_INFINITE: begin
        if (index == int'(seed[5:0]))
          return {bits[15], 15'h7f80};
      end
      ACT_NAN: begin
        if (index == int'(seed[5:0]))
          return {bits[15], 8'hff, 7'h01 | bits[6:0]};
      end
      ACT_LARGE: return {bits[15], 8'd250 + 8'(bits[14:12] & 3'd3), bits[6:0]};
      ACT_TINY: return {bits[15], 8'd1 + 8'(bits[14:12]), bits[6:0]};
      ACT_CANCEL: begin
        pattern = mix64({seed ^ 32'h00c0_ffee, 32'(index / 8)});
        exponent = 8'd120 + 8'(pattern[2:0]);
        case (index % 8)
          0: return {pattern[3], exponent, pattern[14:8]};
          1: return {pattern[4], exponent - 8'd16 - 8'(pattern[18:16]), pattern[30:24]};
          2: return {pattern[5], exponent + 8'd1 + 8'(pattern[20:19] % 2'd3), pattern[38:32]};
          3: return {!pattern[5], exponent + 8'd1 + 8'(pattern[20:19] % 2'd3), pattern[38:32]};
          4: return {!pattern[3], exponent, pattern[14:8]};
          5: return {pattern[6], exponent - 8'd1 - 8'(pattern[22:21]), pattern[46:40]};
          6: return {!pattern[6], exponent - 8'd1 - 8'(pattern[22:21]), pattern[46:40]};
          default: return {pattern[7], exponent - 8'd18 - 8'(pattern[25:23]), pattern[54:48]};
        endcase
      end
      ACT_OVERFLOW: return {1'b0, 8'd242 + 8'(bits[13:12] % 2'd3), bits[6:0]};
      ACT_ZERO: return {bits[15], 8'h00, bits[18:16] == 3'd0 ? bits[6:0] | 7'h01 : 7'h00};
      default: ;
    endcase
    return normal;
  endfunction

  // TOKEN
  function automatic void token_deltas(input token_t token, output bf16_t delta[MAX_LENGTH]);
    /* verilator no_inline_task */
    fp32_t       accumulator[16];
    bf16_t       hidden[16];
    bf16_t       x;
    logic [63:0] row;
    logic [32:0] address;

    for (int i = 0; i < MAX_LENGTH; i++)
      delta[i] = 16'h0;

    // Down-projection
    for (int i = 0; i < 16; i++)
      accumulator[i] = 32'h0;
    for (int n = 0; n < 4 * token.input_length; n++) begin
      address = token.a_base + 33'(n);
      row = host_row(token.mem_seed, {token.window, address});
      x = act_value(token.act_seed, token.act_kind, n / 4);
      for (int c = 0; c < 4; c++)
        accumulator[4 * (n % 4) + c] = fp32_add(accumulator[4 * (n % 4) + c], bf16_mul(row[16*c +: 16], x));
    end
    for (int i = 0; i < 16; i++)
      hidden[i] = bf16_round(accumulator[i]);

    // Up-projection
    for (int block = 0; block < token.output_length / 16; block++) begin
      for (int i = 0; i < 16; i++)
        accumulator[i] = 32'h0;
      for (int n = 0; n < 64; n++) begin
        address = token.b_base + 33'(64 * block + n);
        row = host_row(token.mem_seed, {token.window, address});
        for (int c = 0; c < 4; c++)
          accumulator[4 * (n % 4) + c] = fp32_add(accumulator[4 * (n % 4) + c], bf16_mul(row[16*c +: 16], hidden[n / 4]));
      end
      for (int i = 0; i < 16; i++)
        delta[16 * block + i] = bf16_scale(accumulator[i], token.scale);
    end
  endfunction

endpackage

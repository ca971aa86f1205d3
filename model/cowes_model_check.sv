module cowes_model_check;
  import cowes_model_pkg::*;

  // Operations: 0 multiply, 1 add, 2 round, 3 scale
  task automatic run_vectors(string path);
    int          file;
    int          count;
    int          operation;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] result;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("MODEL ERROR cannot open %s", path);
      return;
    end
    while (!$feof(file)) begin
      count = $fscanf(file, "%d %h %h\n", operation, a, b);
      if (count != 3)
        break;
      case (operation)
        0: result = bf16_mul(a[15:0], b[15:0]);
        1: result = fp32_add(a, b);
        2: result = 32'(bf16_round(a));
        3: result = 32'(bf16_scale(a, int'(signed'(b))));
        default: result = 32'hxxxx_xxxx;
      endcase
      $display("V %0d %08h %08h %08h", operation, a, b, result);
    end
    $fclose(file);
  endtask

  task automatic dump_token(int number, token_t token);
    bf16_t delta[MAX_LENGTH];

    token_deltas(token, delta);
    $display("T %0d %0d %0d %0d", number, token.scale, token.input_length, token.output_length);
    for (int n = 0; n < 4 * token.input_length; n++)
      $display("A %0d %016h", number, host_row(token.mem_seed, {token.window, token.a_base + 33'(n)}));
    for (int k = 0; k < token.input_length; k++)
      $display("X %0d %04h", number, act_value(token.act_seed, token.act_kind, k));
    for (int n = 0; n < 4 * token.output_length; n++)
      $display("B %0d %016h", number, host_row(token.mem_seed, {token.window, token.b_base + 33'(n)}));
    for (int i = 0; i < token.output_length; i++)
      $display("D %0d %04h", number, delta[i]);
  endtask

  // TOKENS
  task automatic run_tokens();
    token_t token;
    int     kinds[8] = '{ACT_NORMAL, ACT_FLUSH, ACT_NORMAL, ACT_LARGE, ACT_INFINITE, ACT_NAN, ACT_TINY, ACT_LARGE};
    int     scales[8] = '{-3, -127, 121, 0, 5, 0, 110, -20};

    for (int i = 0; i < 8; i++) begin
      token.lane = 0;
      token.group = 0;
      token.members = 8'h01;
      token.scale = scales[i];
      token.input_length = (i == 0) ? 256 : 64;
      token.output_length = (i == 0) ? 48 : 16;
      token.a_base = 33'h0_1234_5600 + 33'(i * 4096);
      token.b_base = 33'h1_0000_0000 + 33'(i * 4096);
      token.act_seed = 32'h5eed_0000 + 32'(i * 7919);
      token.act_kind = kinds[i];
      token.mem_seed = (i == 1) ? 32'h8000_0011 : (i >= 6) ? 32'h4000_0011 + 32'(i) : 32'h0000_0011 + 32'(i);
      token.window = 4'(i + 3);
      dump_token(i, token);
    end
  endtask

  initial begin
    string path;

    if ($value$plusargs("vectors=%s", path))
      run_vectors(path);
    if ($test$plusargs("tokens"))
      run_tokens();
    $display("MODEL DONE");
  end

endmodule

// Multiply-accumulate datapath of the lane, from buffered rows to the delta register.
module lane_mac
  import cowes_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,
  input  logic                     start,
  input  logic [11:0]              down_last,      // last down-projection row
  input  logic [11:0]              up_last,        // last up-projection row
  input  logic [7:0]               scale,

  // RETURN BUFFER
  input  logic                     head_valid,
  input  logic                     next_valid,
  input  logic [63:0]              head_data,
  input  logic [63:0]              next_data,
  output logic                     pop,

  // SLICE BUFFER
  input  logic                     first_present,
  input  logic                     second_present,
  input  logic [15:0]              slice_data,
  output logic                     slice_next,
  output logic [5:0]               slice_element,
  output logic                     release_slice,

  // DELTA LINK
  input  logic                     delta_grant,
  output logic                     delta_request,
  output logic                     delta_valid,
  output logic                     delta_last,
  output logic [63:0]              delta_data,
  output logic                     done
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    DRAIN,
    ROUND
  } state_t;

  state_t                    state;
  logic                      phase_up;
  logic                      busy;
  logic                      fire;
  logic                      phase_end;
  logic                      token_end;
  logic [1:0]                round_step;
  logic                      round_delta;
  logic                      round_last;
  logic                      delta_full;
  logic                      sending;
  logic [RANK-1:0][15:0]     h;
  logic [RANK-1:0][31:0]     accumulator;

  // FEED
  logic [COLUMNS-1:0]        feed_valid;
  logic [COLUMNS-1:0][15:0]  feed_weight;
  logic [COLUMNS-1:0][15:0]  feed_operand;
  logic [COLUMNS-1:0][3:0]   feed_index;
  logic [COLUMNS-1:0]        take;
  logic [COLUMNS-1:0][15:0]  weight;
  logic [COLUMNS-1:0][15:0]  operand;
  logic [COLUMNS-1:0][3:0]   index;

  if (COLUMNS == 4) begin : g_four
    // One row per cycle, column c adding weight c into accumulator 4*(n mod 4)+c.
    logic [11:0] offset;

    assign fire = (state == RUN) & head_valid & (phase_up | first_present);
    assign pop = fire;
    assign phase_end = fire & ((offset == (phase_up ? up_last : down_last)) | (phase_up & (offset[5:0] == 6'd63)));
    assign token_end = phase_up & (offset == up_last);
    assign release_slice = fire & !phase_up & (offset[7:0] == 8'hFF);
    assign slice_next = 1'b0;
    assign slice_element = offset[7:2];

    for (genvar c = 0; c < 4; c++) begin : g_column
      assign take[c] = fire;
      assign weight[c] = head_data[16 * c +: 16];
      assign operand[c] = phase_up ? h[offset[5:2]] : slice_data;
      assign index[c] = {offset[1:0], 2'(c)};
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n || start) begin
        offset <= '0;
      end else if (fire) begin
        offset <= (phase_end & !phase_up) ? '0 : offset + 12'd1;
      end
    end

  end else begin : g_three
    // Three products per cycle in row order, so a cycle may take the ends of two rows.
    logic [13:0] product;
    logic [13:0] left;          // products after the first one of this cycle
    logic [1:0]  count;
    logic [2:0]  row_reach;
    logic        slice_end;
    logic        need_next;
    logic        load;
    logic [15:0] held;
    logic [5:0]  read_index;    // k of the operand read
    logic        beyond;        // read_index lies in the slice after the oldest
    logic [15:0] read_operand;
    logic [2:0]  use_read;
    logic        advance;

    assign count = (left > 14'd1) ? 2'd3 : 2'(left) + 2'd1;
    assign row_reach = {1'b0, product[1:0]} + {1'b0, count};
    assign slice_end = !phase_up & (&product[9:2]);
    assign need_next = row_reach > 3'd4;

    assign fire = (state == RUN) & head_valid & (!need_next | next_valid) & (phase_up | (first_present & (!(slice_end & need_next) | second_present)));
    assign pop = fire & row_reach[2];
    assign phase_end = fire & (left < 14'd3);
    assign token_end = phase_up & ({product[13:8], 8'hFF} == {up_last, 2'b11});
    assign release_slice = fire & slice_end & row_reach[2];

    // The products of one cycle use x[k] and x[k+1] at most, so the operand of the last product taken is held and x[k+1] is read.
    assign slice_next = beyond;
    assign slice_element = read_index;
    assign read_operand = phase_up ? h[read_index[3:0]] : slice_data;
    assign advance = fire & use_read[count - 2'd1];

    for (genvar c = 0; c < 3; c++) begin : g_column
      logic [4:0] position;
      logic [2:0] reach;

      assign position = product[4:0] + 5'(c);
      assign reach = {1'b0, product[1:0]} + 3'(c);
      assign take[c] = fire & (2'(c) < count);
      assign weight[c] = reach[2] ? next_data[16 * reach[1:0] +: 16] : head_data[16 * reach[1:0] +: 16];
      assign use_read[c] = position[4] == read_index[0];
      assign operand[c] = use_read[c] ? read_operand : held;
      assign index[c] = position[3:0];
    end

    always_ff @(posedge core_clk) begin
      if (advance) begin
        held <= read_operand;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n || start || phase_end) begin
        read_index <= '0;
        beyond <= 1'b0;
      end else begin
        if (advance) begin
          read_index <= read_index + 6'd1;
        end
        if (release_slice) begin
          beyond <= 1'b0;
        end else if (advance && !phase_up && read_index == 6'd63) begin
          beyond <= 1'b1;
        end
      end
    end

    // The active lengths load together with start, so the product count is set one cycle later, before any row can have returned.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        load <= 1'b0;
      end else begin
        load <= start;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n || start) begin
        product <= '0;
        left <= '0;
      end else if (load) begin
        left <= {down_last, 2'b11};
      end else if (fire) begin
        product <= (phase_end & !phase_up) ? '0 : product + 14'(count);
        left <= phase_end ? 14'd255 : left - 14'(count);
      end
    end

  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      feed_valid <= '0;
    end else begin
      feed_valid <= take;
    end
  end

  always_ff @(posedge core_clk) begin
    feed_weight <= weight;
    feed_operand <= operand;
    feed_index <= index;
  end

  // MULTIPLY AND ACCUMULATE
  logic [COLUMNS-1:0]            product_valid;
  logic [COLUMNS-1:0][3:0]       product_index;
  logic [COLUMNS-1:0][31:0]      product_value;
  logic [COLUMNS-1:0][3:0]       add_valid;
  logic [COLUMNS-1:0][3:0][3:0]  add_index;
  logic [COLUMNS-1:0][31:0]      sum;
  logic [COLUMNS-1:0]            sum_valid;
  logic [COLUMNS-1:0][3:0]       sum_index;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      product_valid <= '0;
    end else begin
      product_valid <= feed_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    product_index <= feed_index;
  end

  for (genvar c = 0; c < COLUMNS; c++) begin : g_mac
    logic [31:0] addend;

    bf16_multiply u_multiply (
      .core_clk,
      .a       (feed_weight[c]),
      .b       (feed_operand[c]),
      .product (product_value[c])
    );

    // With four columns a row four rows back may leave the adder in this very cycle, so its sum is taken from the adder output.
    if (COLUMNS == 4) begin : g_forward
      assign addend = (sum_valid[c] & (sum_index[c] == product_index[c])) ? sum[c] : accumulator[product_index[c]];
    end else begin : g_direct
      assign addend = accumulator[product_index[c]];
    end

    fp32_add u_add (
      .core_clk,
      .a   (addend),
      .b   (product_value[c]),
      .sum (sum[c])
    );

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        add_valid[c] <= '0;
      end else begin
        add_valid[c] <= {add_valid[c][2:0], product_valid[c]};
      end
    end

    always_ff @(posedge core_clk) begin
      add_index[c] <= {add_index[c][2:0], product_index[c]};
    end

    assign sum_valid[c] = add_valid[c][3];
    assign sum_index[c] = add_index[c][3];
  end

  assign busy = (feed_valid != '0) | (product_valid != '0) | (add_valid != '0);

  // ACCUMULATORS
  logic clear;

  assign clear = start | ((state == ROUND) & (round_step == 2'd3));

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < RANK; i++) begin
      if (clear) begin
        accumulator[i] <= 32'd0;
      end else begin
        for (int c = 0; c < COLUMNS; c++) begin
          if (sum_valid[c] && sum_index[c] == 4'(i)) begin
            accumulator[i] <= sum[c];
          end
        end
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      phase_up <= 1'b0;
      round_step <= '0;
      round_delta <= 1'b0;
      round_last <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            phase_up <= 1'b0;
          end
        end
        RUN: begin
          if (phase_end) begin
            state <= DRAIN;
            round_delta <= phase_up;
            round_last <= token_end;
          end
        end
        DRAIN: begin
          if (!busy && !(round_delta && (delta_full || sending))) begin
            state <= ROUND;
            round_step <= '0;
          end
        end
        ROUND: begin
          round_step <= round_step + 2'd1;
          if (round_step == 2'd3 && round_last) begin
            state <= IDLE;
          end else if (round_step == 2'd3) begin
            state <= RUN;
            phase_up <= 1'b1;
          end
        end
      endcase
    end
  end

  // ROUNDING
  logic [3:0][15:0] rounded;
  logic [1:0]       land_valid;
  logic [1:0][1:0]  land_step;
  logic [1:0]       land_delta;
  logic [1:0]       land_last;

  for (genvar c = 0; c < 4; c++) begin : g_round
    fp32_to_bf16 u_round (
      .core_clk,
      .value  (accumulator[4 * round_step + c]),
      .scale  (round_delta ? scale : 8'd0),
      .result (rounded[c])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      land_valid <= '0;
    end else begin
      land_valid <= {land_valid[0], state == ROUND};
    end
  end

  always_ff @(posedge core_clk) begin
    land_step <= {land_step[0], round_step};
    land_delta <= {land_delta[0], round_delta};
    land_last <= {land_last[0], round_last};
  end

  // H AND DELTA REGISTERS
  // Group g of h is written three cycles after it is read, which is before row 16*g of the up-projection can be taken.
  logic [3:0][63:0] delta;             // four link words
  logic             delta_token_last;

  for (genvar group = 0; group < 4; group++) begin : g_h
    always_ff @(posedge core_clk) begin
      if (land_valid[1] && !land_delta[1] && land_step[1] == 2'(group)) begin
        h[4 * group +: 4] <= rounded;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (land_valid[1] && land_delta[1]) begin
      delta[land_step[1]] <= rounded;
    end
    if (land_valid[1] && land_delta[1] && land_step[1] == 2'd3) begin
      delta_token_last <= land_last[1];
    end
  end

  // DELTA LINK
  logic [1:0] send_word;
  logic [1:0] word;
  logic       grant;

  assign grant = delta_grant & delta_full;
  assign word = grant ? 2'd0 : send_word;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      delta_full <= 1'b0;
      sending <= 1'b0;
      send_word <= '0;
      delta_valid <= 1'b0;
      delta_last <= 1'b0;
      done <= 1'b0;
    end else begin
      if (land_valid[1] && land_delta[1] && land_step[1] == 2'd3) begin
        delta_full <= 1'b1;
      end else if (grant) begin
        delta_full <= 1'b0;
      end
      if (grant) begin
        sending <= 1'b1;
        send_word <= 2'd1;
      end else if (sending) begin
        sending <= send_word != 2'd3;
        send_word <= send_word + 2'd1;
      end
      delta_valid <= grant | sending;
      delta_last <= (grant | sending) & delta_token_last;
      done <= sending & (send_word == 2'd3) & delta_token_last;
    end
  end

  always_ff @(posedge core_clk) begin
    if (grant || sending) begin
      delta_data <= delta[word];
    end
  end

  assign delta_request = delta_full;

endmodule

// Lane of cowes-gemv, from activations and cached rows to delta beats.
module lane
  import cowes_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,

  // ROW REQUESTS AND RETURNS
  output logic             req_valid,
  output logic [ROW_W-1:0] req_row,
  output logic             req_epoch,
  input  logic             ret_valid,
  input  logic             ret_miss,
  input  logic             ret_epoch,
  input  logic [63:0]      ret_data,
  input  logic             wake_valid,

  // ACTIVATION LINK
  input  logic             act_valid,
  input  logic             act_config,
  input  logic [63:0]      act_data,
  output logic             act_ready,
  output logic             act_armed,
  input  logic             act_start,
  output logic             act_idle,

  // DELTA LINK
  output logic             delta_request,
  input  logic             delta_grant,
  output logic             delta_valid,
  output logic             delta_last,
  output logic             delta_stats,
  output logic [63:0]      delta_data
);

  // INPUT REGISTERS
  logic        ret_valid_q;
  logic        ret_miss_q;
  logic        ret_epoch_q;
  logic [63:0] ret_data_q;
  logic        wake_q;
  logic        act_valid_q;
  logic        act_config_q;
  logic [63:0] act_data_q;
  logic        act_start_q;
  logic        delta_grant_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ret_valid_q <= 1'b0;
      wake_q <= 1'b0;
      act_valid_q <= 1'b0;
      act_start_q <= 1'b0;
      delta_grant_q <= 1'b0;
    end else begin
      ret_valid_q <= ret_valid;
      wake_q <= wake_valid;
      act_valid_q <= act_valid;
      act_start_q <= act_start;
      delta_grant_q <= delta_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    ret_miss_q <= ret_miss;
    ret_epoch_q <= ret_epoch;
    ret_data_q <= ret_data;
    act_config_q <= act_config;
    act_data_q <= act_data;
  end

  // PENDING CONFIGURATION
  logic             config_word;
  logic             data_word;
  logic [1:0]       config_count;
  logic             pending_full;
  logic [7:0]       pending_scale;
  logic [10:0]      pending_input_length;
  logic [10:0]      pending_output_length;
  logic [ROW_W-1:0] pending_a_base;
  logic [ROW_W-1:0] pending_b_base;

  logic             stats_word;

  // A statistics packet is a single word, so it must not advance the word count of a configuration.
  assign stats_word = act_valid_q & act_config_q & (config_count == 2'd0) & (act_data_q[3:0] == CFG_STATS);
  assign config_word = act_valid_q & act_config_q & !stats_word;
  assign data_word = act_valid_q & !act_config_q;

  always_ff @(posedge core_clk) begin
    if (config_word && config_count == 2'd0) begin
      pending_scale <= act_data_q[31:24];
      pending_input_length <= act_data_q[42:32];
      pending_output_length <= act_data_q[53:43];
    end
    if (config_word && config_count == 2'd1) begin
      pending_a_base <= act_data_q[ROW_W-1:0];
    end
    if (config_word && config_count == 2'd2) begin
      pending_b_base <= act_data_q[ROW_W-1:0];
    end
  end

  // ACTIVE CONFIGURATION
  logic             start;
  logic             done;
  logic             active;
  logic             credits_full;
  logic             first_present;
  logic             armed;
  logic [7:0]       active_scale;
  logic [11:0]      active_down_last;
  logic [11:0]      active_up_last;
  logic [ROW_W-1:0] active_a_base;
  logic [ROW_W-1:0] active_b_base;

  // A start pulse that reaches a lane which is not armed is ignored.
  assign armed = !active & credits_full & pending_full & first_present;
  assign start = act_start_q & armed;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      config_count <= '0;
      pending_full <= 1'b0;
      active <= 1'b0;
      act_armed <= 1'b0;
      act_idle <= 1'b0;
    end else begin
      if (config_word) begin
        config_count <= (config_count == 2'd2) ? 2'd0 : config_count + 2'd1;
      end
      if (config_word && config_count == 2'd2) begin
        pending_full <= 1'b1;
      end else if (start) begin
        pending_full <= 1'b0;
      end
      if (start) begin
        active <= 1'b1;
      end else if (done) begin
        active <= 1'b0;
      end
      act_armed <= armed & !start;
      act_idle <= !active & credits_full & !start;
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      active_scale <= pending_scale;
      active_down_last <= 12'({pending_input_length, 2'b00} - 13'd1);
      active_up_last <= 12'({pending_output_length, 2'b00} - 13'd1);
      active_a_base <= pending_a_base;
      active_b_base <= pending_b_base;
    end
  end

  // REQUESTS
  logic accept;
  logic miss;
  logic pop;

  lane_request u_request (
    .core_clk,
    .rst_n,
    .start,
    .down_last      (active_down_last),
    .up_last        (active_up_last),
    .a_base         (active_a_base),
    .b_base         (active_b_base),
    .return_valid   (ret_valid_q),
    .return_miss    (ret_miss_q),
    .return_epoch   (ret_epoch_q),
    .wake           (wake_q),
    .release_credit (pop),
    .accept,
    .miss,
    .credits_full,
    .req_valid,
    .req_row,
    .req_epoch
  );

  // RETURN BUFFER
  logic        head_valid;
  logic        next_valid;
  logic [63:0] head_data;
  logic [63:0] next_data;

  lane_return_buffer u_return_buffer (
    .core_clk,
    .rst_n,
    .write      (accept),
    .write_data (ret_data_q),
    .pop,
    .head_valid,
    .next_valid,
    .head_data,
    .next_data
  );

  // SLICE BUFFER
  logic        second_present;
  logic        release_slice;
  logic        slice_next;
  logic [5:0]  slice_element;
  logic [15:0] slice_data;

  lane_slice_buffer u_slice_buffer (
    .core_clk,
    .rst_n,
    .word_valid     (data_word),
    .word_data      (act_data_q),
    .release_slice,
    .read_next      (slice_next),
    .read_element   (slice_element),
    .read_data      (slice_data),
    .first_present,
    .second_present,
    .act_ready
  );

  // MULTIPLY AND ACCUMULATE
  logic        mac_request;
  logic        mac_valid;
  logic        mac_last;
  logic [63:0] mac_data;

  lane_mac u_mac (
    .core_clk,
    .rst_n,
    .start,
    .down_last      (active_down_last),
    .up_last        (active_up_last),
    .scale          (active_scale),
    .head_valid,
    .next_valid,
    .head_data,
    .next_data,
    .pop,
    .first_present,
    .second_present,
    .slice_data,
    .slice_next,
    .slice_element,
    .release_slice,
    .delta_grant    (delta_grant_q),
    .delta_request  (mac_request),
    .delta_valid    (mac_valid),
    .delta_last     (mac_last),
    .delta_data     (mac_data),
    .done
  );

  // STATISTICS
  logic        stats_request;
  logic        stats_sending;
  logic [63:0] stats_data;

  lane_stats u_stats (
    .core_clk,
    .rst_n,
    .start,
    .down_last      (active_down_last),
    .request_issued (req_valid),
    .return_valid   (ret_valid_q),
    .accept,
    .miss           (miss),
    .token_done     (done),
    .stats_request  (stats_word),
    .grant          (delta_grant_q & !mac_request),
    .request        (stats_request),
    .sending        (stats_sending),
    .word           (stats_data)
  );

  // DELTA LINK
  // The delta register goes first; a statistics beat waits for a grant while no delta beat is waiting.
  assign delta_request = mac_request | stats_request;
  assign delta_valid = mac_valid | stats_sending;
  assign delta_last = mac_last | stats_sending;
  assign delta_stats = stats_sending;
  assign delta_data = stats_sending ? stats_data : mac_data;

endmodule

// Start of armed lanes, together with the other lanes of their start group.
module start_group
  import cowes_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        rst_n,

  // LANES
  input  logic [LANES-1:0]            act_armed,
  output logic [LANES-1:0]            act_start,

  // INGRESS
  input  logic [LANES-1:0]            pending,
  input  logic [LANES-1:0]            config_load,
  input  logic [2:0]                  config_group,
  input  logic [LANES-1:0]            config_members,
  input  logic                        blocked_valid,
  input  logic [2:0]                  blocked_lane,
  input  logic                        start_hold
);

  localparam int LEAD_W = 4;
  localparam logic signed [LEAD_W-1:0] LEAD_LIMIT = 4'sd7;

  // GROUP OF EACH PENDING SET
  logic [LANES-1:0][2:0]       group_q;
  logic [LANES-1:0][LANES-1:0] members_q;

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (config_load[lane]) begin
        group_q[lane] <= config_group;
        members_q[lane] <= config_members;
      end
    end
  end

  // LANE STATE
  logic [LANES-1:0] armed_q;
  logic [LANES-1:0] fresh_q;   // armed seen low since the last start
  logic [LANES-1:0] ready;
  logic [LANES-1:0] complete;
  logic [LANES-1:0] blocked;
  logic [LANES-1:0] start;

  // A lane keeps act_armed high for a few cycles after its start pulse, so it is started again only once armed has been seen low.
  assign ready = armed_q & pending & fresh_q;

  // PAIR LEADS
  // Each pair of lanes counts the started tokens of one lane that named the other, less those of the other that named
  // the first. A lane's pending token pairs with the member's token at the same count, so a member that is ahead has
  // already started that token alone, and a member that is level starts it now.
  logic [LANES-1:0][LANES-1:0] level;
  logic [LANES-1:0][LANES-1:0] ahead;   // [lane][other], other has started the token paired with lane's

  for (genvar low = 0; low < LANES; low++) begin : g_low
    assign level[low][low] = 1'b1;
    assign ahead[low][low] = 1'b0;

    for (genvar high = low + 1; high < LANES; high++) begin : g_high
      logic signed [LEAD_W-1:0] lead_q;   // tokens of low naming high, less those of high naming low
      logic                     can_raise;
      logic                     can_lower;
      logic                     raise;
      logic                     lower;

      // The lead holds at seven either way, the most that the stream rules allow.
      assign can_raise = members_q[low][high] & (lead_q != LEAD_LIMIT);
      assign can_lower = members_q[high][low] & (lead_q != -LEAD_LIMIT);

      // The registered start keeps the start decision off the lead's update path. A lane that has just started is
      // ready again only once its armed flag has been seen low, so no decision reads the lead in the cycle it lags.
      assign raise = act_start[low] & can_raise & ~(act_start[high] & members_q[high][low]);
      assign lower = act_start[high] & can_lower & ~(act_start[low] & members_q[low][high]);

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          lead_q <= '0;
        end else if (raise) begin
          lead_q <= lead_q + LEAD_W'(1);
        end else if (lower) begin
          lead_q <= lead_q - LEAD_W'(1);
        end
      end

      assign level[low][high] = lead_q == '0;
      assign level[high][low] = lead_q == '0;
      assign ahead[low][high] = lead_q < 0;
      assign ahead[high][low] = lead_q > 0;
    end
  end

  // GROUP COMPLETE
  for (genvar lane = 0; lane < LANES; lane++) begin : g_complete
    logic [LANES-1:0] member_ready;

    for (genvar other = 0; other < LANES; other++) begin : g_member
      assign member_ready[other] = ahead[lane][other]
                                 | (level[lane][other] & ready[other] & members_q[other][lane]
                                    & (group_q[other] == group_q[lane]));
    end

    assign complete[lane] = &(member_ready | ~members_q[lane]);
  end

  // START
  assign blocked = blocked_valid ? LANES'(1) << blocked_lane : '0;
  assign start = start_hold ? '0 : ready & (complete | blocked);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      armed_q <= '0;
      fresh_q <= '0;
      act_start <= '0;
    end else begin
      armed_q <= act_armed;
      fresh_q <= (fresh_q & ~start) | ~armed_q;
      act_start <= start;
    end
  end

endmodule

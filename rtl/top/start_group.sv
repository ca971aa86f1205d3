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
  logic [LANES-1:0] alone_q;   // started alone, no configuration since
  logic [LANES-1:0] ready;
  logic [LANES-1:0] complete;
  logic [LANES-1:0] blocked;
  logic [LANES-1:0] start;
  logic [LANES-1:0] forced;

  // A lane keeps act_armed high for a few cycles after its start pulse, so it is started again only once armed has been seen low.
  assign ready = armed_q & pending & fresh_q;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_complete
    logic [LANES-1:0] member_ready;

    for (genvar other = 0; other < LANES; other++) begin : g_member
      assign member_ready[other] = (alone_q[other] | ready[other]) & (group_q[other] == group_q[lane]);
    end

    assign complete[lane] = &(member_ready | ~members_q[lane]);
  end

  // A lane started alone stays counted as started until its next configuration arrives, so a later round of the
  // group waits for it again.
  assign blocked = blocked_valid ? LANES'(1) << blocked_lane : '0;
  assign start = start_hold ? '0 : ready & (complete | blocked);
  assign forced = start & ~complete;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      armed_q <= '0;
      fresh_q <= '0;
      alone_q <= '0;
      act_start <= '0;
    end else begin
      armed_q <= act_armed;
      fresh_q <= (fresh_q & ~start) | ~armed_q;
      alone_q <= (alone_q & ~config_load) | forced;
      act_start <= start;
    end
  end

endmodule

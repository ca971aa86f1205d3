// Row request generator of the lane with credits and epoch replay.
module lane_request
  import cowes_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [11:0]      down_last,      // last down-projection row
  input  logic [11:0]      up_last,        // last up-projection row
  input  logic [ROW_W-1:0] a_base,
  input  logic [ROW_W-1:0] b_base,
  input  logic             return_valid,
  input  logic             return_miss,
  input  logic             return_epoch,
  input  logic             wake,
  input  logic             release_credit,
  output logic             accept,
  output logic             miss,           // current-epoch miss return
  output logic             credits_full,
  output logic             req_valid,
  output logic [ROW_W-1:0] req_row,
  output logic             req_epoch
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic                issuing;
  logic                issue_up;
  logic [11:0]         issue_offset;
  logic                expect_up;
  logic [11:0]         expect_offset;
  logic                epoch;
  logic                waiting;
  logic                wake_seen;
  logic [CREDIT_W-1:0] credits;

  // RETURN CLASSES
  logic current;
  logic drop;

  assign current = return_valid & (return_epoch == epoch);
  assign accept = current & !return_miss;
  assign miss = current & return_miss;
  assign drop = return_valid & !current;

  // ISSUE
  logic issue;
  logic issue_phase_end;
  logic expect_phase_end;

  assign issue = issuing & !waiting & !miss & (credits != '0);
  assign issue_phase_end = issue_offset == (issue_up ? up_last : down_last);
  assign expect_phase_end = !expect_up & (expect_offset == down_last);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_up <= 1'b0;
      issue_offset <= '0;
      expect_up <= 1'b0;
      expect_offset <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      issue_up <= 1'b0;
      issue_offset <= '0;
      expect_up <= 1'b0;
      expect_offset <= '0;
    end else if (miss) begin
      issuing <= 1'b1;
      issue_up <= expect_up;
      issue_offset <= expect_offset;
    end else begin
      if (issue) begin
        issuing <= !(issue_up & issue_phase_end);
        issue_up <= issue_up | issue_phase_end;
        issue_offset <= issue_phase_end ? '0 : issue_offset + 12'd1;
      end
      if (accept) begin
        expect_up <= expect_up | expect_phase_end;
        expect_offset <= expect_phase_end ? '0 : expect_offset + 12'd1;
      end
    end
  end

  // REPLAY
  // A wake may overtake its miss return, so a wake that finds the lane running is kept for the next miss.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      epoch <= 1'b0;
      waiting <= 1'b0;
      wake_seen <= 1'b0;
    end else if (miss) begin
      epoch <= !epoch;
      waiting <= !(wake_seen | wake);
      wake_seen <= 1'b0;
    end else if (wake) begin
      waiting <= 1'b0;
      wake_seen <= !waiting;
    end
  end

  // CREDITS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(CREDITS);
    end else begin
      credits <= credits - CREDIT_W'(issue) + CREDIT_W'(miss | drop) + CREDIT_W'(release_credit);
    end
  end

  assign credits_full = credits == CREDIT_W'(CREDITS);

  // REQUEST REGISTER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue) begin
      req_row <= (issue_up ? b_base : a_base) + ROW_W'(issue_offset);
      req_epoch <= epoch;
    end
  end

endmodule

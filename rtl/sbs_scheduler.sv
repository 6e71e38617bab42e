// Egress scheduler

module sbs_scheduler
  import sbs_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [FILL_BITS-1:0] egress_fill,
  input  logic                 winner_valid,
  input  logic [SLOT_BITS-1:0] winner_slot,
  input  logic                 bypass_valid,
  input  logic [2:0]           bypass_link,
  input  logic [SLOT_BITS-1:0] bypass_slot,
  output logic                 request,
  output logic                 holding,
  output logic [SLOT_BITS-1:0] held_slot
);

  logic [2:0] phase;
  logic [2:0] phase_next;
  logic       winner_phase;
  logic       issue_phase;
  logic       take_winner;
  logic       take_bypass;
  logic       issue;

  // Count phases
  assign phase_next = reset ? 3'd0 : phase + 1'b1;

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // Decode this link's winner and issue phases a cycle ahead
  always_ff @(posedge clk) begin
    winner_phase <= phase_next == 3'(LINK + 6);
    issue_phase  <= phase_next == 3'(LINK + 7);
  end

  assign take_winner = winner_valid && winner_phase;
  assign take_bypass = bypass_valid && bypass_link == 3'(LINK);
  assign issue       = issue_phase;

  // Ask for a cell while empty and not stopped downstream
  assign request = !holding && egress_fill != FILL_BITS'(FILL_STOP);

  // Hold one cell until the read issue
  always_ff @(posedge clk) begin
    if (reset) begin
      holding <= 1'b0;
    end else if (take_winner || take_bypass) begin
      holding <= 1'b1;
    end else if (issue) begin
      holding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_winner) begin
      held_slot <= winner_slot;
    end else if (take_bypass) begin
      held_slot <= bypass_slot;
    end
  end

  // Check that cells reach the scheduler one at a time
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(take_winner && take_bypass));
      assert (!((take_winner || take_bypass) && holding));
    end
  end

endmodule

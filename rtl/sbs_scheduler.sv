// Egress scheduler

module sbs_scheduler
  import sbs_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [2:0]           phase,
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

  logic take_winner;
  logic take_bypass;
  logic issue;

  // Decode this link's winner, bypass and issue cycles
  assign take_winner = winner_valid && phase == 3'(LINK + 6);
  assign take_bypass = bypass_valid && bypass_link == 3'(LINK);
  assign issue       = phase == 3'(LINK + 7);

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

// Read rotator

module sbs_read_rotator
  import sbs_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic [LINKS-1:0]                 holding,
  input  logic [LINKS-1:0][SLOT_BITS-1:0]  held_slot,
  output logic [BANKS-1:0]                 read_valid,
  output logic [BANKS-1:0][SLOT_BITS-1:0]  read_slot,
  output logic [BANKS-1:0]                 data_valid
);

  localparam int DATA_DELAY = 3;

  logic [2:0]                             phase;
  logic [2:0]                             phase_next;
  logic [LINKS-1:0]                       issue_select;
  logic                                   issue_valid;
  logic [SLOT_BITS-1:0]                   issue_slot;
  logic [DATA_DELAY-1:0][BANKS-1:0]       valid_delay;

  // Count phases
  assign phase_next = reset ? 3'd0 : phase + 1'b1;

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // Decode the link whose read phase is next, a cycle ahead
  for (genvar l = 0; l < LINKS; l++) begin : g_select
    always_ff @(posedge clk) begin
      issue_select[l] <= phase_next == 3'(l + 7);
    end
  end

  always_comb begin
    issue_valid = 1'b0;
    issue_slot  = '0;
    for (int l = 0; l < LINKS; l++) begin
      issue_valid = issue_valid | (issue_select[l] & holding[l]);
      issue_slot  = issue_slot | ({SLOT_BITS{issue_select[l]}} & held_slot[l]);
    end
  end

  // Shift the slot from bank to bank
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[BANKS-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= {read_slot[BANKS-2:0], issue_slot};
  end

  // Follow each bank's read to its data register
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[DATA_DELAY-2:0], read_valid};
    end
  end

  assign data_valid = valid_delay[DATA_DELAY-1];

endmodule

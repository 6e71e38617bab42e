// Read rotator

module sbs_read_rotator
  import sbs_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic [2:0]                       phase,
  input  logic [LINKS-1:0]                 holding,
  input  logic [LINKS-1:0][SLOT_BITS-1:0]  held_slot,
  output logic [BANKS-1:0]                 read_valid,
  output logic [BANKS-1:0][SLOT_BITS-1:0]  read_slot,
  output logic [BANKS-1:0]                 data_valid
);

  localparam int DATA_DELAY = 3;

  logic [2:0]                             issue_link;
  logic [DATA_DELAY-1:0][BANKS-1:0]       valid_delay;

  // Issue the read of the link whose read phase is next
  assign issue_link = phase + 3'd1;

  // Shift the slot from bank to bank
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[BANKS-2:0], holding[issue_link]};
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= {read_slot[BANKS-2:0], held_slot[issue_link]};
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

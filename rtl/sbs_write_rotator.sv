// Write rotator

module sbs_write_rotator
  import sbs_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic [2:0]                                  phase,
  input  logic                                        dispatch_valid,
  input  logic [SLOT_BITS-1:0]                        dispatch_slot,
  input  logic [LINKS-1:0][BEATS-1:0][DATA_BITS-1:0]  aligned_data,
  output logic [BANKS-1:0]                            write_valid,
  output logic [BANKS-1:0][SLOT_BITS-1:0]             write_slot,
  output logic [BANKS-1:0][DATA_BITS-1:0]             write_data
);

  logic [BANKS-1:0][2:0] source_link;

  // Shift the slot from bank to bank
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
    end else begin
      write_valid <= {write_valid[BANKS-2:0], dispatch_valid};
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= {write_slot[BANKS-2:0], dispatch_slot};
  end

  // Route beat b of the link whose write phase is next to bank b
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LINKS-1:0][DATA_BITS-1:0] beat;

    for (genvar i = 0; i < LINKS; i++) begin : g_link
      assign beat[i] = aligned_data[i][b];
    end

    assign source_link[b] = phase + 3'd1 - 3'(b);

    always_ff @(posedge clk) begin
      write_data[b] <= beat[source_link[b]];
    end
  end

endmodule

// Write rotator

module sbs_write_rotator
  import sbs_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        dispatch_valid,
  input  logic [SLOT_BITS-1:0]                        dispatch_slot,
  input  logic [LINKS-1:0][BEATS-1:0][DATA_BITS-1:0]  aligned_data,
  output logic [BANKS-1:0]                            write_valid,
  output logic [BANKS-1:0][SLOT_BITS-1:0]             write_slot,
  output logic [BANKS-1:0][DATA_BITS-1:0]             write_data
);

  logic [2:0]                   phase;
  logic [2:0]                   phase_next;
  logic [BANKS-1:0][LINKS-1:0]  source_select;

  // Count phases
  assign phase_next = reset ? 3'd0 : phase + 1'b1;

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // Decode the source links a cycle ahead
  // Bank b loads beat b of link i in phase i + b - 1. Each bank has its own
  // one-hot register, so a select flop drives 64 data bits.
  for (genvar b = 0; b < BANKS; b++) begin : g_select
    for (genvar i = 0; i < LINKS; i++) begin : g_link
      always_ff @(posedge clk) begin
        source_select[b][i] <= phase_next == 3'(i + b + 7);
      end
    end
  end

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

  // Route beat b of the selected link to bank b
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [DATA_BITS-1:0] beat;

    always_comb begin
      beat = '0;
      for (int i = 0; i < LINKS; i++) begin
        beat = beat | ({DATA_BITS{source_select[b][i]}} & aligned_data[i][b]);
      end
    end

    always_ff @(posedge clk) begin
      write_data[b] <= beat;
    end
  end

endmodule

// Output rotator

module sbs_output_rotator
  import sbs_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic [BANKS-1:0]                 data_valid,
  input  logic [BANKS-1:0][DATA_BITS-1:0]  read_data,
  output logic [LINKS-1:0]                 egress_valid,
  output logic [LINKS-1:0][DATA_BITS-1:0]  egress_data
);

  logic [2:0]                       phase;
  logic [2:0]                       phase_next;
  logic [LINKS-1:0][BANKS-1:0]      source_select;
  logic [BANKS-1:0]                 beat_valid;
  logic [BANKS-1:0][DATA_BITS-1:0]  beat_data;

  // Count phases
  assign phase_next = reset ? 3'd0 : phase + 1'b1;

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // Decode the source banks a cycle ahead
  // Link j takes bank b in phase b + j + 4. Each link has its own one-hot
  // register, so a select flop drives one bit of valid and 64 of data.
  for (genvar j = 0; j < LINKS; j++) begin : g_select
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      always_ff @(posedge clk) begin
        source_select[j][b] <= phase_next == 3'(b + j + 4);
      end
    end
  end

  // Register the banks' read data
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= read_data;
  end

  // Route each link's bank through an AND-OR multiplexer
  for (genvar j = 0; j < LINKS; j++) begin : g_link
    logic                 link_valid;
    logic [DATA_BITS-1:0] link_data;

    always_comb begin
      link_valid = 1'b0;
      link_data  = '0;
      for (int b = 0; b < BANKS; b++) begin
        link_valid = link_valid | (source_select[j][b] & beat_valid[b]);
        link_data  = link_data | ({DATA_BITS{source_select[j][b]}} & beat_data[b]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        egress_valid[j] <= 1'b0;
      end else begin
        egress_valid[j] <= link_valid;
      end
    end

    always_ff @(posedge clk) begin
      egress_data[j] <= link_data;
    end
  end

endmodule

// Output rotator

module sbs_output_rotator
  import sbs_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic [2:0]                       phase,
  input  logic [BANKS-1:0]                 data_valid,
  input  logic [BANKS-1:0][DATA_BITS-1:0]  read_data,
  output logic [LINKS-1:0]                 egress_valid,
  output logic [LINKS-1:0][DATA_BITS-1:0]  egress_data
);

  logic [BANKS-1:0]                 beat_valid;
  logic [BANKS-1:0][DATA_BITS-1:0]  beat_data;
  logic [LINKS-1:0][2:0]            source_bank;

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

  // Route bank b to link phase - b - 4
  for (genvar j = 0; j < LINKS; j++) begin : g_link
    assign source_bank[j] = phase - 3'd4 - 3'(j);

    always_ff @(posedge clk) begin
      if (reset) begin
        egress_valid[j] <= 1'b0;
      end else begin
        egress_valid[j] <= beat_valid[source_bank[j]];
      end
    end

    always_ff @(posedge clk) begin
      egress_data[j] <= beat_data[source_bank[j]];
    end
  end

endmodule

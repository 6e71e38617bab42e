// Reset synchronizer

module sbs_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic capture_n;
  logic stage1_n;
  logic stage2_n;

  // Capture the assertion asynchronously, so that a pulse shorter than a
  // clock period is not lost.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      capture_n <= 1'b0;
    end else begin
      capture_n <= 1'b1;
    end
  end

  // Pass assertion and release through two stages, so that every user of
  // the output sees a reset that is timed like ordinary data.
  always_ff @(posedge clk) begin
    stage1_n <= capture_n;
    stage2_n <= stage1_n;
  end

  assign reset_n_out = stage2_n;

endmodule

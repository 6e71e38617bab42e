// Core reset

module sbs_core_reset
  import sbs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  output logic reset_delayed
);

  logic                     synced_n;
  logic [RESET_STRETCH-1:0] elapsed;

  // Synchronize the pin
  sbs_reset_sync u_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (synced_n)
  );

  // Hold the reset until the stretch has elapsed
  assign reset = !synced_n || (reset_delayed && !elapsed[RESET_STRETCH-1]);

  // Count reset cycles as a thermometer
  // A shift register rather than a binary counter, so that the count is
  // known after one stretch even from an unknown power-up state.
  always_ff @(posedge clk) begin
    if (reset) begin
      elapsed <= {elapsed[RESET_STRETCH-2:0], 1'b1};
    end else begin
      elapsed <= '0;
    end
  end

  // Delay a copy for the links and banks
  always_ff @(posedge clk) begin
    reset_delayed <= reset;
  end

endmodule

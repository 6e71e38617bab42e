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
  logic                     stretching;
  logic [RESET_STRETCH-1:0] elapsed;

  // Synchronize the pin
  sbs_reset_sync u_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (synced_n)
  );

  // Hold the reset until the stretch has elapsed
  assign reset = !synced_n || (stretching && !elapsed[RESET_STRETCH-1]);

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

  // Keep a local copy of the delayed reset for the stretch
  // reset_delayed loads every link and bank and is placed among them, far
  // from this gate. Feeding the gate from its own register keeps the root of
  // the core reset tree beside the synchronizer.
  always_ff @(posedge clk) begin
    stretching <= reset;
  end

endmodule

// Route table

module sbs_route_table
  import sbs_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   test_mode,
  input  logic                                   write_enable,
  input  logic [DESTINATION_BITS-1:0]            write_index,
  input  logic [LINKS-1:0]                       write_mask,
  input  logic [LINKS-1:0][DESTINATION_BITS-1:0] lookup_index,
  output logic [LINKS-1:0]                       lookup_mask,
  input  logic [DESTINATION_BITS-1:0]            read_index,
  output logic [LINKS-1:0]                       read_mask
);

  localparam int ENTRIES = 1 << DESTINATION_BITS;

  logic [ENTRIES-1:0][LINKS-1:0] entry;
  logic [LINKS-1:0]              load_mask;
  logic [ENTRIES-1:0]            entry_load;
  logic [ENTRIES-1:0]            entry_clk;

  // Reset through the common write data
  // Every entry returns to all links allowed. The reset value is merged
  // into the write data once, and each gate is opened in reset.
  assign load_mask = reset ? '1 : write_mask;

  // Gate each entry's clock
  for (genvar d = 0; d < ENTRIES; d++) begin : g_entry
    logic [LINKS-1:0] mask;

    assign entry_load[d] = reset || (write_enable && write_index == DESTINATION_BITS'(d));

    sbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[d]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[d])
    );

    always_ff @(posedge entry_clk[d]) begin
      mask <= load_mask;
    end

    assign entry[d] = mask;
  end

  // Read for dispatch, each mask bit through its own index copy
  for (genvar l = 0; l < LINKS; l++) begin : g_lookup
    assign lookup_mask[l] = entry[lookup_index[l]][l];
  end

  // Read for the registers
  assign read_mask = entry[read_index];

endmodule

// Slot table

module sbs_bank_table
  import sbs_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset_n,
  input  logic                                          test_mode,
  input  logic [2:0]                                    bank_index,
  input  logic                                          header_valid,
  input  logic [SLOT_BITS-1:0]                          header_slot,
  input  logic [TIMESTAMP_BITS-1:0]                     header_timestamp,
  input  logic [2:0]                                    header_link,
  input  logic                                          header_priority,
  input  logic                                          header_eligible,
  input  logic                                          clear_valid,
  input  logic [SLOT_BITS-1:0]                          clear_slot,
  output logic [SLOTS_PER_BANK-1:0]                     entry_eligible,
  output logic [SLOTS_PER_BANK-1:0][TIMESTAMP_BITS-1:0] entry_timestamp,
  output logic [SLOTS_PER_BANK-1:0][2:0]                entry_link,
  output logic [SLOTS_PER_BANK-1:0]                     entry_priority
);

  logic                      header_owned;
  logic [LOCAL_BITS-1:0]     header_local;
  logic                      clear_owned;
  logic [LOCAL_BITS-1:0]     clear_local;
  logic [SLOTS_PER_BANK-1:0] header_write;
  logic [SLOTS_PER_BANK-1:0] clear_write;

  // Decode owned slots
  assign header_owned = header_valid && (header_slot[2:0] == bank_index);
  assign header_local = header_slot[SLOT_BITS-1:3];
  assign clear_owned = clear_valid && (clear_slot[2:0] == bank_index);
  assign clear_local = clear_slot[SLOT_BITS-1:3];

  for (genvar entry = 0; entry < SLOTS_PER_BANK; entry++) begin : slot
    logic                      entry_clk;
    logic [TIMESTAMP_BITS-1:0] timestamp;
    logic [2:0]                link;
    logic                      priority_bit;

    assign header_write[entry] = header_owned && (header_local == LOCAL_BITS'(entry));
    assign clear_write[entry] = clear_owned && (clear_local == LOCAL_BITS'(entry));

    // Gate the header fields
    sbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (header_write[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    // Store the header fields
    always_ff @(posedge entry_clk) begin
      timestamp <= header_timestamp;
      link <= header_link;
      priority_bit <= header_priority;
    end

    assign entry_timestamp[entry] = timestamp;
    assign entry_link[entry] = link;
    assign entry_priority[entry] = priority_bit;
  end

  // Update the eligible flags
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SLOTS_PER_BANK; entry++) begin
      if (!reset_n) begin
        entry_eligible[entry] <= 1'b0;
      end else if (header_write[entry]) begin
        entry_eligible[entry] <= header_eligible;
      end else if (clear_write[entry]) begin
        entry_eligible[entry] <= 1'b0;
      end
    end
  end

  // Check the slot life cycle
  always @(posedge clk) begin
    if (reset_n && header_owned) begin
      assert (!entry_eligible[header_local]);
    end
    if (reset_n && clear_owned) begin
      assert (entry_eligible[clear_local]);
    end
  end

endmodule

// Ingress link

module sbs_ingress
  import sbs_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             test_mode,
  input  logic                             link_valid,
  input  logic [DATA_BITS-1:0]             link_data,
  input  logic                             lookup,
  output logic                             header_valid,
  output logic [TIMESTAMP_BITS-1:0]        header_timestamp,
  output logic [DESTINATION_BITS-1:0]      header_destination,
  output logic                             header_priority,
  output logic [BEATS-1:0][DATA_BITS-1:0]  aligned_data,
  output logic                             framing_cut,
  output logic                             framing_early
);

  localparam int BEAT_BITS = $clog2(BEATS);

  logic                 in_valid;
  logic                 in_valid_copy;
  logic [DATA_BITS-1:0] in_data;

  logic                 waiting;
  logic                 in_cell;
  logic [BEAT_BITS-1:0] beat;
  logic                 cutting;
  logic                 discarding;
  logic [BEAT_BITS-1:0] discarded;

  logic                 header_now;
  logic                 header_idle;
  logic                 header_select;
  logic                 cut_now;
  logic                 early_now;
  logic                 keep_data;

  logic                 stage_valid;
  logic [BEAT_BITS-1:0] stage_beat;
  logic [DATA_BITS-1:0] stage_data;
  logic                 stage_header;
  logic                 pending;

  logic [BEATS-1:0]     slot_load;
  logic [BEATS-1:0]     slot_clk;

  // Register the link
  // No reset here, so that valid in the last cycle of a reset is seen by
  // the framer when it leaves reset.
  always_ff @(posedge clk) begin
    in_valid      <= link_valid;
    in_valid_copy <= link_valid;
    in_data       <= link_data;
  end

  // Classify the beat in the ingress register
  assign header_now = in_valid && !waiting && !in_cell && !discarding;
  assign cut_now    = in_cell && !cutting && !in_valid;
  assign early_now  = in_cell && cutting && !discarding && in_valid;
  assign keep_data  = header_now || (in_cell && !cutting && in_valid);

  // Wait for valid low after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 1'b1;
    end else if (!in_valid) begin
      waiting <= 1'b0;
    end
  end

  // Track the cell, completing a cut cell with zero beats
  // The beat counters are loaded before use, and are reset as well: a
  // netlist may form a counter's load from its old value, which a
  // four-state simulation then carries as unknown into the control outputs.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_cell <= 1'b0;
      beat    <= '0;
      cutting <= 1'b0;
    end else if (header_now) begin
      in_cell <= 1'b1;
      beat    <= BEAT_BITS'(1);
      cutting <= 1'b0;
    end else if (in_cell) begin
      in_cell <= beat != BEAT_BITS'(BEATS - 1);
      beat    <= beat + 1'b1;
      cutting <= cutting || !in_valid;
    end
  end

  // Discard an early start until valid falls or a cell length has passed
  always_ff @(posedge clk) begin
    if (reset) begin
      discarding <= 1'b0;
      discarded  <= '0;
    end else if (early_now) begin
      discarding <= 1'b1;
      discarded  <= BEAT_BITS'(1);
    end else if (discarding) begin
      discarding <= in_valid && discarded != BEAT_BITS'(BEATS - 1);
      discarded  <= discarded + 1'b1;
    end
  end

  // Flag framing errors
  always_ff @(posedge clk) begin
    if (reset) begin
      framing_cut   <= 1'b0;
      framing_early <= 1'b0;
    end else begin
      framing_cut   <= cut_now;
      framing_early <= early_now;
    end
  end

  // Stage the beat, zeroed when it completes a cut cell
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= header_now || in_cell;
    end
  end

  always_ff @(posedge clk) begin
    stage_beat <= header_now ? '0 : beat;
    stage_data <= keep_data ? in_data : '0;
  end

  assign stage_header = stage_valid && stage_beat == '0;

  // Align the beats, one slot per beat index
  // A beat waits here until the write phase of its bank. The slot is loaded
  // through a clock gate, so it holds its beat with no feedback multiplexer.
  for (genvar k = 0; k < BEATS; k++) begin : g_slot
    logic [DATA_BITS-1:0] slot_data;

    assign slot_load[k] = stage_valid && stage_beat == BEAT_BITS'(k);

    sbs_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[k]),
      .test_enable (test_mode),
      .gated_clk   (slot_clk[k])
    );

    always_ff @(posedge slot_clk[k]) begin
      slot_data <= stage_data;
    end

    assign aligned_data[k] = slot_data;
  end

  // Hold a header until its lookup
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (lookup) begin
      pending <= 1'b0;
    end else if (header_now) begin
      pending <= 1'b1;
    end
  end

  assign header_valid = header_now || pending;

  // Register the framer's idle state for the destination select
  // The destination feeds the route lookup in the same cycle, so its select
  // is formed from two registers of its own rather than from header_now,
  // which loads every staged data bit. in_valid_copy holds in_valid, and
  // header_idle the next value of !waiting && !in_cell && !discarding, so
  // header_select always equals header_now.
  always_ff @(posedge clk) begin
    if (reset) begin
      header_idle <= 1'b0;
    end else begin
      header_idle <= !(waiting && in_valid)
                     && !(header_now || (in_cell && beat != BEAT_BITS'(BEATS - 1)))
                     && !(early_now || (discarding && in_valid && discarded != BEAT_BITS'(BEATS - 1)));
    end
  end

  assign header_select = in_valid_copy && header_idle;

  // Pick the header from wherever it is now
  assign header_timestamp   = header_now    ? in_data[TIMESTAMP_LSB +: TIMESTAMP_BITS] :
                              stage_header  ? stage_data[TIMESTAMP_LSB +: TIMESTAMP_BITS] :
                                              aligned_data[0][TIMESTAMP_LSB +: TIMESTAMP_BITS];
  assign header_destination = header_select ? in_data[DESTINATION_LSB +: DESTINATION_BITS] :
                              stage_header  ? stage_data[DESTINATION_LSB +: DESTINATION_BITS] :
                                              aligned_data[0][DESTINATION_LSB +: DESTINATION_BITS];
  assign header_priority    = header_now    ? in_data[PRIORITY_BIT] :
                              stage_header  ? stage_data[PRIORITY_BIT] :
                                              aligned_data[0][PRIORITY_BIT];

  // Check the header select against the framer
  always @(posedge clk) begin
    if (!reset) begin
      assert (header_select == header_now);
    end
  end

endmodule

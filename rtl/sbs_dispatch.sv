// Dispatch

module sbs_dispatch
  import sbs_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,

  // Headers from the ingress links
  output logic [LINKS-1:0]                             lookup,
  input  logic [LINKS-1:0]                             header_valid,
  input  logic [LINKS-1:0][TIMESTAMP_BITS-1:0]         header_timestamp,
  input  logic [LINKS-1:0][DESTINATION_BITS-1:0]       header_destination,
  input  logic [LINKS-1:0]                             header_priority,

  // Route table, one index per mask bit
  output logic [LINKS-1:0][DESTINATION_BITS-1:0]       route_index,
  input  logic [LINKS-1:0]                             route_mask,

  // Downstream fill levels and read issues
  input  logic [LINKS-1:0][FILL_BITS-1:0]              egress_fill,
  input  logic                                         issue_valid,

  // Free map
  input  logic                                         slot_available,
  input  logic [SLOT_BITS-1:0]                         free_slot,
  output logic                                         allocate,

  // Dispatch register
  output logic                                         dispatch_valid,
  output logic [SLOT_BITS-1:0]                         dispatch_slot,
  output logic [2:0]                                   dispatch_link,
  output logic [TIMESTAMP_BITS-1:0]                    dispatch_timestamp,
  output logic                                         dispatch_priority,
  output logic                                         dispatch_eligible,
  output logic                                         drop_unroutable,
  output logic                                         drop_no_slot
);

  localparam int LOAD_BITS = COUNT_BITS + 1;

  logic [2:0]                        phase;
  logic [2:0]                        phase_next;
  logic [LINKS-1:0]                  phase_select;
  logic [LINKS-1:0][LINKS-1:0]       destination_select;

  logic [LINKS-1:0][DESTINATION_BITS-1:0] lookup_destination;
  logic                              lookup_valid;
  logic [TIMESTAMP_BITS-1:0]         lookup_timestamp;
  logic                              lookup_priority;

  logic                              route_valid;
  logic [LINKS-1:0]                  route_allowed;
  logic [TIMESTAMP_BITS-1:0]         route_timestamp;
  logic                              route_priority;

  logic [LINKS-1:0][COUNT_BITS-1:0]  queued;
  logic [LINKS-1:0]                  carry;
  logic [LINKS-1:0]                  release_link;
  logic [LINKS-1:0][LOAD_BITS-1:0]   load;
  logic [LINKS-1:0]                  idle;
  logic [LINKS-1:0]                  chosen;
  logic [2:0]                        chosen_link;
  logic                              bypass;
  logic                              routable;

  // Count phases
  assign phase_next = reset ? 3'd0 : phase + 1'b1;

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // Decode the phase a cycle ahead
  // Link i is looked up in phase i + 5, and link l's read issue falls in
  // phase l, so one one-hot register serves both.
  for (genvar p = 0; p < LINKS; p++) begin : g_phase
    always_ff @(posedge clk) begin
      phase_select[p] <= phase_next == 3'(p);
    end
  end

  // Select the header of the link whose lookup phase this is
  for (genvar i = 0; i < LINKS; i++) begin : g_lookup
    assign lookup[i] = phase_select[(i + 5) % LINKS];
  end

  always_comb begin
    lookup_valid     = 1'b0;
    lookup_timestamp = '0;
    lookup_priority  = 1'b0;
    for (int i = 0; i < LINKS; i++) begin
      lookup_valid     = lookup_valid | (lookup[i] & header_valid[i]);
      lookup_timestamp = lookup_timestamp | ({TIMESTAMP_BITS{lookup[i]}} & header_timestamp[i]);
      lookup_priority  = lookup_priority | (lookup[i] & header_priority[i]);
    end
  end

  // Select the destination once for each route mask bit
  // The destination feeds the 64-way route table read in the same cycle, so
  // each mask bit gets its own select registers and destination copy. A
  // single select or destination net would otherwise span the whole table.
  for (genvar m = 0; m < LINKS; m++) begin : g_destination
    for (genvar i = 0; i < LINKS; i++) begin : g_link
      always_ff @(posedge clk) begin
        destination_select[m][i] <= phase_next == 3'(i + 5);
      end
    end

    always_comb begin
      lookup_destination[m] = '0;
      for (int i = 0; i < LINKS; i++) begin
        lookup_destination[m] = lookup_destination[m] | ({DESTINATION_BITS{destination_select[m][i]}} & header_destination[i]);
      end
    end
  end

  assign route_index = lookup_destination;

  // Check the select copies against the lookup decode
  always @(posedge clk) begin
    if (!reset) begin
      for (int m = 0; m < LINKS; m++) begin
        assert (destination_select[m] == lookup);
      end
    end
  end

  // Register the route lookup
  always_ff @(posedge clk) begin
    if (reset) begin
      route_valid <= 1'b0;
    end else begin
      route_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    route_allowed   <= route_mask;
    route_timestamp <= lookup_timestamp;
    route_priority  <= lookup_priority;
  end

  // Count the last choice as queued
  // The queue counts update one cycle after the dispatch register, so the
  // link chosen in the previous cycle enters the load as a carry.
  for (genvar l = 0; l < LINKS; l++) begin : g_load
    assign carry[l]        = dispatch_valid && dispatch_link == 3'(l);
    assign release_link[l] = issue_valid && phase_select[l];
    assign load[l]         = LOAD_BITS'({egress_fill[l], 4'b0000}) + LOAD_BITS'(queued[l]) + LOAD_BITS'(carry[l]);
    assign idle[l]         = queued[l] == '0 && !carry[l] && egress_fill[l] != FILL_BITS'(FILL_STOP);
  end

  // Choose the least load, lowest link on a tie
  // Every pair is compared at once, because a tree of comparators would
  // not fit in the cycle after the adders.
  always_comb begin
    logic higher_less;
    for (int l = 0; l < LINKS; l++) begin
      chosen[l] = route_allowed[l];
    end
    for (int l = 1; l < LINKS; l++) begin
      for (int m = 0; m < LINKS; m++) begin
        if (m < l) begin
          higher_less = load[l] < load[m];
          chosen[l] = chosen[l] && (!route_allowed[m] || higher_less);
          chosen[m] = chosen[m] && (!route_allowed[l] || !higher_less);
        end
      end
    end
  end

  always_comb begin
    chosen_link = '0;
    for (int l = 0; l < LINKS; l++) begin
      if (chosen[l]) begin
        chosen_link = chosen_link | 3'(l);
      end
    end
  end

  assign bypass   = |(chosen & idle);
  assign routable = |route_allowed;
  assign allocate = route_valid && routable && slot_available;

  // Register the decision
  always_ff @(posedge clk) begin
    if (reset) begin
      dispatch_valid  <= 1'b0;
      drop_unroutable <= 1'b0;
      drop_no_slot    <= 1'b0;
    end else begin
      dispatch_valid  <= allocate;
      drop_unroutable <= route_valid && !routable;
      drop_no_slot    <= route_valid && routable && !slot_available;
    end
  end

  always_ff @(posedge clk) begin
    dispatch_slot      <= free_slot;
    dispatch_link      <= chosen_link;
    dispatch_timestamp <= route_timestamp;
    dispatch_priority  <= route_priority;
    dispatch_eligible  <= !bypass;
  end

  // Count cells queued per egress link
  for (genvar l = 0; l < LINKS; l++) begin : g_queued
    always_ff @(posedge clk) begin
      if (reset) begin
        queued[l] <= '0;
      end else if (carry[l] && !release_link[l]) begin
        queued[l] <= queued[l] + 1'b1;
      end else if (release_link[l] && !carry[l]) begin
        queued[l] <= queued[l] - 1'b1;
      end
    end
  end

endmodule

// Free slot map

module sbs_free_map
  import sbs_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  allocate,
  output logic                  slot_available,
  output logic [SLOT_BITS-1:0]  free_slot,
  input  logic                  release_valid,
  input  logic [SLOT_BITS-1:0]  release_slot,
  output logic [COUNT_BITS-1:0] occupancy,
  output logic [FILL_BITS-1:0]  fill_level
);

  localparam int LEAVES = 1 << SLOT_BITS;

  logic [SLOTS-1:0]                    free;
  logic [2*LEAVES-1:1]                 tree_any;
  logic [2*LEAVES-1:1][SLOT_BITS-1:0]  tree_slot;
  logic [FILL_BITS-1:0]                level;

  // Find the lowest free slot
  // A binary tree keeps the search to one multiplexer per level of slot
  // number.
  always_comb begin
    for (int s = 0; s < LEAVES; s++) begin
      tree_any[LEAVES + s]  = s < SLOTS ? free[s] : 1'b0;
      tree_slot[LEAVES + s] = SLOT_BITS'(s);
    end
    for (int n = LEAVES - 1; n >= 1; n--) begin
      tree_any[n]  = tree_any[2*n] || tree_any[2*n + 1];
      tree_slot[n] = tree_any[2*n] ? tree_slot[2*n] : tree_slot[2*n + 1];
    end
  end

  assign free_slot      = tree_slot[1];
  assign slot_available = occupancy != COUNT_BITS'(SLOTS);

  // Take the allocated slot, return the released one
  always_ff @(posedge clk) begin
    if (reset) begin
      free <= '1;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocate && free_slot == SLOT_BITS'(s)) begin
          free[s] <= 1'b0;
        end else if (release_valid && release_slot == SLOT_BITS'(s)) begin
          free[s] <= 1'b1;
        end
      end
    end
  end

  // Count allocated slots
  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
    end else if (allocate && !release_valid) begin
      occupancy <= occupancy + 1'b1;
    end else if (release_valid && !allocate) begin
      occupancy <= occupancy - 1'b1;
    end
  end

  // Scale the occupancy to a fill level
  always_comb begin
    level = '0;
    for (int k = 1; k < FILL_STOP; k++) begin
      if (16 * int'(occupancy) >= k * SLOTS) begin
        level = FILL_BITS'(k);
      end
    end
    if (int'(occupancy) >= STOP_OCCUPANCY) begin
      level = FILL_BITS'(FILL_STOP);
    end
  end

  // Register the level, stopping the links in reset
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_level <= FILL_BITS'(FILL_STOP);
    end else begin
      fill_level <= level;
    end
  end

  // Check for a double free
  always @(posedge clk) begin
    if (!reset && release_valid) begin
      assert (!free[release_slot]);
    end
  end

endmodule

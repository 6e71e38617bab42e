// Candidate merge

module sbs_merge
  import sbs_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic [2:0]                                phase,
  output logic [2:0]                                candidate_link,
  input  logic [BANKS-1:0]                          candidate_valid,
  input  logic [BANKS-1:0][SLOT_BITS-1:0]           candidate_slot,
  input  logic [BANKS-1:0][TIMESTAMP_BITS-1:0]      candidate_timestamp,
  input  logic [LINKS-1:0]                          request,
  output logic                                      winner_valid,
  output logic [SLOT_BITS-1:0]                      winner_slot
);

  localparam logic [TIMESTAMP_BITS-1:0] HALF_RANGE = 1 << (TIMESTAMP_BITS - 1);

  logic [BANKS-1:0]                      merge_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]       merge_slot;
  logic [BANKS-1:0][TIMESTAMP_BITS-1:0]  merge_timestamp;

  logic [2:0]                            merge_link;
  logic [BANKS-1:0]                      oldest;
  logic [BANKS-1:0]                      lowest;
  logic [BANKS-1:0]                      selected;
  logic [SLOT_BITS-1:0]                  selected_slot;

  // Ask the banks for link j in phase j + 2
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_link <= 3'd6;
    end else begin
      candidate_link <= phase + 3'd7;
    end
  end

  // Register the candidates
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= '0;
    end else begin
      merge_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_slot      <= candidate_slot;
    merge_timestamp <= candidate_timestamp;
  end

  // Find the bank whose candidate is older than every other
  // Every pair is compared at once, modulo 4096, and equal timestamps go to
  // the lower bank.
  always_comb begin
    logic [TIMESTAMP_BITS-1:0] difference;
    logic                      higher_older;
    for (int a = 0; a < BANKS; a++) begin
      oldest[a] = merge_valid[a];
    end
    for (int a = 1; a < BANKS; a++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (b < a) begin
          difference = merge_timestamp[b] - merge_timestamp[a];
          higher_older = difference != '0 && difference < HALF_RANGE;
          oldest[a] = oldest[a] && (!merge_valid[b] || higher_older);
          oldest[b] = oldest[b] && (!merge_valid[a] || !higher_older);
        end
      end
    end
  end

  // Fall back to the lowest valid bank
  // Candidates 2048 or more ticks apart have no oldest, which the fabric
  // must never send. Taking one of them still keeps the link moving.
  always_comb begin
    lowest = '0;
    for (int a = BANKS - 1; a >= 0; a--) begin
      if (merge_valid[a]) begin
        lowest = '0;
        lowest[a] = 1'b1;
      end
    end
  end

  assign selected = |oldest ? oldest : lowest;

  always_comb begin
    selected_slot = '0;
    for (int a = 0; a < BANKS; a++) begin
      if (selected[a]) begin
        selected_slot = selected_slot | merge_slot[a];
      end
    end
  end

  // Take the winner when the link's scheduler asks for a cell
  assign merge_link = phase - 3'd5;

  always_ff @(posedge clk) begin
    if (reset) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= request[merge_link] && |merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    winner_slot <= selected_slot;
  end

endmodule

// Candidate merge

module sbs_merge
  import sbs_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      reset,
  output logic [2:0]                                candidate_link,
  input  logic [BANKS-1:0]                          candidate_valid,
  input  logic [BANKS-1:0][SLOT_BITS-1:0]           candidate_slot,
  input  logic [BANKS-1:0][TIMESTAMP_BITS-1:0]      candidate_timestamp,
  input  logic [LINKS-1:0]                          request,
  output logic                                      winner_valid,
  output logic [SLOT_BITS-1:0]                      winner_slot
);

  localparam int LOW_BITS = TIMESTAMP_BITS - 1;

  logic [2:0]                            phase;
  logic [2:0]                            phase_next;
  logic [LINKS-1:0]                      request_select;

  logic [BANKS-1:0]                      merge_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]       merge_slot;
  logic [BANKS-1:0][TIMESTAMP_BITS-1:0]  merge_timestamp;

  logic [BANKS-1:0][BANKS-1:0]           lower_first;
  logic [BANKS-1:0]                      win;
  logic [SLOT_BITS-1:0]                  win_slot;
  logic [BANKS-1:0]                      lowest;
  logic [SLOT_BITS-1:0]                  lowest_slot;
  logic                                  requested;

  // Count phases
  assign phase_next = reset ? 3'd0 : phase + 1'b1;

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // Ask the banks for link j in phase j + 2
  always_ff @(posedge clk) begin
    candidate_link <= phase_next + 3'd6;
  end

  // Decode the link being merged, j in phase j + 5, a cycle ahead
  for (genvar l = 0; l < LINKS; l++) begin : g_select
    always_ff @(posedge clk) begin
      request_select[l] <= phase_next == 3'(l + 5);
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

  // Compare every pair of banks
  // Bank a goes before a higher bank b unless b's timestamp is older, that
  // is (a - b) mod 4096 lies in 1 to 2047. Splitting off the top bit turns
  // the modulo subtraction into one 11-bit magnitude compare.
  always_comb begin
    lower_first = '0;
    for (int a = 0; a < BANKS; a++) begin
      for (int b = a + 1; b < BANKS; b++) begin
        if (merge_timestamp[a][LOW_BITS] == merge_timestamp[b][LOW_BITS]) begin
          lower_first[a][b] = merge_timestamp[a][LOW_BITS-1:0] <= merge_timestamp[b][LOW_BITS-1:0];
        end else begin
          lower_first[a][b] = merge_timestamp[a][LOW_BITS-1:0] >= merge_timestamp[b][LOW_BITS-1:0];
        end
      end
    end
  end

  // Find the bank that goes before every other valid bank
  always_comb begin
    for (int a = 0; a < BANKS; a++) begin
      win[a] = merge_valid[a];
      for (int b = 0; b < BANKS; b++) begin
        if (b < a) begin
          win[a] = win[a] & (!merge_valid[b] | !lower_first[b][a]);
        end else if (b > a) begin
          win[a] = win[a] & (!merge_valid[b] | lower_first[a][b]);
        end
      end
    end
  end

  always_comb begin
    win_slot = '0;
    for (int a = 0; a < BANKS; a++) begin
      win_slot = win_slot | ({SLOT_BITS{win[a]}} & merge_slot[a]);
    end
  end

  // Fall back to the lowest valid bank
  // Candidates 2048 or more ticks apart can leave no bank first, which the
  // fabric must never send. Taking one of them still keeps the link moving.
  // This choice depends on the valid bits alone, so it is ready long before
  // the win vector.
  always_comb begin
    lowest = '0;
    for (int a = BANKS - 1; a >= 0; a--) begin
      if (merge_valid[a]) begin
        lowest = '0;
        lowest[a] = 1'b1;
      end
    end
  end

  always_comb begin
    lowest_slot = '0;
    for (int a = 0; a < BANKS; a++) begin
      lowest_slot = lowest_slot | ({SLOT_BITS{lowest[a]}} & merge_slot[a]);
    end
  end

  // Take the winner when the link's scheduler asks for a cell
  assign requested = |(request & request_select);

  always_ff @(posedge clk) begin
    if (reset) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= requested && |merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    winner_slot <= |win ? win_slot : lowest_slot;
  end

endmodule

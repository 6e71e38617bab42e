// Oldest-first selection trees

module sbs_bank_tree
  import sbs_pkg::*;
(
  input  logic                                          clk,
  input  logic [SLOTS_PER_BANK-1:0]                     entry_eligible,
  input  logic [SLOTS_PER_BANK-1:0][TIMESTAMP_BITS-1:0] entry_timestamp,
  input  logic [SLOTS_PER_BANK-1:0][2:0]                entry_link,
  input  logic [SLOTS_PER_BANK-1:0]                     entry_priority,
  input  logic [2:0]                                    candidate_link,
  output logic                                          candidate_valid,
  output logic [LOCAL_BITS-1:0]                         candidate_index,
  output logic [TIMESTAMP_BITS-1:0]                     candidate_timestamp,
  output logic                                          candidate_priority
);

  // Each register stage removes two tree levels. The last stage takes two
  // or four nodes per link, and unused inputs are tied off as invalid.
  localparam int LEAVES = 1 << LOCAL_BITS;
  localparam int STAGE1_NODES = LEAVES / 4;
  localparam int STAGE2_NODES = LEAVES / 16;

  logic [LEAVES-1:0]                     leaf_eligible;
  logic [LEAVES-1:0][TIMESTAMP_BITS-1:0] leaf_timestamp;
  logic [LEAVES-1:0][2:0]                leaf_link;
  logic [LEAVES-1:0]                     leaf_priority;

  logic [LINKS-1:0][STAGE1_NODES-1:0]      leaf_winner_valid;
  logic [LINKS-1:0][STAGE1_NODES-1:0][1:0] leaf_winner;

  logic [LINKS-1:0][STAGE1_NODES-1:0]                     stage1_valid;
  logic [LINKS-1:0][STAGE1_NODES-1:0][TIMESTAMP_BITS-1:0] stage1_timestamp;
  logic [LINKS-1:0][STAGE1_NODES-1:0][1:0]                stage1_index;
  logic [LINKS-1:0][STAGE1_NODES-1:0]                     stage1_priority;

  logic [LINKS-1:0][STAGE2_NODES-1:0]      stage1_winner_valid;
  logic [LINKS-1:0][STAGE2_NODES-1:0][1:0] stage1_winner;

  logic [LINKS-1:0][STAGE2_NODES-1:0]                     stage2_valid;
  logic [LINKS-1:0][STAGE2_NODES-1:0][TIMESTAMP_BITS-1:0] stage2_timestamp;
  logic [LINKS-1:0][STAGE2_NODES-1:0][3:0]                stage2_index;
  logic [LINKS-1:0][STAGE2_NODES-1:0]                     stage2_priority;

  logic [3:0]                     last_valid;
  logic [3:0][TIMESTAMP_BITS-1:0] last_timestamp;
  logic [3:0][3:0]                last_index;
  logic [3:0]                     last_priority;
  logic                           last_older_1_0;
  logic                           last_older_3_2;
  logic                           last_older_2_0;
  logic                           last_older_3_0;
  logic                           last_older_2_1;
  logic                           last_older_3_1;
  logic                           last_winner_valid;
  logic [1:0]                     last_winner;

  // Pad the slot table to a power of two
  always_comb begin
    leaf_eligible = '0;
    leaf_timestamp = '0;
    leaf_link = '0;
    leaf_priority = '0;
    leaf_eligible[SLOTS_PER_BANK-1:0] = entry_eligible;
    leaf_timestamp[SLOTS_PER_BANK-1:0] = entry_timestamp;
    leaf_link[SLOTS_PER_BANK-1:0] = entry_link;
    leaf_priority[SLOTS_PER_BANK-1:0] = entry_priority;
  end

  // Reduce groups of four leaves
  for (genvar group = 0; group < STAGE1_NODES; group++) begin : leaf_group
    logic older_1_0;
    logic older_3_2;
    logic older_2_0;
    logic older_3_0;
    logic older_2_1;
    logic older_3_1;
    logic [3:0][TIMESTAMP_BITS-1:0] group_timestamp;
    logic [3:0] group_priority;

    assign group_timestamp = leaf_timestamp[4*group +: 4];
    assign group_priority = leaf_priority[4*group +: 4];

    // Leaves hold the same timestamps in every tree, so one set of
    // compares per group serves all eight links.
    sbs_bank_order u_order (
      .timestamp (group_timestamp),
      .older_1_0 (older_1_0),
      .older_3_2 (older_3_2),
      .older_2_0 (older_2_0),
      .older_3_0 (older_3_0),
      .older_2_1 (older_2_1),
      .older_3_1 (older_3_1)
    );

    for (genvar link = 0; link < LINKS; link++) begin : tree
      logic [3:0] valid;

      // Match the leaves to this link
      for (genvar leaf = 0; leaf < 4; leaf++) begin : leaf_match
        assign valid[leaf] = leaf_eligible[4*group+leaf] && (leaf_link[4*group+leaf] == 3'(link));
      end

      sbs_bank_select u_select (
        .valid        (valid),
        .older_1_0    (older_1_0),
        .older_3_2    (older_3_2),
        .older_2_0    (older_2_0),
        .older_3_0    (older_3_0),
        .older_2_1    (older_2_1),
        .older_3_1    (older_3_1),
        .winner_valid (leaf_winner_valid[link][group]),
        .winner       (leaf_winner[link][group])
      );

      // Load stage 1
      always_ff @(posedge clk) begin
        stage1_valid[link][group] <= leaf_winner_valid[link][group];
        stage1_timestamp[link][group] <= group_timestamp[leaf_winner[link][group]];
        stage1_index[link][group] <= leaf_winner[link][group];
        stage1_priority[link][group] <= group_priority[leaf_winner[link][group]];
      end
    end
  end

  // Reduce groups of four stage 1 nodes
  for (genvar link = 0; link < LINKS; link++) begin : stage1_tree
    for (genvar group = 0; group < STAGE2_NODES; group++) begin : stage1_group
      logic older_1_0;
      logic older_3_2;
      logic older_2_0;
      logic older_3_0;
      logic older_2_1;
      logic older_3_1;
      logic [3:0][TIMESTAMP_BITS-1:0] group_timestamp;
      logic [3:0][1:0] group_index;
      logic [3:0] group_priority;

      assign group_timestamp = stage1_timestamp[link][4*group +: 4];
      assign group_index = stage1_index[link][4*group +: 4];
      assign group_priority = stage1_priority[link][4*group +: 4];

      sbs_bank_order u_order (
        .timestamp (group_timestamp),
        .older_1_0 (older_1_0),
        .older_3_2 (older_3_2),
        .older_2_0 (older_2_0),
        .older_3_0 (older_3_0),
        .older_2_1 (older_2_1),
        .older_3_1 (older_3_1)
      );

      sbs_bank_select u_select (
        .valid        (stage1_valid[link][4*group +: 4]),
        .older_1_0    (older_1_0),
        .older_3_2    (older_3_2),
        .older_2_0    (older_2_0),
        .older_3_0    (older_3_0),
        .older_2_1    (older_2_1),
        .older_3_1    (older_3_1),
        .winner_valid (stage1_winner_valid[link][group]),
        .winner       (stage1_winner[link][group])
      );

      // Load stage 2
      always_ff @(posedge clk) begin
        stage2_valid[link][group] <= stage1_winner_valid[link][group];
        stage2_timestamp[link][group] <= group_timestamp[stage1_winner[link][group]];
        stage2_index[link][group] <= {stage1_winner[link][group], group_index[stage1_winner[link][group]]};
        stage2_priority[link][group] <= group_priority[stage1_winner[link][group]];
      end
    end
  end

  // Take the requested link
  always_comb begin
    last_valid = '0;
    last_timestamp = '0;
    last_index = '0;
    last_priority = '0;
    last_valid[STAGE2_NODES-1:0] = stage2_valid[candidate_link];
    last_timestamp[STAGE2_NODES-1:0] = stage2_timestamp[candidate_link];
    last_index[STAGE2_NODES-1:0] = stage2_index[candidate_link];
    last_priority[STAGE2_NODES-1:0] = stage2_priority[candidate_link];
  end

  // Reduce the last group
  sbs_bank_order u_last_order (
    .timestamp (last_timestamp),
    .older_1_0 (last_older_1_0),
    .older_3_2 (last_older_3_2),
    .older_2_0 (last_older_2_0),
    .older_3_0 (last_older_3_0),
    .older_2_1 (last_older_2_1),
    .older_3_1 (last_older_3_1)
  );

  sbs_bank_select u_last_select (
    .valid        (last_valid),
    .older_1_0    (last_older_1_0),
    .older_3_2    (last_older_3_2),
    .older_2_0    (last_older_2_0),
    .older_3_0    (last_older_3_0),
    .older_2_1    (last_older_2_1),
    .older_3_1    (last_older_3_1),
    .winner_valid (last_winner_valid),
    .winner       (last_winner)
  );

  // Load the candidate
  always_ff @(posedge clk) begin
    candidate_valid <= last_winner_valid;
    candidate_timestamp <= last_timestamp[last_winner];
    candidate_index <= LOCAL_BITS'({last_winner, last_index[last_winner]});
    candidate_priority <= last_priority[last_winner];
  end

endmodule

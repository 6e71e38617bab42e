// Age compares for a group of four

module sbs_bank_order
  import sbs_pkg::*;
(
  input  logic [3:0][TIMESTAMP_BITS-1:0] timestamp,
  output logic                           older_1_0,
  output logic                           older_3_2,
  output logic                           older_2_0,
  output logic                           older_3_0,
  output logic                           older_2_1,
  output logic                           older_3_1
);

  // Test whether the later node is strictly older than the earlier one
  function automatic logic is_older(
    input logic [TIMESTAMP_BITS-1:0] later,
    input logic [TIMESTAMP_BITS-1:0] earlier
  );
    logic [TIMESTAMP_BITS-1:0] distance;
    distance = earlier - later;
    return (distance != '0) && !distance[TIMESTAMP_BITS-1];
  endfunction

  // Compare the first-level pairs
  assign older_1_0 = is_older(timestamp[1], timestamp[0]);
  assign older_3_2 = is_older(timestamp[3], timestamp[2]);

  // Compare every cross pair
  assign older_2_0 = is_older(timestamp[2], timestamp[0]);
  assign older_3_0 = is_older(timestamp[3], timestamp[0]);
  assign older_2_1 = is_older(timestamp[2], timestamp[1]);
  assign older_3_1 = is_older(timestamp[3], timestamp[1]);

endmodule

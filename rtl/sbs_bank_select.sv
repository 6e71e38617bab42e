// Two tree levels over four nodes

module sbs_bank_select (
  input  logic [3:0] valid,
  input  logic       older_1_0,
  input  logic       older_3_2,
  input  logic       older_2_0,
  input  logic       older_3_0,
  input  logic       older_2_1,
  input  logic       older_3_1,
  output logic       winner_valid,
  output logic [1:0] winner
);

  logic pick_1;
  logic pick_3;
  logic left_valid;
  logic right_valid;
  logic right_older;
  logic pick_right;

  // Pick within each pair
  assign pick_1 = valid[1] && (!valid[0] || older_1_0);
  assign pick_3 = valid[3] && (!valid[2] || older_3_2);
  assign left_valid = valid[0] || valid[1];
  assign right_valid = valid[2] || valid[3];

  // The cross compare is taken from the two pair winners, so the result is
  // that of a two-level tree even when timestamps are 2048 or more apart.
  always_comb begin
    case ({pick_3, pick_1})
      2'b00: right_older = older_2_0;
      2'b01: right_older = older_2_1;
      2'b10: right_older = older_3_0;
      default: right_older = older_3_1;
    endcase
  end

  // Pick between the pairs, the left one on a tie
  assign pick_right = right_valid && (!left_valid || right_older);
  assign winner_valid = left_valid || right_valid;
  assign winner = pick_right ? {1'b1, pick_3} : {1'b0, pick_1};

endmodule

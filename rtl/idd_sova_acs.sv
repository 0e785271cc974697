// Radix-4 add-compare-select cell of one trellis state.
module idd_sova_acs (
  input  logic [3:0][9:0]  path_metric,      // PM of predecessor j
  input  logic [3:0][21:0] survivor,         // newest 22 survivor bits of predecessor j
  input  logic [3:0][7:0]  branch_metric,    // bm(q_j)
  input  logic [5:0][8:0]  metric_step,      // bm of the higher j minus bm of the lower j, per pair
  output logic [9:0]       next_metric,
  output logic [23:0]      next_survivor,
  output logic [1:0]       decision,
  output logic [2:0][5:0]  difference        // metric differences of the three losers, rising j
);

  // Pair p compares candidates PAIR_LOW[2p+1:2p] and PAIR_HIGH[2p+1:2p],
  // listed here from p = 5 down to p = 0.
  localparam logic [11:0] PAIR_LOW = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] PAIR_HIGH = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  logic [3:0][9:0] candidate;
  logic [5:0][9:0] distance;         // c_high - c_low, modulo 1024
  logic [5:0]      beaten;           // c_high is smaller than c_low
  logic [5:0][5:0] margin;
  logic [3:0]      select;

  // CANDIDATE SUMS
  for (genvar j = 0; j < 4; j++) begin : gen_candidate
    idd_sova_prefix_adder #(
      .WIDTH (10)
    ) u_sum (
      .a        (path_metric[j]),
      .b        ({2'b00, branch_metric[j]}),
      .carry_in (1'b0),
      .sum      (candidate[j])
    );
  end

  // PAIRWISE DISTANCES
  // The distance is PM_high - PM_low + metric_step. The branch part comes in
  // precomputed, so the loop holds one carry-save row and one prefix adder
  // instead of two adders in series.
  for (genvar pair = 0; pair < 6; pair++) begin : gen_pair
    localparam int LOW = int'(PAIR_LOW[2*pair +: 2]);
    localparam int HIGH = int'(PAIR_HIGH[2*pair +: 2]);

    logic [9:0] high_metric;
    logic [9:0] low_inverted;
    logic [9:0] step_extended;
    logic [9:0] save_sum;
    logic [8:0] save_carry;
    logic [5:0] positive_margin;
    logic [5:0] negative_margin;

    assign high_metric = path_metric[HIGH];
    assign low_inverted = ~path_metric[LOW];
    assign step_extended = {metric_step[pair][8], metric_step[pair]};
    assign save_sum = high_metric ^ low_inverted ^ step_extended;
    assign save_carry = (high_metric[8:0] & low_inverted[8:0]) | (high_metric[8:0] & step_extended[8:0]) | (low_inverted[8:0] & step_extended[8:0]);

    idd_sova_prefix_adder #(
      .WIDTH (10)
    ) u_distance (
      .a        (save_sum),
      .b        ({save_carry, 1'b0}),
      .carry_in (1'b1),
      .sum      (distance[pair])
    );

    assign beaten[pair] = distance[pair][9];

    // Saturated magnitude of the distance. Candidates never differ by 512 or
    // more, so bit 9 alone gives the sign.
    assign positive_margin = distance[pair][8:6] == 3'b000 ? distance[pair][5:0] : 6'd63;
    assign negative_margin = distance[pair][8:6] == 3'b111 && distance[pair][5:0] != 6'd0 ? ~distance[pair][5:0] + 6'd1 : 6'd63;
    assign margin[pair] = beaten[pair] ? negative_margin : positive_margin;
  end

  // WINNER
  // Candidate j wins if it beats every lower j and no higher j beats it.
  assign select[0] = ~beaten[0] & ~beaten[1] & ~beaten[2];
  assign select[1] = beaten[0] & ~beaten[3] & ~beaten[4];
  assign select[2] = beaten[1] & beaten[3] & ~beaten[5];
  assign select[3] = beaten[2] & beaten[4] & beaten[5];

  assign decision[1] = select[2] | select[3];
  assign decision[0] = select[1] | select[3];

  // SELECT
  assign next_metric = ({10{select[0]}} & candidate[0]) | ({10{select[1]}} & candidate[1]) | ({10{select[2]}} & candidate[2]) | ({10{select[3]}} & candidate[3]);
  assign next_survivor[23:2] = ({22{select[0]}} & survivor[0]) | ({22{select[1]}} & survivor[1]) | ({22{select[2]}} & survivor[2]) | ({22{select[3]}} & survivor[3]);
  assign next_survivor[1:0] = decision;

  // LOSER DIFFERENCES
  assign difference[0] = ({6{select[0] | select[1]}} & margin[0]) | ({6{select[2]}} & margin[1]) | ({6{select[3]}} & margin[2]);
  assign difference[1] = ({6{select[0]}} & margin[1]) | ({6{select[1] | select[2]}} & margin[3]) | ({6{select[3]}} & margin[4]);
  assign difference[2] = ({6{select[0]}} & margin[2]) | ({6{select[1]}} & margin[4]) | ({6{select[2] | select[3]}} & margin[5]);

endmodule

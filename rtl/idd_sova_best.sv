// Best-state search over the eight path metrics, lowest state on ties.
module idd_sova_best (
  input  logic [7:0][9:0]  path_metric,
  input  logic [7:0][23:0] survivor,
  output logic [2:0]       best_state,
  output logic [9:0]       best_metric,
  output logic [23:0]      best_survivor
);

  // Neighbouring states meet first. The four winners are then compared in
  // all six pairs at once, which saves one compare level over a knockout.
  // Pair p compares candidates PAIR_LOW[2p+1:2p] and PAIR_HIGH[2p+1:2p],
  // listed here from p = 5 down to p = 0.
  localparam logic [11:0] PAIR_LOW = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] PAIR_HIGH = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  logic [3:0][9:0]  round1_metric;
  logic [3:0][23:0] round1_survivor;
  logic [3:0]       round1_right;
  logic [5:0]       beaten;
  logic [3:0]       select;

  // FIRST ROUND
  for (genvar match = 0; match < 4; match++) begin : gen_round1
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0] difference;      // only the sign is used
    /* verilator lint_on UNUSEDSIGNAL */

    idd_sova_prefix_adder #(
      .WIDTH (10)
    ) u_compare (
      .a        (path_metric[2*match+1]),
      .b        (~path_metric[2*match]),
      .carry_in (1'b1),
      .sum      (difference)
    );

    assign round1_right[match] = difference[9];
    assign round1_metric[match] = round1_right[match] ? path_metric[2*match+1] : path_metric[2*match];
    assign round1_survivor[match] = round1_right[match] ? survivor[2*match+1] : survivor[2*match];
  end

  // SECOND ROUND
  for (genvar pair = 0; pair < 6; pair++) begin : gen_round2
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */

    idd_sova_prefix_adder #(
      .WIDTH (10)
    ) u_compare (
      .a        (round1_metric[PAIR_HIGH[2*pair +: 2]]),
      .b        (~round1_metric[PAIR_LOW[2*pair +: 2]]),
      .carry_in (1'b1),
      .sum      (difference)
    );

    assign beaten[pair] = difference[9];
  end

  assign select[0] = ~beaten[0] & ~beaten[1] & ~beaten[2];
  assign select[1] = beaten[0] & ~beaten[3] & ~beaten[4];
  assign select[2] = beaten[1] & beaten[3] & ~beaten[5];
  assign select[3] = beaten[2] & beaten[4] & beaten[5];

  // SELECT
  always_comb begin
    best_state = '0;
    best_metric = '0;
    best_survivor = '0;
    for (int i = 0; i < 4; i++) begin
      best_state = best_state | ({3{select[i]}} & {2'(i), round1_right[i]});
      best_metric = best_metric | ({10{select[i]}} & round1_metric[i]);
      best_survivor = best_survivor | ({24{select[i]}} & round1_survivor[i]);
    end
  end

endmodule

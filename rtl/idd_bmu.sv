// Noise-predictive branch-metric unit, two samples per cycle.
module idd_bmu #(
  parameter int PATTERNS = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [7:0]            tap0,
  input  logic [7:0]            tap1,
  input  logic [8*PATTERNS-1:0] a1,
  input  logic [8*PATTERNS-1:0] a2,
  input  logic [8*PATTERNS-1:0] iv,
  input  logic [8*PATTERNS-1:0] lv,

  input  logic                  in_valid,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic [7:0]            in_sample0,
  input  logic [7:0]            in_sample1,
  input  logic [5:0]            in_apriori0,
  input  logic [5:0]            in_apriori1,

  output logic                  out_valid,
  output logic                  out_first,
  output logic                  out_last,
  output logic [255:0]          out_metric,
  output logic [5:0]            out_apriori0,
  output logic [5:0]            out_apriori1
);

  localparam int LATENCY = 7;

  // TARGET ESTIMATES
  // Negated estimate -(g0*x(k) + g1*x(k-1)) for h = (b(k-1), b(k)).
  logic signed [9:0] tap_sum;
  logic signed [9:0] tap_difference;
  logic signed [9:0] negated_estimate [4];

  assign tap_sum = 10'($signed(tap0)) + 10'($signed(tap1));
  assign tap_difference = 10'($signed(tap0)) - 10'($signed(tap1));
  assign negated_estimate[0] = tap_sum;
  assign negated_estimate[1] = -tap_difference;
  assign negated_estimate[2] = tap_difference;
  assign negated_estimate[3] = -tap_sum;

  // ERROR HYPOTHESES AND HISTORY
  logic [39:0] error0_d;
  logic [39:0] error1_d;

  for (genvar h = 0; h < 4; h++) begin : g_error
    assign error0_d[10*h +: 10] = 10'($signed(in_sample0)) + negated_estimate[h];
    assign error1_d[10*h +: 10] = 10'($signed(in_sample1)) + negated_estimate[h];
  end

  logic [39:0] error0;        // e(2n)
  logic [39:0] error1;        // e(2n+1)
  logic [39:0] error0_back;   // e(2n-2)
  logic [39:0] error1_back;   // e(2n-1)
  logic        history_clear;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      error0 <= error0_d;
      error1 <= error1_d;
      error0_back <= in_first ? '0 : error0;
      error1_back <= in_first ? '0 : error1;
      history_clear <= in_first;
    end
  end

  // STEP CONTROL AND A PRIORI DELAY
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] first_pipe;
  logic [LATENCY-1:0] last_pipe;
  logic [5:0]         apriori0_pipe [LATENCY];
  logic [5:0]         apriori1_pipe [LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
      first_pipe <= {first_pipe[LATENCY-2:0], in_valid & in_first};
      last_pipe <= {last_pipe[LATENCY-2:0], in_valid & in_last};
    end
  end

  always_ff @(posedge clk) begin
    apriori0_pipe[0] <= in_apriori0;
    apriori1_pipe[0] <= in_apriori1;
    for (int stage = 1; stage < LATENCY; stage++) begin
      apriori0_pipe[stage] <= apriori0_pipe[stage-1];
      apriori1_pipe[stage] <= apriori1_pipe[stage-1];
    end
  end

  // A PRIORI COST
  // The cost joins the radix-2 metrics in the stage that forms them, four
  // cycles after the input.
  logic [5:0]  apriori_even;
  logic [5:0]  apriori_odd;
  logic [11:0] cost_even;     // ap(2n, b) in [6b+5:6b]
  logic [11:0] cost_odd;      // ap(2n+1, b)

  assign apriori_even = apriori0_pipe[LATENCY-4];
  assign apriori_odd = apriori1_pipe[LATENCY-4];
  assign cost_even[5:0] = ($signed(apriori_even) > 0) ? apriori_even : 6'd0;
  assign cost_even[11:6] = apriori_even[5] ? -apriori_even : 6'd0;
  assign cost_odd[5:0] = ($signed(apriori_odd) > 0) ? apriori_odd : 6'd0;
  assign cost_odd[11:6] = apriori_odd[5] ? -apriori_odd : 6'd0;

  // WHITENED ERRORS
  logic [111:0] magnitude_even;
  logic [111:0] magnitude_odd;

  idd_bmu_predict #(
    .PATTERNS (PATTERNS)
  ) u_predict (
    .clk            (clk),
    .tap0           (tap0),
    .tap1           (tap1),
    .a1             (a1),
    .a2             (a2),
    .error0         (error0),
    .error1         (error1),
    .error0_back    (error0_back),
    .error1_back    (error1_back),
    .history_clear  (history_clear),
    .magnitude_even (magnitude_even),
    .magnitude_odd  (magnitude_odd)
  );

  // VARIANCE REGISTERS
  // The coefficient set changes only while the decoder is idle, and these
  // copies are first read four cycles after the input, so they are settled
  // long before. They keep the register file out of the scaling paths.
  logic [8*PATTERNS-1:0] iv_q;
  logic [8*PATTERNS-1:0] lv_q;

  always_ff @(posedge clk) begin
    iv_q <= iv;
    lv_q <= lv;
  end

  // RADIX-2 METRICS
  logic [159:0] metric_even;
  logic [159:0] metric_odd;

  idd_bmu_scale #(
    .PATTERNS (PATTERNS)
  ) u_scale_even (
    .clk       (clk),
    .iv        (iv_q),
    .lv        (lv_q),
    .magnitude (magnitude_even),
    .cost      (cost_even),
    .metric    (metric_even)
  );

  idd_bmu_scale #(
    .PATTERNS (PATTERNS)
  ) u_scale_odd (
    .clk       (clk),
    .iv        (iv_q),
    .lv        (lv_q),
    .magnitude (magnitude_odd),
    .cost      (cost_odd),
    .metric    (metric_odd)
  );

  // RADIX-4 METRICS
  idd_bmu_radix4 u_radix4 (
    .clk           (clk),
    .metric_even   (metric_even),
    .metric_odd    (metric_odd),
    .branch_metric (out_metric)
  );

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_first = first_pipe[LATENCY-1];
  assign out_last = last_pipe[LATENCY-1];
  assign out_apriori0 = apriori0_pipe[LATENCY-1];
  assign out_apriori1 = apriori1_pipe[LATENCY-1];

endmodule

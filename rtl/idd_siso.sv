// Two-state max-log MAP decoder of the accumulate code, two code bits per cycle in 32-bit windows.
module idd_siso (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_first,
  input  logic [5:0]  in_lambda0,
  input  logic [5:0]  in_lambda1,
  input  logic        in_hard0,
  input  logic        in_hard1,
  output logic        out_valid,
  output logic        out_last,
  output logic [10:0] out_pair,
  output logic [5:0]  out_ext0,
  output logic [5:0]  out_ext1,
  output logic        out_decision0,
  output logic        out_decision1,
  output logic [8:0]  parity_errors
);

  // Pair n enters stage 1 at count n. The backward pass of window u reads
  // pair 16u + 15 - c at count 16u + 49 + c, once the training over window
  // u + 1 has finished.
  localparam logic [11:0] OUTPUT_OFFSET = 12'd49;
  localparam logic [11:0] LAST_COUNT = 12'd2096;
  localparam logic [6:0]  FORWARD_START = 7'd63;
  localparam int          DELAY = 32;

  // Both operands and the result are two's complement. Returns
  // -sign(a) * sign(b) * min(|a|, |b|), the max-log update of a user bit.
  function automatic logic [7:0] negated_minsum(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] a_magnitude;
    logic [7:0] b_magnitude;
    a_magnitude = a[7] ? 8'd0 - a : a;
    b_magnitude = b[7] ? 8'd0 - b : b;
    if (a_magnitude <= b_magnitude) begin
      return b[7] ? a : 8'd0 - a;
    end
    return a[7] ? b : 8'd0 - b;
  endfunction

  // Metric difference (state 1 minus state 0) carried across one code bit.
  function automatic logic [6:0] trellis_step(
    input logic [6:0] metric,
    input logic [5:0] lambda,
    input logic       parity
  );
    logic [7:0] metric_wide;
    logic [7:0] lambda_wide;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0] result;          // fits in seven bits
    /* verilator lint_on UNUSEDSIGNAL */
    metric_wide = {metric[6], metric};
    lambda_wide = {{2{lambda[5]}}, lambda};
    result = parity ? metric_wide - lambda_wide : negated_minsum(metric_wide, lambda_wide);
    return result[6:0];
  endfunction

  // Round half away from zero of 3/4 of the value, saturated to -31..31.
  function automatic logic [5:0] scale_extrinsic(input logic [7:0] value);
    logic [9:0] wide;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0] scaled;          // bits 1:0 fall away in the shift
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0] quarter;
    wide = {{2{value[7]}}, value};
    scaled = wide + {wide[8:0], 1'b0} + (value[7] ? 10'd1 : 10'd2);
    quarter = scaled[9:2];
    if ($signed(quarter) > 8'sd31) begin
      return 6'b011111;
    end
    if ($signed(quarter) < -8'sd31) begin
      return 6'b100001;
    end
    return quarter[5:0];
  endfunction

  function automatic logic decide(input logic [5:0] lambda, input logic [7:0] extrinsic);
    logic [8:0] posterior;
    posterior = {{3{lambda[5]}}, lambda} + {extrinsic[7], extrinsic};
    return !posterior[8] && posterior != 9'd0;
  endfunction

  // INPUT STAGE
  logic        running;
  logic [11:0] count;
  logic [5:0]  lambda0;
  logic [5:0]  lambda1;
  logic        hard0;
  logic        hard1;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (in_first) begin
      running <= 1'b1;
    end else if (count == LAST_COUNT) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    count <= in_first ? 12'd0 : count + 12'd1;
    lambda0 <= in_lambda0;
    lambda1 <= in_lambda1;
    hard0 <= in_hard0;
    hard1 <= in_hard1;
  end

  // FORWARD RECURSION
  logic       input_step;    // stage 1 holds one of the 2,048 pairs
  logic       parity_pair;   // the second bit of the pair is a parity bit
  logic [6:0] forward;       // D before the pair
  logic [6:0] forward_middle;

  assign input_step = running & ~count[11];
  assign parity_pair = count[2:0] == 3'd7;
  assign forward_middle = trellis_step(forward, lambda0, 1'b0);

  always_ff @(posedge clk) begin
    forward <= in_first ? FORWARD_START : trellis_step(forward_middle, lambda1, parity_pair);
  end

  // PARITY CHECKS OF THE HARD DECISIONS
  logic check;               // running XOR since the previous parity bit
  logic check_next;

  assign check_next = check ^ hard0 ^ hard1;

  always_ff @(posedge clk) begin
    if (rst || in_first) begin
      check <= 1'b0;
      parity_errors <= 9'd0;
    end else if (input_step) begin
      check <= parity_pair ? hard1 : check_next;
      if (parity_pair) begin
        parity_errors <= parity_errors + {8'd0, check_next};
      end
    end
  end

  // WINDOW REVERSAL
  // Each entry is read and rewritten in the same cycle, and the address runs
  // up in even windows and down in odd ones, so the previous window leaves
  // last pair first while the current one fills in.
  logic [18:0] reverse_buffer [16];
  logic [3:0]  reverse_address;
  logic [18:0] reversed;         // {D, lambda1, lambda0}
  logic        window_start;     // the reversed pair is the last of its window
  logic        reversed_parity;

  assign reverse_address = count[4] ? ~count[3:0] : count[3:0];

  always_ff @(posedge clk) begin
    reverse_buffer[reverse_address] <= {forward, lambda1, lambda0};
    reversed <= reverse_buffer[reverse_address];
    window_start <= count[3:0] == 4'd0;
    reversed_parity <= count[2:0] == 3'd0;
  end

  // BACKWARD TRAINING
  logic [6:0] training;
  logic [6:0] training_from;
  logic [6:0] training_middle;

  assign training_from = window_start ? 7'd0 : training;
  assign training_middle = trellis_step(training_from, reversed[11:6], reversed_parity);

  always_ff @(posedge clk) begin
    training <= trellis_step(training_middle, reversed[5:0], 1'b0);
  end

  // DELAY TO THE OUTPUT PASS
  logic [18:0] delay_line [DELAY];
  logic [18:0] delayed;

  always_ff @(posedge clk) begin
    delay_line[0] <= reversed;
    for (int stage = 1; stage < DELAY; stage++) begin
      delay_line[stage] <= delay_line[stage-1];
    end
  end

  assign delayed = delay_line[DELAY-1];

  // BACKWARD OUTPUT PASS
  logic [11:0] output_index;    // 16u + c
  logic        output_step;
  logic        final_window;
  logic [6:0]  backward;
  logic [6:0]  backward_from;
  logic [6:0]  backward_middle;

  assign output_index = count - OUTPUT_OFFSET;
  assign output_step = running & ~output_index[11];

  // Decoded a cycle early to keep the counter out of the recursion loop.
  always_ff @(posedge clk) begin
    final_window <= (count - (OUTPUT_OFFSET - 12'd1)) >> 4 == 12'd127;
  end

  // The last window has no training: its recursion starts from B = 0.
  assign backward_from = !window_start ? backward : final_window ? 7'd0 : training;
  assign backward_middle = trellis_step(backward_from, delayed[11:6], reversed_parity);

  always_ff @(posedge clk) begin
    backward <= trellis_step(backward_middle, delayed[5:0], 1'b0);
  end

  // EXTRINSIC STAGE 1
  logic        stage1_valid;
  logic        stage1_last;
  logic [10:0] stage1_pair;
  logic        stage1_parity;
  logic [6:0]  stage1_forward;   // D(2m)
  logic [6:0]  stage1_middle;    // B(2m+1)
  logic [6:0]  stage1_after;     // B(2m+2)
  logic [5:0]  stage1_lambda0;
  logic [5:0]  stage1_lambda1;

  always_ff @(posedge clk) begin
    stage1_last <= output_index[10:0] == 11'd2047;
    stage1_pair <= {output_index[10:4], ~output_index[3:0]};
    stage1_parity <= reversed_parity;
    stage1_forward <= delayed[18:12];
    stage1_middle <= backward_middle;
    stage1_after <= backward_from;
    stage1_lambda0 <= delayed[5:0];
    stage1_lambda1 <= delayed[11:6];
  end

  // EXTRINSIC STAGE 2
  logic [6:0]  forward_odd;      // D(2m+1)
  logic [7:0]  parity_sum;
  logic        stage2_valid;
  logic        stage2_last;
  logic [10:0] stage2_pair;
  logic [7:0]  stage2_extrinsic0;
  logic [7:0]  stage2_extrinsic1;
  logic [5:0]  stage2_lambda0;
  logic [5:0]  stage2_lambda1;

  assign forward_odd = trellis_step(stage1_forward, stage1_lambda0, 1'b0);
  assign parity_sum = {forward_odd[6], forward_odd} + {stage1_after[6], stage1_after};

  always_ff @(posedge clk) begin
    stage2_last <= stage1_last;
    stage2_pair <= stage1_pair;
    stage2_extrinsic0 <= negated_minsum({stage1_forward[6], stage1_forward}, {stage1_middle[6], stage1_middle});
    stage2_extrinsic1 <= stage1_parity ? 8'd0 - parity_sum
                                       : negated_minsum({forward_odd[6], forward_odd}, {stage1_after[6], stage1_after});
    stage2_lambda0 <= stage1_lambda0;
    stage2_lambda1 <= stage1_lambda1;
  end

  // OUTPUTS
  assign out_valid = stage2_valid;
  assign out_last = stage2_last;
  assign out_pair = stage2_pair;
  assign out_ext0 = scale_extrinsic(stage2_extrinsic0);
  assign out_ext1 = scale_extrinsic(stage2_extrinsic1);
  assign out_decision0 = decide(stage2_lambda0, stage2_extrinsic0);
  assign out_decision1 = decide(stage2_lambda1, stage2_extrinsic1);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= output_step;
      stage2_valid <= stage1_valid;
    end
  end

endmodule

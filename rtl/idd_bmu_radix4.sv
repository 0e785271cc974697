// Radix-4 branch metrics normalized to the step minimum and clipped.
module idd_bmu_radix4 (
  input  logic         clk,
  input  logic [159:0] metric_even,    // m2(2n, r) + ap(2n, b(2n)) in [10r+9:10r]
  input  logic [159:0] metric_odd,     // m2(2n+1, r) + ap(2n+1, b(2n+1))
  output logic [255:0] branch_metric   // bm(q) in [8q+7:8q]
);

  // STEP MINIMUM
  // Both radix-2 halves of q share b(2n-2), b(2n-1), b(2n), so the minimum is
  // taken over b(2n-3) and b(2n+1) first and over those three bits last.
  logic [10:0] joined [8];

  for (genvar middle = 0; middle < 8; middle++) begin : g_join
    logic [9:0] older_a;
    logic [9:0] older_b;
    logic [9:0] newer_a;
    logic [9:0] newer_b;
    logic [9:0] older_min;
    logic [9:0] newer_min;

    assign older_a = metric_even[10*middle +: 10];
    assign older_b = metric_even[10*(middle+8) +: 10];
    assign newer_a = metric_odd[10*(2*middle) +: 10];
    assign newer_b = metric_odd[10*(2*middle+1) +: 10];
    assign older_min = (older_b < older_a) ? older_b : older_a;
    assign newer_min = (newer_b < newer_a) ? newer_b : newer_a;
    assign joined[middle] = 11'(older_min) + 11'(newer_min);
  end

  // The last eight values are compared all against all and selected one-hot,
  // which is two levels shallower than a compare tree.
  logic [7:0]  smallest;
  logic [10:0] step_min_d;

  always_comb begin
    smallest = '1;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (j < i && !(joined[i] < joined[j])) begin
          smallest[i] = 1'b0;
        end
        if (j > i && !(joined[i] <= joined[j])) begin
          smallest[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    step_min_d = '0;
    for (int i = 0; i < 8; i++) begin
      step_min_d = step_min_d | ({11{smallest[i]}} & joined[i]);
    end
  end

  // STAGE REGISTERS
  logic [159:0] metric_even_q;
  logic [159:0] metric_odd_q;
  logic [10:0]  step_min;

  always_ff @(posedge clk) begin
    metric_even_q <= metric_even;
    metric_odd_q <= metric_odd;
    step_min <= step_min_d;
  end

  // NORMALIZE AND CLIP
  // Every normalized metric lies in 0..1086, so 11-bit sums are exact.
  for (genvar q = 0; q < 32; q++) begin : g_branch
    logic [10:0] normalized;

    assign normalized = 11'(metric_even_q[10*(q >> 1) +: 10]) + 11'(metric_odd_q[10*(q & 15) +: 10]) - step_min;

    always_ff @(posedge clk) begin
      branch_metric[8*q +: 8] <= (normalized > 11'd170) ? 8'd170 : normalized[7:0];
    end
  end

endmodule

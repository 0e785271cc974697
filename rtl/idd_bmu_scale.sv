// Squared whitened errors scaled by inverse variance, plus log variance.
module idd_bmu_scale #(
  parameter int PATTERNS = 8
) (
  input  logic                  clk,
  input  logic [8*PATTERNS-1:0] iv,
  input  logic [8*PATTERNS-1:0] lv,
  input  logic [111:0]          magnitude,   // |w(k, r)| in [7r+6:7r]
  input  logic [11:0]           cost,        // ap(k, b) in [6b+5:6b]
  output logic [159:0]          metric       // m2(k, r) + ap(k, b(k)) in [10r+9:10r]
);

  for (genvar r = 0; r < 16; r++) begin : g_branch
    localparam int P = r % PATTERNS;

    // SQUARE
    // The square's lower four bits are dropped before scaling.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [13:0] square_d;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [9:0]  square;

    assign square_d = 14'(magnitude[7*r +: 7]) * 14'(magnitude[7*r +: 7]);

    always_ff @(posedge clk) begin
      square <= square_d[13:4];
    end

    // SCALE, SATURATE AND ADD A PRIORI COST
    logic [10:0] scaled;
    logic [8:0]  saturated;

    assign scaled = 11'((19'(square) * 19'(iv[8*P +: 8]) + 19'({lv[8*P +: 8], 8'd0})) >> 8);
    assign saturated = (|scaled[10:9]) ? 9'd511 : scaled[8:0];

    always_ff @(posedge clk) begin
      metric[10*r +: 10] <= 10'(saturated) + 10'(cost[6*(r & 1) +: 6]);
    end
  end

endmodule

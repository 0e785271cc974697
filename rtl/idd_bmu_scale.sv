// Squared whitened errors scaled by inverse variance, plus log variance.
module idd_bmu_scale #(
  parameter int PATTERNS = 8
) (
  input  logic                  clk,
  input  logic [8*PATTERNS-1:0] iv,
  input  logic [8*PATTERNS-1:0] lv,
  input  logic [127:0]          magnitude,   // |w(k, r)| in [8r+7:8r]
  input  logic [11:0]           cost,        // ap(k, b) in [6b+5:6b]
  output logic [159:0]          metric       // m2(k, r) + ap(k, b(k)) in [10r+9:10r]
);

  for (genvar r = 0; r < 16; r++) begin : g_branch
    localparam int P = r % PATTERNS;

    // SQUARE
    // Bit 1 of a square is always 0, so it is not stored.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] square_d;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [14:0] square_kept;
    logic [15:0] square;

    assign square_d = 16'(magnitude[8*r +: 8]) * 16'(magnitude[8*r +: 8]);

    always_ff @(posedge clk) begin
      square_kept <= {square_d[15:2], square_d[0]};
    end

    assign square = {square_kept[14:1], 1'b0, square_kept[0]};

    // SCALE, SATURATE AND ADD A PRIORI COST
    logic [12:0] scaled;
    logic [8:0]  saturated;

    assign scaled = 13'((25'(square) * 25'(iv[8*P +: 8]) + 25'({lv[8*P +: 8], 12'd0})) >> 12);
    assign saturated = (|scaled[12:9]) ? 9'd511 : scaled[8:0];

    always_ff @(posedge clk) begin
      metric[10*r +: 10] <= 10'(saturated) + 10'(cost[6*(r & 1) +: 6]);
    end
  end

endmodule

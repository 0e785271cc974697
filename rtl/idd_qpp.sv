// Quadratic permutation pi(j) = 31 j + 64 j^2 mod 512, stepped through j by additions.
module idd_qpp (
  input  logic       clk,
  input  logic       start,
  input  logic       advance,
  output logic [8:0] group
);

  // The increment pi(j+1) - pi(j) = 95 + 128 j (mod 512) keeps its low seven
  // bits at 95, so only its top two bits are held as a running sum.
  logic [1:0] increment_high;

  always_ff @(posedge clk) begin
    if (start) begin
      group <= 9'd0;
      increment_high <= 2'd0;
    end else if (advance) begin
      group <= group + {increment_high, 7'd95};
      increment_high <= increment_high + 2'd1;
    end
  end

endmodule

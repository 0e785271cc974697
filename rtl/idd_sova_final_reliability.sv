// Reliabilities of the last three bits from the final path metrics.
module idd_sova_final_reliability (
  input  logic            clk,
  input  logic            clear,
  input  logic            gather,          // take the margin of state 'state'
  input  logic [2:0]      state,
  input  logic [7:0][9:0] path_metric,
  input  logic [9:0]      final_metric,    // metric of the final state
  input  logic [2:0]      final_state,
  output logic [2:0][5:0] reliability      // bit i of the final state
);

  logic [9:0] distance;
  logic       margin_valid;
  logic [2:0] margin_state;
  logic [5:0] margin;

  // MARGIN OF ONE STATE
  assign distance = path_metric[state] - final_metric;

  always_ff @(posedge clk) begin
    margin_valid <= gather;
    margin_state <= state;
    margin <= distance[9:6] == 4'd0 ? distance[5:0] : 6'd63;
  end

  // SMALLEST MARGIN WITH THE BIT FLIPPED
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (clear) begin
        reliability[i] <= 6'd63;
      end else if (margin_valid && margin_state[i] != final_state[i] && margin < reliability[i]) begin
        reliability[i] <= margin;
      end
    end
  end

endmodule

// Scaled and saturated extrinsic of one bit.
module idd_sova_extrinsic (
  input  logic       hard,
  input  logic [5:0] reliability,
  input  logic [5:0] apriori,       // signed
  output logic [5:0] extrinsic      // signed, -31..31
);

  logic [7:0] soft_output;
  logic [7:0] error;
  logic       negative;
  logic [6:0] magnitude;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] scaled;          // bits 1:0 fall away in the shift
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0] limited;

  assign soft_output = hard ? {2'b00, reliability} : 8'd0 - {2'b00, reliability};
  assign error = soft_output - {{2{apriori[5]}}, apriori};
  assign negative = error[7];
  assign magnitude = negative ? 7'd0 - error[6:0] : error[6:0];

  // The 3/4 scaling rounds half away from zero as (3|E| + 2) >> 2, and the
  // sign is applied afterwards.
  assign scaled = {2'b00, magnitude} + {1'b0, magnitude, 1'b0} + 9'd2;
  assign limited = scaled[8:7] != 2'b00 ? 5'd31 : scaled[6:2];
  assign extrinsic = negative ? 6'd0 - {1'b0, limited} : {1'b0, limited};

endmodule

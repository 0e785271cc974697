// Magnitude of a whitened error, clamped to 255.
module idd_bmu_clamp (
  input  logic [11:0] whitened,    // signed
  output logic [7:0]  magnitude
);

  logic [11:0] absolute;

  assign absolute = whitened[11] ? -whitened : whitened;
  assign magnitude = (|absolute[11:8]) ? 8'd255 : absolute[7:0];

endmodule

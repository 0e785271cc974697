// Magnitude of a whitened error, clamped to 127.
module idd_bmu_clamp (
  input  logic [11:0] whitened,    // signed
  output logic [6:0]  magnitude
);

  logic [11:0] absolute;

  assign absolute = whitened[11] ? -whitened : whitened;
  assign magnitude = (|absolute[11:7]) ? 7'd127 : absolute[6:0];

endmodule

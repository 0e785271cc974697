// Clock gate with a latch that is open while CLK is low, as in the kit cell.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  reg enable_latch;

  always @*
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

// The read data is left free, so the proof holds for any memory contents.
module fakeram_256x64 (
  output wire [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);
  (* anyseq *) reg [63:0] read_data;

  assign rd_out = read_data;
endmodule

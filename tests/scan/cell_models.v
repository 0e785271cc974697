// Shift models of the ASAP7 cells that the scan chains and their clocks pass through.
`timescale 1ns/1ps

// SCAN FLOP
// QN moves 100 ps after the clock edge, and nothing on the clock path has a
// delay. Every flop on one edge therefore captures before any QN changes, even
// when its clock passes more buffers than its neighbour's. A clock edge from or
// to an unknown level leaves QN unknown unless the new value is the same.
module scan_flop_model (input CLK, input D, input SE, input SI, output reg QN);
  wire data = SE ? SI : D;

  always @(posedge CLK) begin
    if (CLK === 1'b1) begin
      QN <= #0.1 ~data;
    end else if (QN !== ~data) begin
      QN <= #0.1 1'bx;
    end
  end
endmodule

// CLOCK GATE
// The latch is open while CLK is low and holds ENA or SE.
module clock_gate_model (input CLK, input ENA, input SE, output GCLK);
  reg enabled;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enabled = ENA | SE;
    end else if (CLK !== 1'b1 && enabled !== (ENA | SE)) begin
      enabled = 1'bx;
    end
  end

  and (GCLK, CLK, enabled);
endmodule

// SCAN FLOPS
module SDFHx1_ASAP7_75t_L (input CLK, input D, input SE, input SI, output QN);
  scan_flop_model flop (.CLK, .D, .SE, .SI, .QN);
endmodule

module SDFHx2_ASAP7_75t_L (input CLK, input D, input SE, input SI, output QN);
  scan_flop_model flop (.CLK, .D, .SE, .SI, .QN);
endmodule

module SDFHx3_ASAP7_75t_L (input CLK, input D, input SE, input SI, output QN);
  scan_flop_model flop (.CLK, .D, .SE, .SI, .QN);
endmodule

module SDFHx4_ASAP7_75t_L (input CLK, input D, input SE, input SI, output QN);
  scan_flop_model flop (.CLK, .D, .SE, .SI, .QN);
endmodule

module SDFHx1_ASAP7_75t_R (input CLK, input D, input SE, input SI, output QN);
  scan_flop_model flop (.CLK, .D, .SE, .SI, .QN);
endmodule

module SDFHx2_ASAP7_75t_R (input CLK, input D, input SE, input SI, output QN);
  scan_flop_model flop (.CLK, .D, .SE, .SI, .QN);
endmodule

module SDFHx3_ASAP7_75t_R (input CLK, input D, input SE, input SI, output QN);
  scan_flop_model flop (.CLK, .D, .SE, .SI, .QN);
endmodule

module SDFHx4_ASAP7_75t_R (input CLK, input D, input SE, input SI, output QN);
  scan_flop_model flop (.CLK, .D, .SE, .SI, .QN);
endmodule

// CLOCK GATES
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  clock_gate_model gate (.CLK, .ENA, .SE, .GCLK);
endmodule

module ICGx4_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  clock_gate_model gate (.CLK, .ENA, .SE, .GCLK);
endmodule

// BUFFERS
module BUFx2_ASAP7_75t_L (input A, output Y);
  buf (Y, A);
endmodule

module BUFx3_ASAP7_75t_L (input A, output Y);
  buf (Y, A);
endmodule

module BUFx5_ASAP7_75t_L (input A, output Y);
  buf (Y, A);
endmodule

module BUFx6f_ASAP7_75t_L (input A, output Y);
  buf (Y, A);
endmodule

module BUFx8_ASAP7_75t_L (input A, output Y);
  buf (Y, A);
endmodule

module BUFx10_ASAP7_75t_L (input A, output Y);
  buf (Y, A);
endmodule

module BUFx12_ASAP7_75t_L (input A, output Y);
  buf (Y, A);
endmodule

module BUFx24_ASAP7_75t_L (input A, output Y);
  buf (Y, A);
endmodule

module BUFx2_ASAP7_75t_R (input A, output Y);
  buf (Y, A);
endmodule

module BUFx4_ASAP7_75t_L (input A, output Y);
  buf (Y, A);
endmodule

module BUFx4f_ASAP7_75t_L (input A, output Y);
  buf (Y, A);
endmodule

module BUFx12f_ASAP7_75t_L (input A, output Y);
  buf (Y, A);
endmodule

module BUFx16f_ASAP7_75t_L (input A, output Y);
  buf (Y, A);
endmodule

module BUFx3_ASAP7_75t_R (input A, output Y);
  buf (Y, A);
endmodule

module BUFx4_ASAP7_75t_R (input A, output Y);
  buf (Y, A);
endmodule

module BUFx4f_ASAP7_75t_R (input A, output Y);
  buf (Y, A);
endmodule

module BUFx5_ASAP7_75t_R (input A, output Y);
  buf (Y, A);
endmodule

module BUFx6f_ASAP7_75t_R (input A, output Y);
  buf (Y, A);
endmodule

module BUFx8_ASAP7_75t_R (input A, output Y);
  buf (Y, A);
endmodule

module BUFx10_ASAP7_75t_R (input A, output Y);
  buf (Y, A);
endmodule

module BUFx12_ASAP7_75t_R (input A, output Y);
  buf (Y, A);
endmodule

module BUFx12f_ASAP7_75t_R (input A, output Y);
  buf (Y, A);
endmodule

module BUFx16f_ASAP7_75t_R (input A, output Y);
  buf (Y, A);
endmodule

module BUFx24_ASAP7_75t_R (input A, output Y);
  buf (Y, A);
endmodule

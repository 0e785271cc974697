// Gathers the SISO decisions of each window and packs them into 32-bit beats in user-bit order.
module idd_output_pack (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        in_valid,
  input  logic [3:0]  in_position,   // pair within the window, 15 down to 0
  input  logic        in_decision0,
  input  logic        in_decision1,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_first,
  output logic        out_last
);

  localparam logic [6:0] LAST_BEAT = 7'd119;

  // WINDOW COLLECTION
  // The pairs of a window arrive on consecutive cycles, highest first, so a
  // plain shift register holds pairs 15 to 1 when pair 0 arrives.
  logic [29:0] window;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] code_bits;        // bits 15 and 31 are parity bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic [29:0] user_bits;
  logic        load;

  always_ff @(posedge clk) begin
    window <= {window[27:0], in_decision1, in_decision0};
  end

  assign code_bits = {window, in_decision1, in_decision0};
  assign user_bits = {code_bits[30:16], code_bits[14:0]};
  assign load = in_valid && in_position == 4'd0;

  // SERIALIZER
  // A window gives 15 pairs of user bits and the next window arrives 16
  // cycles later, so the serializer is always empty when it is loaded.
  logic [29:0] serial;
  logic [3:0]  serial_pairs;     // pairs still to shift out
  logic        shift;

  assign shift = serial_pairs != 4'd0;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      serial_pairs <= 4'd0;
    end else if (load) begin
      serial_pairs <= 4'd15;
    end else if (shift) begin
      serial_pairs <= serial_pairs - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    serial <= load ? user_bits : serial >> 2;
  end

  // BEAT ASSEMBLY
  logic [29:0] beat;
  logic [3:0]  beat_pairs;
  logic [6:0]  beat_count;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      beat_pairs <= 4'd0;
      beat_count <= 7'd0;
    end else if (shift) begin
      beat_pairs <= beat_pairs + 4'd1;
      if (beat_pairs == 4'd15) begin
        beat_count <= beat_count + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      beat <= {serial[1:0], beat[29:2]};
    end
  end

  // The windows before the last one leave exactly one pair in the last
  // beat, so the last window completes it at once instead of through the
  // serializer.
  logic final_load;

  assign final_load = load && beat_count == LAST_BEAT;
  assign out_valid = (shift && beat_pairs == 4'd15) || final_load;
  assign out_data = final_load ? {user_bits, beat[29:28]} : {serial[1:0], beat};
  assign out_first = beat_count == 7'd0;
  assign out_last = beat_count == LAST_BEAT;

endmodule

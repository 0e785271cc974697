// Four-beat FIFO in front of the decoded output port, clocked only when it moves.
module idd_output_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        push_first,
  input  logic        push_last,
  output logic        almost_full,
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic        dec_first,
  output logic        dec_last,
  output logic [31:0] dec_data
);

  // CLOCK GATE
  // The gate also opens in reset, so that a reset empties the FIFO while
  // the port is stalled.
  logic fifo_clk;
  logic pop;

  assign pop = dec_valid & dec_ready;

  idd_clock_gate u_fifo_gate (
    .clk       (clk),
    .enable    (push | pop | rst),
    .scan_en   (scan_en),
    .gated_clk (fifo_clk)
  );

  // POINTERS
  // Entries stay in place and only the pointers move, so dec_ready drives a
  // handful of flops rather than every entry.
  logic [1:0] read_pointer;
  logic [1:0] write_pointer;
  logic [2:0] count;

  always_ff @(posedge fifo_clk) begin
    if (rst) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
    end
  end

  // ENTRIES
  logic [33:0] entry [4];

  always_ff @(posedge fifo_clk) begin
    if (push) begin
      entry[write_pointer] <= {push_last, push_first, push_data};
    end
  end

  // PORT
  assign almost_full = count >= 3'd3;
  // The count still shows its old value at the first edge at which the reset
  // acts, so the reset closes the port directly.
  assign dec_valid = (count != 3'd0) & ~rst;
  assign dec_first = dec_valid & entry[read_pointer][32];
  assign dec_last = dec_valid & entry[read_pointer][33];
  assign dec_data = entry[read_pointer][31:0];

endmodule

// Sample input framing and packing into the filling sample bank.
module idd_input_buffer (
  input  logic        clk,
  input  logic        rst,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic [31:0] smp_data,

  input  logic        accept_enable,
  input  logic        decoder_busy,
  output logic        cw_start,
  output logic        cw_bank,
  output logic        framing_error,

  output logic [3:0]  ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata
);

  localparam logic [9:0] LAST_BEAT = 10'd1023;

  // FRAMING STATE
  logic       open;             // a codeword is being received
  logic [9:0] count;            // index of the next beat
  logic       fill_bank;        // bank that takes the next codeword
  logic       last_word_write;  // last word of a codeword is being written

  logic       accept;
  logic       at_end;
  logic       beat_error;
  logic       complete;
  logic       word_write;
  logic       open_next;
  logic [9:0] count_next;
  logic       hold_last;
  logic       ready;

  assign accept = smp_valid & smp_ready;
  assign at_end = count == LAST_BEAT;

  // BEAT CLASSIFICATION
  // A beat with smp_first always starts a new codeword, even in the middle of
  // an open one. A stray beat outside a codeword is discarded as an error.
  always_comb begin
    beat_error = 1'b0;
    complete = 1'b0;
    word_write = 1'b0;
    open_next = open;
    count_next = count;
    if (accept) begin
      if (smp_first) begin
        beat_error = open | smp_last;
        open_next = ~smp_last;
        count_next = 10'd1;
      end else if (open) begin
        if (at_end) begin
          beat_error = ~smp_last;
          complete = smp_last;
          word_write = smp_last;
          open_next = 1'b0;
        end else if (smp_last) begin
          beat_error = 1'b1;
          open_next = 1'b0;
        end else begin
          word_write = count[0];
          count_next = count + 10'd1;
        end
      end else begin
        beat_error = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      fill_bank <= 1'b0;
    end else begin
      open <= open_next;
      if (complete) begin
        fill_bank <= ~fill_bank;
      end
    end
  end

  always_ff @(posedge clk) begin
    count <= count_next;
  end

  // READY
  // The 1,024th beat waits until the decoder is free, so a finished codeword
  // never queues behind the one being decoded. The decision is registered and
  // uses the state after this cycle's beat.
  assign hold_last = decoder_busy & open_next & (count_next == LAST_BEAT);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= accept_enable & ~hold_last;
    end
  end

  // The register still shows its old value at the first edge at which the
  // reset acts, so the reset closes the port directly.
  assign smp_ready = ready & ~rst;

  // PACKING AND SRAM WRITE
  // Even beats go to the low half, odd beats to the high half, and the word is
  // written in the cycle after its odd beat.
  always_ff @(posedge clk) begin
    if (accept & (smp_first | ~count[0])) begin
      ram_wdata[31:0] <= smp_data;
    end
    if (word_write) begin
      ram_wdata[63:32] <= smp_data;
      ram_addr <= count[9:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 4'd0;
    end else begin
      ram_ce <= {4{word_write}} & (4'd1 << {fill_bank, count[1]});
    end
  end

  assign ram_we = 1'b1;

  // CODEWORD START AND FRAMING ERROR
  always_ff @(posedge clk) begin
    if (rst) begin
      last_word_write <= 1'b0;
      cw_start <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      last_word_write <= complete;
      cw_start <= last_word_write;
      framing_error <= beat_error;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      cw_bank <= fill_bank;
    end
  end

endmodule

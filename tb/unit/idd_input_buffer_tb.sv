`timescale 1ns / 1ps

module idd_input_buffer_tb;

  // CLOCK AND DUT
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic        smp_first = 1'b0;
  logic        smp_last = 1'b0;
  logic [31:0] smp_data = 32'd0;
  logic        accept_enable = 1'b0;
  logic        decoder_busy = 1'b0;
  logic        cw_start;
  logic        cw_bank;
  logic        framing_error;
  logic [3:0]  ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  always #0.625 clk = ~clk;

  idd_input_buffer u_dut (
    .clk           (clk),
    .rst           (rst),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_first     (smp_first),
    .smp_last      (smp_last),
    .smp_data      (smp_data),
    .accept_enable (accept_enable),
    .decoder_busy  (decoder_busy),
    .cw_start      (cw_start),
    .cw_bank       (cw_bank),
    .framing_error (framing_error),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata)
  );

  // MONITORS
  int          failures = 0;
  int          cycle = 0;
  int          framing_errors = 0;
  int          starts = 0;
  int          start_cycle = -1;
  int          start_bank = -1;
  int          last_write_cycle = -1;
  int          last_accept_cycle = -1;
  logic [63:0] memory [4][256];

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (smp_valid & smp_ready) begin
      last_accept_cycle <= cycle;
    end
    if (|ram_ce) begin
      if (!$onehot(ram_ce)) begin
        fail($sformatf("ram_ce %b is not one-hot", ram_ce));
      end
      if (ram_we !== 1'b1) begin
        fail("write without ram_we");
      end
      for (int i = 0; i < 4; i++) begin
        if (ram_ce[i]) begin
          memory[i][ram_addr] <= ram_wdata;
        end
      end
      last_write_cycle <= cycle;
    end
    if (framing_error === 1'b1) begin
      framing_errors <= framing_errors + 1;
    end
    if (cw_start === 1'b1) begin
      starts <= starts + 1;
      start_cycle <= cycle;
      start_bank <= int'(cw_bank);
    end
    if (!rst && (^{smp_ready, cw_start, framing_error, ram_ce} === 1'bx)) begin
      fail("control output unknown after reset");
    end
  end

  // STIMULUS HELPERS
  // Signals change on the falling edge. A beat is taken at the rising edge
  // when smp_ready, a register, was already high at the falling edge before.
  function automatic logic [31:0] beat_data(input int codeword, input int beat);
    return {8'(codeword), 8'hA5, 16'(beat)};
  endfunction

  task automatic send_beat(input logic first, input logic last, input logic [31:0] data);
    smp_valid = 1'b1;
    smp_first = first;
    smp_last = last;
    smp_data = data;
    while (smp_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_last = 1'b0;
    smp_data = 32'hxxxx_xxxx;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Beats first .. first + count - 1 of a codeword; gap_every > 0 inserts an
  // idle cycle after every gap_every beats.
  task automatic send_beats(input int codeword, input int first_beat, input int count,
                            input int gap_every);
    for (int t = first_beat; t < first_beat + count; t++) begin
      send_beat(t == 0, t == 1023, beat_data(codeword, t));
      if (gap_every > 0 && (t % gap_every) == gap_every - 1) begin
        idle(1);
      end
    end
  endtask

  task automatic check_bank(input int codeword, input int bank);
    for (int w = 0; w < 512; w++) begin
      logic [63:0] expected;
      logic [63:0] actual;
      expected = {beat_data(codeword, 2*w + 1), beat_data(codeword, 2*w)};
      actual = memory[2*bank + (w % 2)][w / 2];
      if (actual !== expected) begin
        fail($sformatf("codeword %0d bank %0d word %0d: %h, expected %h",
                       codeword, bank, w, actual, expected));
        return;
      end
    end
  endtask

  task automatic check_start(input int starts_before, input int bank);
    idle(4);
    if (starts != starts_before + 1) begin
      fail($sformatf("%0d cw_start pulses, expected 1", starts - starts_before));
    end else if (start_bank != bank) begin
      fail($sformatf("cw_bank %0d, expected %0d", start_bank, bank));
    end else if (start_cycle != last_write_cycle + 1) begin
      fail($sformatf("cw_start in cycle %0d, last write in cycle %0d",
                     start_cycle, last_write_cycle));
    end
  endtask

  task automatic check_errors(input int expected, input string label);
    idle(3);
    if (framing_errors != expected) begin
      fail($sformatf("%s: %0d framing errors, expected %0d", label, framing_errors, expected));
    end
  endtask

  task automatic clear_memory();
    for (int i = 0; i < 4; i++) begin
      for (int a = 0; a < 256; a++) begin
        memory[i][a] = 64'hxxxx_xxxx_xxxx_xxxx;
      end
    end
  endtask

  // TESTS
  initial begin
    int starts_before;
    int wait_start;
    int release_cycle;

    clear_memory();

    // reset and NEED_COMMIT
    idle(4);
    accept_enable = 1'b1;
    idle(4);
    if (smp_ready !== 1'b0) begin
      fail("smp_ready high in reset");
    end
    accept_enable = 1'b0;
    rst = 1'b0;
    idle(8);
    if (smp_ready !== 1'b0) begin
      fail("smp_ready high without accept_enable");
    end

    // first beat offered in the first cycle after reset
    rst = 1'b1;
    accept_enable = 1'b1;
    idle(3);
    rst = 1'b0;
    release_cycle = cycle;
    starts_before = starts;
    send_beat(1'b1, 1'b0, beat_data(1, 0));
    if (last_accept_cycle != release_cycle + 1) begin
      fail($sformatf("first beat taken %0d cycles after reset release, expected 1",
                     last_accept_cycle - release_cycle));
    end
    send_beats(1, 1, 1023, 0);
    check_start(starts_before, 0);
    check_bank(1, 0);
    check_errors(0, "codeword 1");
    $display("codeword 1 into bank 0, ready one cycle after reset release");

    // DR-1 hold of the last beat while the decoder is busy
    decoder_busy = 1'b1;
    starts_before = starts;
    send_beats(2, 0, 1023, 7);
    idle(2);
    if (smp_ready !== 1'b0) begin
      fail("smp_ready high before beat 1023 while the decoder is busy");
    end
    smp_valid = 1'b1;
    smp_last = 1'b1;
    smp_data = beat_data(2, 1023);
    wait_start = cycle;
    idle(40);
    if (last_accept_cycle >= wait_start) begin
      fail("beat 1023 accepted while the decoder is busy");
    end
    decoder_busy = 1'b0;
    send_beat(1'b0, 1'b1, beat_data(2, 1023));
    check_start(starts_before, 1);
    check_bank(2, 1);
    check_errors(0, "codeword 2");
    $display("codeword 2 into bank 1, last beat held %0d cycles", last_accept_cycle - wait_start);

    // smp_first inside an open codeword restarts the same bank
    starts_before = starts;
    send_beats(3, 0, 100, 0);
    send_beats(4, 0, 1024, 3);
    check_start(starts_before, 0);
    check_bank(4, 0);
    check_errors(1, "restart");
    $display("restart after 100 beats: one framing error, bank 0 reused");

    // early smp_last
    send_beats(5, 0, 500, 0);
    send_beat(1'b0, 1'b1, beat_data(5, 500));
    check_errors(2, "early last");

    // stray beats outside a codeword
    send_beat(1'b0, 1'b0, beat_data(6, 0));
    send_beat(1'b0, 1'b1, beat_data(6, 1));
    check_errors(4, "stray beats");

    // smp_first and smp_last on one beat, outside and inside a codeword
    send_beat(1'b1, 1'b1, beat_data(7, 0));
    check_errors(5, "first and last together");
    send_beats(7, 0, 10, 0);
    send_beat(1'b1, 1'b1, beat_data(7, 0));
    check_errors(6, "first and last inside a codeword");

    // 1,024th beat without smp_last
    starts_before = starts;
    send_beats(8, 0, 1023, 0);
    send_beat(1'b0, 1'b0, beat_data(8, 1023));
    check_errors(7, "missing last");
    if (starts != starts_before) begin
      fail("cw_start after a dropped codeword");
    end

    // full codeword after the drops goes to the bank that was filling
    starts_before = starts;
    send_beats(9, 0, 1024, 0);
    check_start(starts_before, 1);
    check_bank(9, 1);
    check_errors(7, "codeword 9");
    $display("framing cases: %0d framing errors as expected", framing_errors);

    // reset in the middle of a codeword while bank 1 is filling
    starts_before = starts;
    send_beats(10, 0, 1024, 0);
    check_start(starts_before, 0);
    send_beats(11, 0, 300, 0);
    rst = 1'b1;
    idle(1);
    if (smp_ready !== 1'b0) begin
      fail("smp_ready high in reset");
    end
    idle(4);
    rst = 1'b0;
    send_beat(1'b0, 1'b0, beat_data(11, 300));
    check_errors(8, "beat after reset");
    starts_before = starts;
    send_beats(12, 0, 1024, 5);
    check_start(starts_before, 0);
    check_bank(12, 0);
    check_errors(8, "codeword 12");
    $display("reset mid-codeword: bank 0 restarts, old codeword dropped");

    if (failures == 0) begin
      $display("PASS idd_input_buffer_tb");
    end else begin
      $display("FAIL idd_input_buffer_tb: %0d failures", failures);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL idd_input_buffer_tb: time-out");
    $finish;
  end

endmodule

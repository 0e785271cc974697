`timescale 1ns/1ps

module idd_slice_reset_tb;

  // CLOCKS AND RESETS
  localparam real CLK_PERIOD = 1.25;
  localparam real PCLK_PERIOD = 10.03;   // off eight clk periods, so the phase drifts
  localparam real PCLK_OFFSET = 2.71;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_PATTERN = 12'h040;
  localparam logic [31:0] STATUS_COMMIT_PENDING = 32'h1;

  // RUN
  localparam int     POWER_ON_PCLK_CYCLES = 4;
  localparam int     COMPUTE_RESET_CYCLES = 4;
  localparam int     IDLE_CYCLES = 4000;
  localparam int     STALL_CYCLES = 300;
  localparam int     INPUT_BEATS = 1024;
  localparam int     OUTPUT_BEATS = 120;
  localparam int     FEW_BEATS = 6;
  localparam longint CODEWORD_CYCLES = 20000;   // bound on one codeword, for time-outs
  localparam real    TIME_LIMIT = 60000.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_OFFSET);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // PORTS
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic        smp_first = 1'b0;
  logic        smp_last = 1'b0;
  logic [31:0] smp_data = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b0;
  logic        dec_first;
  logic        dec_last;
  logic [8:0]  dec_parity_errors;
  logic [31:0] dec_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  idd_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .smp_valid         (smp_valid),
    .smp_ready         (smp_ready),
    .smp_first         (smp_first),
    .smp_last          (smp_last),
    .smp_data          (smp_data),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_first         (dec_first),
    .dec_last          (dec_last),
    .dec_parity_errors (dec_parity_errors),
    .dec_data          (dec_data),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // BOOKKEEPING
  string  step = "power-on reset";
  longint clk_cycle = 0;
  bit     closed_until_commit = 1'b0;
  longint clk_samples = 0;
  longint pclk_samples = 0;
  longint beats_out = 0;
  longint codewords_out = 0;
  int     reads = 0;
  bit     clk_checked = 1'b0;
  bit     pclk_checked = 1'b0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  task automatic fail(string what);
    $display("CHECK FAIL %s at %0.3f ns (clk cycle %0d, %s)", what, $realtime, clk_cycle, step);
    $finish;
  endtask

  task automatic check_bit(string name, logic value);
    if ($isunknown(value))
      fail($sformatf("%s is unknown (%b)", name, value));
  endtask

  task automatic check_word(string name, logic [31:0] value);
    if ($isunknown(value))
      fail($sformatf("%s is unknown (0x%h)", name, value));
  endtask

  initial begin
    #(TIME_LIMIT);
    fail("time-out of the whole run");
  end

  // MONITORS
  // Each domain is checked from its third rising edge after power-on, where
  // the reset acts, to the end of the run. Outputs are sampled a quarter
  // period before the rising edge, and inputs change on the falling edge.
  initial begin
    repeat (3) @(posedge clk);
    clk_checked = 1'b1;
  end

  initial begin
    repeat (3) @(posedge pclk);
    pclk_checked = 1'b1;
  end

  always @(negedge clk) begin
    #(CLK_PERIOD / 4.0);
    if (clk_checked) begin
      clk_samples++;
      check_bit("smp_ready", smp_ready);
      if (closed_until_commit && smp_ready === 1'b1)
        fail("smp_ready is 1 before the first commit");
      check_bit("dec_valid", dec_valid);
      check_bit("dec_first", dec_first);
      check_bit("dec_last", dec_last);
      check_word("scan_out", scan_out);

      // dec_parity_errors is defined only while a beat is offered
      if (dec_valid)
        check_word("dec_parity_errors", dec_parity_errors);
      if (dec_valid && dec_ready) begin
        beats_out++;
        if (dec_last)
          codewords_out++;
      end
    end
  end

  always @(negedge pclk) begin
    #(PCLK_PERIOD / 4.0);
    if (pclk_checked) begin
      pclk_samples++;
      check_bit("apb_pready", apb_pready);
      check_bit("apb_pslverr", apb_pslverr);
      check_bit("apb_irq", apb_irq);
      check_word("scan_out", scan_out);
    end
  end

  // APB
  // Called at a falling edge of pclk. apb_prdata is defined only in the
  // cycle in which a read completes, so it is checked there.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits = 0;

    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;

    @(negedge pclk);
    apb_penable = 1'b1;
    #(PCLK_PERIOD / 4.0);
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits > 16)
        fail($sformatf("time-out of the APB access at 0x%03h", address));
      @(negedge pclk);
      #(PCLK_PERIOD / 4.0);
    end
    check_bit("apb_pslverr", apb_pslverr);
    if (!write)
      check_word($sformatf("apb_prdata of the read at 0x%03h", address), apb_prdata);
    if (apb_pslverr)
      fail($sformatf("PSLVERR on the access at 0x%03h", address));
    rdata = apb_prdata;
    reads += !write;

    @(posedge pclk);
    #(PCLK_PERIOD / 8.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_access(1'b0, ADDR_STATUS, '0, status);
  endtask

  // Reads CTRL to TAPS (0x01C is unmapped) and every PATTERN_p. The staging
  // registers sit behind closed clock gates, so a read shows whether the
  // reset reached them.
  task automatic read_registers();
    logic [31:0] value;

    for (int address = 'h000; address <= 'h020; address += 4) begin
      if (address != 'h01C) begin
        @(negedge pclk);
        apb_access(1'b0, 12'(address), '0, value);
      end
    end
    for (int p = 0; p < dut.PATTERNS; p++) begin
      @(negedge pclk);
      apb_access(1'b0, ADDR_PATTERN + 12'(4 * p), '0, value);
    end
  endtask

  // Writes COMMIT and polls STATUS until COMMIT_PENDING falls.
  task automatic commit_staging_set();
    logic [31:0] status;
    int          polls = 0;

    @(negedge pclk);
    apb_access(1'b1, ADDR_CTRL, 32'h1, status);
    do begin
      polls++;
      if (polls > 40)
        fail("time-out of the commit");
      @(negedge pclk);
      read_status(status);
    end while (status & STATUS_COMMIT_PENDING);
  endtask

  // SAMPLE INPUT
  // Sends the first beats of a codeword, all 1,024 of them when count is
  // INPUT_BEATS. smp_ready is registered, so its value at the falling edge
  // holds up to the next rising edge, where the beat is taken.
  task automatic send_beats(int count);
    longint waits;

    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_first = beat == 0;
      smp_last = beat == INPUT_BEATS - 1;
      smp_data = $urandom;
      waits = 0;
      while (smp_ready !== 1'b1) begin
        waits++;
        if (waits > CODEWORD_CYCLES)
          fail($sformatf("time-out of input beat %0d", beat));
        @(negedge clk);
      end
    end

    @(negedge clk);
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_last = 1'b0;
  endtask

  // Random beats from the current falling edge on, with dec_ready low for
  // the first half and random for the second.
  task automatic idle_traffic(int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      smp_valid = $urandom;
      smp_first = $urandom;
      smp_last = $urandom;
      smp_data = $urandom;
      dec_ready = cycle >= cycles / 2 && $urandom_range(1, 0);
      @(negedge clk);
    end

    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_last = 1'b0;
    dec_ready = 1'b0;
  endtask

  task automatic wait_beats(longint count);
    longint cycles = 0;

    while (beats_out < count) begin
      cycles++;
      if (cycles > CODEWORD_CYCLES)
        fail($sformatf("time-out waiting for decoded beat %0d", count));
      @(negedge clk);
    end
  endtask

  // SEQUENCE
  bit          long_run;
  logic [31:0] status;

  int          preset_cycles;

  initial begin
    long_run = $test$plusargs("long");

    // Power-on with a short compute reset: rst_n rises 0.2 ns after the second
    // clk cycle, before the register-file reset has acted, and presetn after
    // preset_cycles pclk cycles. The port must stay closed until the commit.
    if ($value$plusargs("early_release=%d", preset_cycles)) begin
      closed_until_commit = 1'b1;
      fork
        idle_traffic(IDLE_CYCLES);
        begin
          #(2.0 * CLK_PERIOD + 0.2);
          rst_n = 1'b1;
          #(real'(preset_cycles) * PCLK_PERIOD - $realtime);
          presetn = 1'b1;
          step = "reads after power-on";
          read_status(status);
          if (status !== 32'h2)
            fail($sformatf("STATUS 0x%08h after power-on, NEED_COMMIT alone expected", status));
          read_registers();
          if (apb_irq !== 1'b1)
            fail("apb_irq is not 1 after power-on");
          step = "idle after power-on";
        end
      join

      step = "commit";
      closed_until_commit = 1'b0;
      commit_staging_set();
      step = "a few beats";
      send_beats(FEW_BEATS);
      $display("CHECK PASS %0d clk and %0d pclk samples, %0d APB reads, %0d decoded beats",
               clk_samples, pclk_samples, reads, beats_out);
      $finish;
    end

    // Both resets from time zero, with beats offered throughout. dec_ready
    // stays low, so the output FIFO gate has no enable but the reset. No beat
    // is taken before the commit, because NEED_COMMIT is set.
    fork
      idle_traffic(IDLE_CYCLES);
      begin
        repeat (POWER_ON_PCLK_CYCLES) @(posedge pclk);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;
        step = "reads after power-on";
        read_status(status);
        read_registers();
        step = "idle after power-on";
      end
    join

    step = "commit";
    commit_staging_set();

    // The long run lets one codeword leave and stalls the next after a few
    // beats. Two SOVA passes take minutes in Icarus, so the short run stalls
    // the output from the start and resets in the first SOVA pass.
    if (long_run) begin
      step = "two codewords";
      dec_ready = 1'b1;
      send_beats(INPUT_BEATS);
      fork
        send_beats(INPUT_BEATS);
      join_none
      wait_beats(OUTPUT_BEATS + FEW_BEATS);
      if (codewords_out != 1)
        fail($sformatf("%0d codewords out after %0d beats, expected 1", codewords_out, beats_out));
      @(negedge clk);
      dec_ready = 1'b0;
    end else begin
      step = "a codeword and a few beats of the next";
      send_beats(INPUT_BEATS);
      send_beats(FEW_BEATS);
    end
    step = "output stalled";
    repeat (STALL_CYCLES) @(negedge clk);

    step = "rst_n alone with the output stalled";
    fork
      idle_traffic(IDLE_CYCLES);
      begin
        rst_n = 1'b0;
        repeat (COMPUTE_RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        step = "reads after rst_n";
        @(negedge pclk);
        read_status(status);
        read_registers();
        step = "idle after rst_n";
      end
    join

    $display("CHECK PASS %0d clk and %0d pclk samples, %0d APB reads, %0d decoded beats",
             clk_samples, pclk_samples, reads, beats_out);
    $finish;
  end

endmodule

`timescale 1ns / 1ps

module idd_apb_regs_tb #(
  parameter int  PATTERNS = 8,
  parameter real CLK_PERIOD = 1.25
);

  localparam int SET_BITS = 16 + 32 * PATTERNS;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] CODEWORDS = 12'h010;
  localparam logic [11:0] FRAMING_ERRORS = 12'h014;
  localparam logic [11:0] PARITY = 12'h018;
  localparam logic [11:0] TAPS = 12'h020;
  localparam logic [11:0] PATTERN_BASE = 12'h040;

  // CLOCKS, RESETS AND DUT
  // pclk runs slightly off 100 MHz so that its phase against clk drifts. A
  // run with CLK_PERIOD near 10 ns has the clock ratio of scan shift, where a
  // register-file reset can meet the copy of a pending commit.
  logic                  clk = 1'b0;
  logic                  pclk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  presetn = 1'b0;
  logic                  rst_n_sync;
  logic                  presetn_sync;
  logic                  rst;
  logic                  prst;
  logic                  psel = 1'b0;
  logic                  penable = 1'b0;
  logic                  pwrite = 1'b0;
  logic [11:0]           paddr = 12'd0;
  logic [31:0]           pwdata = 32'd0;
  logic [31:0]           prdata;
  logic                  pready;
  logic                  pslverr;
  logic                  irq;
  logic [7:0]            tap0;
  logic [7:0]            tap1;
  logic [8*PATTERNS-1:0] a1;
  logic [8*PATTERNS-1:0] a2;
  logic [8*PATTERNS-1:0] iv;
  logic [8*PATTERNS-1:0] lv;
  logic                  need_commit;
  logic                  decoder_busy = 1'b0;
  logic                  cw_done = 1'b0;
  logic [8:0]            cw_parity = 9'd0;
  logic                  framing_error = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #4.99 pclk = ~pclk;

  idd_sync #(.WIDTH(1)) u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  idd_sync #(.WIDTH(1)) u_prst_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_sync)
  );

  assign rst = ~rst_n_sync;
  assign prst = ~presetn_sync;

  idd_apb_regs #(
    .PATTERNS (PATTERNS)
  ) u_dut (
    .clk           (clk),
    .rst           (rst),
    .pclk          (pclk),
    .presetn       (presetn),
    .prst          (prst),
    .scan_en       (1'b0),
    .apb_psel      (psel),
    .apb_penable   (penable),
    .apb_pwrite    (pwrite),
    .apb_paddr     (paddr),
    .apb_pwdata    (pwdata),
    .apb_prdata    (prdata),
    .apb_pready    (pready),
    .apb_pslverr   (pslverr),
    .apb_irq       (irq),
    .tap0          (tap0),
    .tap1          (tap1),
    .a1            (a1),
    .a2            (a2),
    .iv            (iv),
    .lv            (lv),
    .need_commit   (need_commit),
    .decoder_busy  (decoder_busy),
    .cw_done       (cw_done),
    .cw_parity     (cw_parity),
    .framing_error (framing_error)
  );

  // COEFFICIENT SETS
  // A set is held as {PATTERN_p words, TAPS}, in the order of the register map.
  typedef logic [SET_BITS-1:0] set_t;

  int   failures = 0;
  set_t active;
  set_t active_before;
  int   active_changes = 0;

  task automatic fail(input string message);
    failures++;
    $display("FAIL %0t: %s", $time, message);
  endtask

  always_comb begin
    active[15:0] = {tap1, tap0};
    for (int p = 0; p < PATTERNS; p++) begin
      active[16 + 32*p +: 32] = {lv[8*p +: 8], iv[8*p +: 8], a2[8*p +: 8], a1[8*p +: 8]};
    end
  end

  function automatic set_t random_set();
    set_t value;
    for (int i = 0; i < SET_BITS; i += 16) begin
      value[i +: 16] = 16'($urandom);
    end
    return value;
  endfunction

  function automatic set_t default_set();
    set_t value;
    value[15:0] = 16'h1428;
    for (int p = 0; p < PATTERNS; p++) begin
      value[16 + 32*p +: 32] = 32'h0040_0000;
    end
    return value;
  endfunction

  // The active set may change only in a cycle after one with decoder_busy = 0.
  always @(posedge clk) begin
    logic busy_before;
    if (!rst && active !== active_before) begin
      active_changes <= active_changes + 1;
      if (busy_before) begin
        fail("active set changed while the decoder was busy");
      end
    end
    active_before <= active;
    busy_before = decoder_busy;
  end

  always @(posedge pclk) begin
    if (!prst && (^{pready, irq} === 1'bx)) begin
      fail("APB control output unknown after reset");
    end
    if (!prst && psel && penable && (pslverr === 1'bx)) begin
      fail("pslverr unknown");
    end
  end

  // APB MASTER
  // Requests change on the falling edge of pclk; a transfer ends at the
  // rising edge after an access phase with pready high.
  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data,
                              output logic error, output int waits);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    #0.1;
    while (pready !== 1'b1) begin
      waits++;
      @(negedge pclk);
      #0.1;
    end
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    #0.1;
    psel = 1'b0;
    penable = 1'b0;
    pwdata = 32'hxxxx_xxxx;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input logic expect_error);
    logic [31:0] unused;
    logic        error;
    int          waits;
    apb_transfer(1'b1, address, data, unused, error, waits);
    if (error !== expect_error) begin
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          input logic expect_error);
    logic error;
    int   waits;
    apb_transfer(1'b0, address, 32'd0, data, error, waits);
    if (error !== expect_error) begin
      fail($sformatf("read of %h: pslverr %b, expected %b", address, error, expect_error));
    end
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected,
                            input string label);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    if (data !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", label, data, address, expected));
    end
  endtask

  task automatic write_set(input set_t value, input logic expect_error);
    apb_write(TAPS, {16'd0, value[15:0]}, expect_error);
    for (int p = 0; p < PATTERNS; p++) begin
      apb_write(PATTERN_BASE + 12'(4*p), value[16 + 32*p +: 32], expect_error);
    end
  endtask

  task automatic check_staging(input set_t value, input string label);
    check_read(TAPS, {16'd0, value[15:0]}, label);
    for (int p = 0; p < PATTERNS; p++) begin
      check_read(PATTERN_BASE + 12'(4*p), value[16 + 32*p +: 32], label);
    end
  endtask

  task automatic wait_commit_done(input int limit);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      apb_read(STATUS, status, 1'b0);
      if (status[0] == 1'b0) begin
        return;
      end
    end
    fail("COMMIT_PENDING did not fall");
  endtask

  task automatic commit(input set_t value);
    write_set(value, 1'b0);
    apb_write(CTRL, 32'd1, 1'b0);
    wait_commit_done(40);
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_status();
    repeat (40) @(posedge clk);
    repeat (8) @(posedge pclk);
  endtask

  task automatic check_active(input set_t expected, input string label);
    if (active !== expected) begin
      fail($sformatf("%s: active set %h, expected %h", label, active, expected));
    end
  endtask

  task automatic pulse_framing(input int count);
    repeat (count) begin
      @(negedge clk);
      framing_error = 1'b1;
      @(negedge clk);
      framing_error = 1'b0;
    end
  endtask

  task automatic pulse_done(input int count);
    repeat (count) begin
      @(negedge clk);
      cw_done = 1'b1;
      @(negedge clk);
      cw_done = 1'b0;
    end
  endtask

  // TESTS
  initial begin
    set_t        set_a;
    set_t        set_b;
    set_t        set_c;
    set_t        previous;
    set_t        offered;
    logic [31:0] data;
    logic        error;
    int          waits;
    int          kept;
    int          discarded;

    // power-on, with an access waiting in presetn
    repeat (10) @(posedge pclk);
    rst_n = 1'b1;
    fork
      begin
        apb_transfer(1'b0, TAPS, 32'd0, data, error, waits);
      end
      begin
        repeat (3) @(posedge pclk);
        #3.3;
        presetn = 1'b1;
      end
    join
    if (waits < 3 || error !== 1'b0 || data !== 32'h0000_1428) begin
      fail($sformatf("access across presetn: %0d wait states, pslverr %b, data %h",
                     waits, error, data));
    end
    $display("access during presetn completed after %0d wait states", waits);

    // reset values
    repeat (4) @(posedge pclk);
    check_read(CTRL, 32'd0, "reset");
    check_read(STATUS, 32'h2, "reset");
    check_read(IRQ_STATUS, 32'h1, "reset");
    check_read(IRQ_ENABLE, 32'h1, "reset");
    check_read(CODEWORDS, 32'd0, "reset");
    check_read(FRAMING_ERRORS, 32'd0, "reset");
    check_read(PARITY, 32'd0, "reset");
    check_staging(default_set(), "reset");
    if (irq !== 1'b1) begin
      fail("apb_irq low with NEED_COMMIT after reset");
    end
    if (need_commit !== 1'b1) begin
      fail("need_commit low after reset");
    end

    // unmapped and read-only addresses
    apb_read(12'h01C, data, 1'b1);
    apb_read(12'h024, data, 1'b1);
    apb_read(12'h03C, data, 1'b1);
    apb_read(PATTERN_BASE + 12'(4*PATTERNS), data, 1'b1);
    apb_read(12'hFFC, data, 1'b1);
    apb_write(12'h01C, 32'hFFFF_FFFF, 1'b1);
    apb_write(PATTERN_BASE + 12'(4*PATTERNS), 32'hFFFF_FFFF, 1'b1);
    apb_write(STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(CODEWORDS, 32'hFFFF_FFFF, 1'b1);
    apb_write(FRAMING_ERRORS, 32'hFFFF_FFFF, 1'b1);
    apb_write(PARITY, 32'hFFFF_FFFF, 1'b1);
    apb_write(CTRL, 32'd0, 1'b0);
    check_read(STATUS, 32'h2, "after refused writes");
    check_staging(default_set(), "after refused writes");
    $display("register map: reset values and PSLVERR cases checked");

    // first commit with the decoder idle
    set_a = random_set();
    commit(set_a);
    check_active(set_a, "first commit");
    check_read(STATUS, 32'h0, "after first commit");
    check_read(IRQ_STATUS, 32'h0, "after first commit");
    if (irq !== 1'b0 || need_commit !== 1'b0) begin
      fail("NEED_COMMIT or apb_irq still high after the first commit");
    end
    $display("commit with the decoder idle: set active, NEED_COMMIT cleared");

    // commits while the decoder is busy
    decoder_busy = 1'b1;
    set_b = random_set();
    set_c = random_set();
    commit(set_b);
    repeat (100) @(posedge clk);
    check_active(set_a, "busy decoder");
    write_set(set_c, 1'b0);
    apb_write(CTRL, 32'd1, 1'b0);
    repeat (10) @(posedge pclk);
    check_read(STATUS, 32'h1, "second commit behind a waiting set");
    apb_write(TAPS, 32'h0000_5555, 1'b1);
    apb_write(PATTERN_BASE, 32'h5555_5555, 1'b1);
    apb_write(CTRL, 32'd1, 1'b1);
    apb_write(CTRL, 32'd0, 1'b0);
    apb_write(IRQ_ENABLE, 32'h1, 1'b0);
    check_staging(set_c, "staging while pending");
    active_changes = 0;
    @(negedge clk);
    decoder_busy = 1'b0;
    repeat (4) @(posedge clk);
    check_active(set_b, "first commit point");
    wait_commit_done(40);
    repeat (4) @(posedge clk);
    check_active(set_c, "second commit point");
    if (active_changes != 2) begin
      fail($sformatf("%0d active set changes, expected 2", active_changes));
    end
    $display("busy decoder: set B waited, set C waited behind it, both loaded in order");

    // presetn at many offsets into a pending commit
    kept = 0;
    discarded = 0;
    previous = set_c;
    for (int offset = 0; offset < 48; offset++) begin
      offered = random_set();
      write_set(offered, 1'b0);
      apb_write(CTRL, 32'd1, 1'b0);
      repeat (offset) #1.37;
      presetn = 1'b0;
      #25;
      presetn = 1'b1;
      repeat (8) @(posedge pclk);
      if (active === offered) begin
        kept++;
      end else if (active === previous) begin
        discarded++;
      end else begin
        fail($sformatf("offset %0d: active set is neither the old nor the offered set", offset));
      end
      check_read(STATUS, 32'h0, "after presetn");
      check_staging(default_set(), "after presetn");
      check_read(IRQ_ENABLE, 32'h1, "after presetn");
      previous = random_set();
      commit(previous);
      check_active(previous, "commit after presetn");
    end
    $display("presetn into a pending commit: %0d sets kept, %0d discarded, none torn",
             kept, discarded);
    if (kept == 0 || (CLK_PERIOD > 5.0 && discarded == 0)) begin
      fail("the presetn sweep did not reach the expected outcomes");
    end

    // status crossing and interrupts
    pulse_framing(5);
    @(negedge clk);
    cw_parity = 9'h0A5;
    pulse_done(2);
    cw_parity = 9'h13C;
    pulse_done(1);
    wait_status();
    check_read(CODEWORDS, 32'd3, "status");
    check_read(FRAMING_ERRORS, 32'd5, "status");
    check_read(PARITY, 32'h13C, "status");
    check_read(IRQ_STATUS, 32'h6, "status");
    if (irq !== 1'b0) begin
      fail("apb_irq high with DONE and FRAMING disabled");
    end
    apb_write(IRQ_ENABLE, 32'h4, 1'b0);
    repeat (2) @(posedge pclk);
    if (irq !== 1'b1) begin
      fail("apb_irq low with DONE enabled");
    end
    apb_write(IRQ_STATUS, 32'h5, 1'b0);
    check_read(IRQ_STATUS, 32'h2, "write one to clear");
    repeat (2) @(posedge pclk);
    if (irq !== 1'b0) begin
      fail("apb_irq high after DONE was cleared");
    end
    apb_write(IRQ_STATUS, 32'h2, 1'b0);
    check_read(IRQ_STATUS, 32'h0, "write one to clear");
    $display("status: counts, parity and sticky events crossed, W1C checked");

    // framing counter saturates, codeword counter wraps
    @(negedge clk);
    framing_error = 1'b1;
    repeat (70000) @(negedge clk);
    framing_error = 1'b0;
    cw_done = 1'b1;
    repeat (65536) @(negedge clk);
    cw_done = 1'b0;
    wait_status();
    check_read(FRAMING_ERRORS, 32'h0000_FFFF, "saturation");
    check_read(CODEWORDS, 32'd3, "wrap");

    // compute reset alone
    apb_write(IRQ_ENABLE, 32'h7, 1'b0);
    apb_write(IRQ_STATUS, 32'h6, 1'b0);
    set_a = random_set();
    write_set(set_a, 1'b0);
    previous = active;
    fork
      pulse_framing(200);
      begin
        repeat (50) @(negedge clk);
        rst_n = 1'b0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    wait_status();
    check_active(previous, "after rst_n");
    check_read(STATUS, 32'h2, "after rst_n");
    check_staging(set_a, "after rst_n");
    if (irq !== 1'b1 || need_commit !== 1'b1) begin
      fail("NEED_COMMIT or apb_irq low after rst_n");
    end
    check_read(CODEWORDS, 32'd0, "after rst_n");
    apb_read(FRAMING_ERRORS, data, 1'b0);
    if (data > 32'd200) begin
      fail($sformatf("FRAMING_ERRORS %0d after rst_n", data));
    end
    apb_write(CTRL, 32'd1, 1'b0);
    wait_commit_done(40);
    repeat (4) @(posedge clk);
    check_active(set_a, "commit after rst_n");
    check_read(STATUS, 32'h0, "commit after rst_n");
    $display("rst_n alone: active set kept, counters cleared, NEED_COMMIT until the next commit");

    // compute reset during a pending commit with the decoder busy
    decoder_busy = 1'b1;
    set_b = random_set();
    commit(set_b);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    decoder_busy = 1'b0;
    repeat (8) @(posedge pclk);
    check_active(set_a, "acknowledged set dropped by rst_n");
    check_read(STATUS, 32'h2, "acknowledged set dropped by rst_n");
    apb_write(CTRL, 32'd1, 1'b0);
    wait_commit_done(40);
    repeat (4) @(posedge clk);
    check_active(set_b, "commit again after rst_n");

    // register-file reset alone
    pulse_done(4);
    wait_status();
    previous = active;
    @(negedge pclk);
    presetn = 1'b0;
    @(negedge pclk);
    fork
      begin
        @(negedge pclk);
        presetn = 1'b1;
      end
      apb_transfer(1'b0, IRQ_STATUS, 32'd0, data, error, waits);
    join
    if (error !== 1'b0 || data[2:1] !== 2'b00) begin
      fail($sformatf("first access after presetn: pslverr %b, IRQ_STATUS %h", error, data));
    end
    check_read(IRQ_ENABLE, 32'h1, "after presetn");
    check_staging(default_set(), "after presetn");
    check_active(previous, "after presetn");
    wait_status();
    check_read(CODEWORDS, 32'd4, "copies refreshed after presetn");
    $display("presetn alone: staging and interrupt state reset, first access took %0d wait states",
             waits);

    if (failures == 0) begin
      $display("PASS idd_apb_regs_tb PATTERNS=%0d CLK_PERIOD=%0.2f", PATTERNS, CLK_PERIOD);
    end else begin
      $display("FAIL idd_apb_regs_tb PATTERNS=%0d CLK_PERIOD=%0.2f: %0d failures",
               PATTERNS, CLK_PERIOD, failures);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL idd_apb_regs_tb: time-out");
    $finish;
  end

endmodule

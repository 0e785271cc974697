`timescale 1ns / 1ps

module idd_apb_regs_tb #(
  parameter int  PATTERNS = 8,
  parameter real CLK_PERIOD = 1.25
);

  localparam int  SET_BITS = 16 + 32 * PATTERNS;
  localparam real PCLK_PERIOD = 9.98;
  localparam int  FALL_FIRST = CLK_PERIOD < 2.0 ? 14 : 1;  // first rst_n offset after a COMMIT

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] CODEWORDS = 12'h010;
  localparam logic [11:0] FRAMING_ERRORS = 12'h014;
  localparam logic [11:0] PARITY = 12'h018;
  localparam logic [11:0] TAPS = 12'h020;
  localparam logic [11:0] PATTERN_BASE = 12'h040;

  // Runs with the late synchronizer model define IDD_SYNC_LATE, and only
  // they accept the edge more that a late resolution takes.
`ifdef IDD_SYNC_LATE
  localparam int LATE_EDGES = 1;
`else
  localparam int LATE_EDGES = 0;
`endif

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
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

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

  // RESET ACTING EDGES
  // A reset acts at edge k if its input was low when the first flop sampled
  // it at edge k-2, or at edge k-3 after a late resolution. rst stands for the
  // slice's own synchronizer, apb_pready shows the register-file reset.
  logic [3:0] rst_n_history = 'x;
  logic [3:0] presetn_history = 'x;

  function automatic bit reset_edge_ok(input logic acting, input logic [3:0] history);
    if ($isunknown(history[2])) begin
      return 1'b1;
    end
    if (acting === ~history[2]) begin
      return 1'b1;
    end
    return LATE_EDGES > 0 && !$isunknown(history[3]) && acting === ~history[3];
  endfunction

  always @(posedge clk) begin
    rst_n_history = {rst_n_history[2:0], rst_n};
    if (!reset_edge_ok(rst, rst_n_history)) begin
      fail($sformatf("compute reset %b at this clk edge, rst_n was %b at the last four edges",
                     rst, rst_n_history));
    end
  end

  always @(posedge pclk) begin
    presetn_history = {presetn_history[2:0], presetn};
    if (!reset_edge_ok(~pready, presetn_history)) begin
      fail($sformatf("apb_pready %b at this pclk edge, presetn was %b at the last four edges",
                     pready, presetn_history));
    end
  end

  // NEED_COMMIT AFTER COMMIT_PENDING
  // An APB read takes two pclk cycles, so the bench takes the STATUS bits
  // from the register file at every pclk edge, which is what a read that
  // completes at that edge returns. The set counts as taken again when the
  // clk side loads it after the compute reset has acted.
  bit   watching = 1'b0;
  bit   reset_acted;
  bit   taken_again;
  bit   pending_seen;
  int   edges_since_fall;
  bit   need_at_fall;
  bit   taken_at_fall;
  real  fall_time;
  real  taken_time;
  real  rst_n_fall_time;
  real  rst_n_rise_time;
  int   retaken_rounds = 0;
  set_t round_previous;
  set_t round_offered;

  always @(posedge clk) begin
    if (watching) begin
      if (rst) begin
        reset_acted = 1'b1;
      end else if (reset_acted && u_dut.u_commit.load && !taken_again) begin
        taken_again = 1'b1;
        taken_time = $realtime;
      end
      if (active !== round_previous && active !== round_offered) begin
        fail("active set is neither the old nor the offered set");
      end
    end
  end

  always @(posedge pclk) begin
    logic need;
    logic pending;
    need = u_dut.need_commit_sync;
    pending = u_dut.commit_pending;
    if (watching) begin
      if (pending) begin
        pending_seen = 1'b1;
      end else if (pending_seen && edges_since_fall == 0) begin
        edges_since_fall = 1;
        need_at_fall = need;
        taken_at_fall = taken_again;
        fall_time = $realtime;
        if (active !== round_offered) begin
          fail("COMMIT_PENDING fell, but the offered set is not active");
        end
      end else if (edges_since_fall == 1) begin
        edges_since_fall = 2;
        if (need_at_fall && taken_again) begin
          retaken_rounds++;
          if (need !== 1'b0) begin
            fail({$sformatf("set taken again at %0.3f ns, but NEED_COMMIT still 1 at %0.3f ns, ",
                            taken_time, $realtime),
                  $sformatf("one pclk cycle after COMMIT_PENDING read 0 (rst_n low from %0.3f to %0.3f ns)",
                            rst_n_fall_time, rst_n_rise_time)});
          end
        end else if (need_at_fall && need !== 1'b1) begin
          fail($sformatf("NEED_COMMIT fell after COMMIT_PENDING read 0 at %0.3f ns, without a load",
                         fall_time));
        end
      end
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
    int          need_clear;
    int          second_commits_dropped;
    int          second_commits_taken;
    int          second_commits_after_fall;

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

    // short rst_n racing the acknowledge of a commit
    // rst_n falls 5 to 95 ps before a clk edge, 14 to 27 cycles after the
    // COMMIT write, and stays low for 2 to 7 cycles. It clears the
    // acknowledge before or after the APB side has sampled it. With clk near
    // pclk's period the handshake ends after about 15 clk cycles, so the
    // reset falls 1 to 14 cycles after the write there. Every other pass
    // starts the STATUS reads one pclk cycle later.
    need_clear = 0;
    second_commits_dropped = 0;
    second_commits_taken = 0;
    second_commits_after_fall = 0;
    for (int pass = 0; pass < 4; pass++) begin
      for (int fall = FALL_FIRST; fall < FALL_FIRST + 14; fall++) begin
        for (int low = 2; low <= 7; low++) begin
          round_previous = active;
          round_offered = random_set();
          write_set(round_offered, 1'b0);
          reset_acted = 1'b0;
          taken_again = 1'b0;
          pending_seen = 1'b0;
          edges_since_fall = 0;
          apb_write(CTRL, 32'd1, 1'b0);
          watching = 1'b1;
          fork
            begin
              repeat (fall) @(posedge clk);
              #(CLK_PERIOD - 0.001 * $urandom_range(95, 5));
              rst_n = 1'b0;
              rst_n_fall_time = $realtime;
              repeat (low) @(posedge clk);
              #(CLK_PERIOD - 0.001 * $urandom_range(95, 5));
              rst_n = 1'b1;
              rst_n_rise_time = $realtime;
            end
            begin
              if (pass % 2 == 1) begin
                @(posedge pclk);
              end
              waits = 0;
              do begin
                apb_read(STATUS, data, 1'b0);
                waits++;
              end while (data[0] && waits < 40);
              if (data[0]) begin
                fail("COMMIT_PENDING did not fall after a short rst_n");
              end
            end
          join

          // software commits again on NEED_COMMIT
          repeat (6) @(posedge pclk);
          if (edges_since_fall == 2 && taken_again !== taken_at_fall) begin
            fail("set taken again after COMMIT_PENDING had fallen");
          end
          watching = 1'b0;
          if (!data[1]) begin
            apb_read(STATUS, data, 1'b0);
            if (data[1]) begin
              second_commits_after_fall++;
            end else begin
              need_clear++;
            end
          end else if (taken_again) begin
            second_commits_taken++;
          end else begin
            second_commits_dropped++;
          end
          if (data[1]) begin
            apb_write(CTRL, 32'd1, 1'b0);
            wait_commit_done(40);
            repeat (4) @(posedge pclk);
          end
          check_read(STATUS, 32'h0, "after a short rst_n into a pending commit");
          check_active(round_offered, "after a short rst_n into a pending commit");
        end
      end
    end
    $display("short rst_n into a pending commit: %0d rounds", 4 * 14 * 6);
    $display("  NEED_COMMIT 0 at the end                                %0d", need_clear);
    $display("  committed again, set dropped                            %0d", second_commits_dropped);
    $display("  committed again, set taken again                        %0d", second_commits_taken);
    $display("  committed again, reset acted after COMMIT_PENDING fell  %0d",
             second_commits_after_fall);
    $display("NEED_COMMIT 1 for one pclk cycle after COMMIT_PENDING with the set taken again: %0d rounds",
             retaken_rounds);
    // At a clk period near pclk's the clk side needs 40 ns to take the set
    // again, longer than the request stays high, so the case needs the
    // functional clk.
    if (CLK_PERIOD < 2.0 && retaken_rounds == 0) begin
      fail("no round took the set again after COMMIT_PENDING was seen to fall");
    end

    // presetn close to a pclk edge
    for (int pulse = 0; pulse < 32; pulse++) begin
      @(posedge pclk);
      #(PCLK_PERIOD - 0.001 * $urandom_range(95, 5));
      presetn = 1'b0;
      repeat (2 + pulse % 3) @(posedge pclk);
      #(PCLK_PERIOD - 0.001 * $urandom_range(95, 5));
      presetn = 1'b1;
      repeat (6) @(posedge pclk);
    end
    check_read(IRQ_ENABLE, 32'h1, "after presetn close to an edge");
    check_staging(default_set(), "after presetn close to an edge");
    check_read(STATUS, 32'h0, "after presetn close to an edge");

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

// APB3 register file with staging coefficients, commit, status and interrupt.
module idd_apb_regs #(
  parameter int PATTERNS = 8
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  pclk,
  input  logic                  presetn,          // port, for the clk side
  input  logic                  prst,
  input  logic                  scan_en,

  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]           apb_paddr,        // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,
  output logic                  apb_irq,

  output logic [7:0]            tap0,
  output logic [7:0]            tap1,
  output logic [8*PATTERNS-1:0] a1,
  output logic [8*PATTERNS-1:0] a2,
  output logic [8*PATTERNS-1:0] iv,
  output logic [8*PATTERNS-1:0] lv,
  output logic                  need_commit,

  input  logic                  decoder_busy,
  input  logic                  cw_done,
  input  logic [8:0]            cw_parity,
  input  logic                  framing_error
);

  localparam int SET_BITS = 16 + 32 * PATTERNS;
  localparam logic [15:0] TAPS_DEFAULT = 16'h1428;
  localparam logic [31:0] PATTERN_DEFAULT = 32'h0040_0000;

  // ADDRESS DECODE
  logic [9:0]          word_addr;
  logic                hit_ctrl;
  logic                hit_status;
  logic                hit_irq_status;
  logic                hit_irq_enable;
  logic                hit_codewords;
  logic                hit_framing_errors;
  logic                hit_parity;
  logic                hit_taps;
  logic [PATTERNS-1:0] hit_pattern;
  logic                mapped;
  logic                read_only;

  assign word_addr = apb_paddr[11:2];
  assign hit_ctrl = word_addr == 10'h000;
  assign hit_status = word_addr == 10'h001;
  assign hit_irq_status = word_addr == 10'h002;
  assign hit_irq_enable = word_addr == 10'h003;
  assign hit_codewords = word_addr == 10'h004;
  assign hit_framing_errors = word_addr == 10'h005;
  assign hit_parity = word_addr == 10'h006;
  assign hit_taps = word_addr == 10'h008;

  for (genvar p = 0; p < PATTERNS; p++) begin : g_pattern_decode
    assign hit_pattern[p] = word_addr == 10'(16 + p);
  end

  assign mapped = hit_ctrl | hit_status | hit_irq_status | hit_irq_enable | hit_codewords
                | hit_framing_errors | hit_parity | hit_taps | (|hit_pattern);
  assign read_only = hit_status | hit_codewords | hit_framing_errors | hit_parity;

  // TRANSFER AND ERROR
  // While the synchronized presetn is high the slave inserts wait states, so
  // no transfer completes during the reset or in its synchronizer tail.
  logic commit_pending;
  logic access;
  logic write_refused;
  logic write_ok;
  logic commit_write;

  assign apb_pready = ~prst;
  assign access = apb_psel & apb_penable & ~prst;
  assign write_refused = ~mapped
                       | read_only
                       | (commit_pending & (hit_taps | (|hit_pattern) | (hit_ctrl & apb_pwdata[0])));
  assign apb_pslverr = access & (apb_pwrite ? write_refused : ~mapped);
  assign write_ok = access & apb_pwrite & ~write_refused;
  assign commit_write = write_ok & hit_ctrl & apb_pwdata[0];

  // STAGING REGISTERS
  logic [15:0]               taps;
  logic [PATTERNS-1:0][31:0] patterns;
  logic                      taps_clk;

  idd_clock_gate u_taps_gate (
    .clk       (pclk),
    .enable    ((write_ok & hit_taps) | prst),
    .scan_en   (scan_en),
    .gated_clk (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    if (prst) begin
      taps <= TAPS_DEFAULT;
    end else begin
      taps <= apb_pwdata[15:0];
    end
  end

  for (genvar p = 0; p < PATTERNS; p++) begin : g_pattern
    logic        pattern_clk;
    logic [31:0] pattern;

    idd_clock_gate u_pattern_gate (
      .clk       (pclk),
      .enable    ((write_ok & hit_pattern[p]) | prst),
      .scan_en   (scan_en),
      .gated_clk (pattern_clk)
    );

    always_ff @(posedge pattern_clk) begin
      if (prst) begin
        pattern <= PATTERN_DEFAULT;
      end else begin
        pattern <= apb_pwdata;
      end
    end

    assign patterns[p] = pattern;
  end

  // COMMIT HANDSHAKE, APB SIDE
  // A new request is raised only once the acknowledge of the previous one is
  // seen low, which keeps the four phases in order after a reset of either
  // side.
  logic commit_request;
  logic commit_released;
  logic commit_acknowledge;
  logic acknowledge_sync;

  idd_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (pclk),
    .d   (commit_acknowledge),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge pclk) begin
    if (prst) begin
      commit_pending <= 1'b0;
      commit_request <= 1'b0;
      commit_released <= 1'b0;
    end else begin
      if (commit_write) begin
        commit_pending <= 1'b1;
      end else if (commit_released & ~acknowledge_sync) begin
        commit_pending <= 1'b0;
      end

      if (commit_pending & ~commit_request & ~commit_released & ~acknowledge_sync) begin
        commit_request <= 1'b1;
      end else if (commit_request & acknowledge_sync) begin
        commit_request <= 1'b0;
      end

      if (commit_request & acknowledge_sync) begin
        commit_released <= 1'b1;
      end else if (commit_released & ~acknowledge_sync) begin
        commit_released <= 1'b0;
      end
    end
  end

  // COMPUTE-SIDE COMMIT
  logic [SET_BITS-1:0] staging_set;
  logic [SET_BITS-1:0] active_set;

  for (genvar p = 0; p < PATTERNS; p++) begin : g_staging_set
    assign staging_set[16 + 8*p +: 8] = patterns[p][7:0];
    assign staging_set[16 + 8*PATTERNS + 8*p +: 8] = patterns[p][15:8];
    assign staging_set[16 + 16*PATTERNS + 8*p +: 8] = patterns[p][23:16];
    assign staging_set[16 + 24*PATTERNS + 8*p +: 8] = patterns[p][31:24];
  end

  assign staging_set[15:0] = taps;

  idd_apb_commit #(
    .SET_BITS (SET_BITS)
  ) u_commit (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .presetn            (presetn),
    .prst               (prst),
    .commit_request     (commit_request),
    .staging_set        (staging_set),
    .commit_acknowledge (commit_acknowledge),
    .decoder_busy       (decoder_busy),
    .active_set         (active_set),
    .need_commit        (need_commit)
  );

  assign tap0 = active_set[7:0];
  assign tap1 = active_set[15:8];
  assign a1 = active_set[16 +: 8*PATTERNS];
  assign a2 = active_set[16 + 8*PATTERNS +: 8*PATTERNS];
  assign iv = active_set[16 + 16*PATTERNS +: 8*PATTERNS];
  assign lv = active_set[16 + 24*PATTERNS +: 8*PATTERNS];

  // STATUS CROSSING
  logic        status_request;
  logic        status_request_sync;
  logic        status_acknowledge;
  logic        status_capture;
  logic [15:0] snapshot_codewords;
  logic [15:0] snapshot_framing_errors;
  logic [8:0]  snapshot_parity;
  logic        snapshot_done;
  logic        snapshot_framing;

  idd_status_snapshot u_status (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .cw_done                 (cw_done),
    .cw_parity               (cw_parity),
    .framing_error           (framing_error),
    .status_request          (status_request),
    .status_acknowledge      (status_acknowledge),
    .snapshot_codewords      (snapshot_codewords),
    .snapshot_framing_errors (snapshot_framing_errors),
    .snapshot_parity         (snapshot_parity),
    .snapshot_done           (snapshot_done),
    .snapshot_framing        (snapshot_framing)
  );

  idd_sync #(.WIDTH(1)) u_status_request_sync (
    .clk (pclk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  assign status_capture = status_request_sync & ~status_acknowledge;

  always_ff @(posedge pclk) begin
    if (prst) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
    end
  end

  // STATUS COPIES
  logic [15:0] codewords;
  logic [15:0] framing_errors;
  logic [8:0]  parity;
  logic        copies_clk;

  idd_clock_gate u_copies_gate (
    .clk       (pclk),
    .enable    (status_capture | prst),
    .scan_en   (scan_en),
    .gated_clk (copies_clk)
  );

  always_ff @(posedge copies_clk) begin
    if (prst) begin
      codewords <= 16'd0;
      framing_errors <= 16'd0;
      parity <= 9'd0;
    end else begin
      codewords <= snapshot_codewords;
      framing_errors <= snapshot_framing_errors;
      parity <= snapshot_parity;
    end
  end

  // INTERRUPTS
  logic       need_commit_sync;
  logic       irq_framing;
  logic       irq_done;
  logic [2:0] irq_status;
  logic [2:0] irq_enable;

  idd_sync #(.WIDTH(1)) u_need_commit_sync (
    .clk (pclk),
    .d   (need_commit),
    .q   (need_commit_sync)
  );

  // A new event wins over a write-one-to-clear in the same cycle.
  always_ff @(posedge pclk) begin
    if (prst) begin
      irq_framing <= 1'b0;
      irq_done <= 1'b0;
    end else begin
      if (status_capture & snapshot_framing) begin
        irq_framing <= 1'b1;
      end else if (write_ok & hit_irq_status & apb_pwdata[1]) begin
        irq_framing <= 1'b0;
      end
      if (status_capture & snapshot_done) begin
        irq_done <= 1'b1;
      end else if (write_ok & hit_irq_status & apb_pwdata[2]) begin
        irq_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      irq_enable <= 3'b001;
    end else if (write_ok & hit_irq_enable) begin
      irq_enable <= apb_pwdata[2:0];
    end
  end

  assign irq_status = {irq_done, irq_framing, need_commit_sync};

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= |(irq_status & irq_enable);
    end
  end

  // READ DATA
  always_comb begin
    apb_prdata = 32'd0;
    if (hit_status) begin
      apb_prdata[1:0] = {need_commit_sync, commit_pending};
    end
    if (hit_irq_status) begin
      apb_prdata[2:0] = irq_status;
    end
    if (hit_irq_enable) begin
      apb_prdata[2:0] = irq_enable;
    end
    if (hit_codewords) begin
      apb_prdata[15:0] = codewords;
    end
    if (hit_framing_errors) begin
      apb_prdata[15:0] = framing_errors;
    end
    if (hit_parity) begin
      apb_prdata[8:0] = parity;
    end
    if (hit_taps) begin
      apb_prdata[15:0] = taps;
    end
    for (int p = 0; p < PATTERNS; p++) begin
      if (hit_pattern[p]) begin
        apb_prdata = patterns[p];
      end
    end
  end

endmodule

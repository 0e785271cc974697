// Iterative detector slice: NP-SOVA and accumulate-code SISO on 4,096-bit codewords.
module idd_slice #(
  parameter int PATTERNS = 4
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // SAMPLE INPUT
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic [31:0] smp_data,

  // DECODED OUTPUT
  output logic        dec_valid,
  input  logic        dec_ready,
  output logic        dec_first,
  output logic        dec_last,
  output logic [8:0]  dec_parity_errors,
  output logic [31:0] dec_data,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // SCAN
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int COEFF_BITS = 8 * PATTERNS;

  // RESET SYNCHRONIZERS
  logic rst_n_sync;
  logic presetn_sync;
  logic rst;
  logic prst;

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

  // SCAN
  // The chains are stitched after synthesis, so scan_in has no RTL load yet.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = scan_in;
  assign scan_out = 8'd0;

  // INTERCONNECT
  logic                  need_commit;
  logic                  decoder_busy;
  logic                  cw_start;
  logic                  cw_bank;
  logic                  cw_done;
  logic [8:0]            cw_parity;
  logic                  framing_error;

  logic [7:0]            tap0;
  logic [7:0]            tap1;
  logic [COEFF_BITS-1:0] a1;
  logic [COEFF_BITS-1:0] a2;
  logic [COEFF_BITS-1:0] iv;
  logic [COEFF_BITS-1:0] lv;

  logic [3:0]            ram_ce;
  logic                  ram_we;
  logic [7:0]            ram_addr;
  logic [63:0]           ram_wdata;
  logic [3:0]            sample_ce;
  logic [7:0]            sample_addr;
  logic [255:0]          sample_rdata;

  logic [1:0]            ext_ce;
  logic [1:0]            ext_we;
  logic [7:0]            ext_addr0;
  logic [7:0]            ext_addr1;
  logic [63:0]           ext_wdata0;
  logic [63:0]           ext_wdata1;
  logic [63:0]           ext_rdata0;
  logic [63:0]           ext_rdata1;

  logic                  bmu_valid;
  logic                  bmu_first;
  logic                  bmu_last;
  logic [7:0]            bmu_sample0;
  logic [7:0]            bmu_sample1;
  logic [5:0]            bmu_apriori0;
  logic [5:0]            bmu_apriori1;

  logic                  metric_valid;
  logic                  metric_first;
  logic                  metric_last;
  logic [255:0]          metric;
  logic [5:0]            metric_apriori0;
  logic [5:0]            metric_apriori1;

  logic                  sova_valid;
  logic [8:0]            sova_group;
  logic [63:0]           sova_word;
  logic                  sova_done;
  logic                  sova_active;
  logic                  sova_clk;

  // INPUT BUFFER
  idd_input_buffer u_input_buffer (
    .clk           (clk),
    .rst           (rst),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_first     (smp_first),
    .smp_last      (smp_last),
    .smp_data      (smp_data),
    .accept_enable (~need_commit),
    .decoder_busy  (decoder_busy),
    .cw_start      (cw_start),
    .cw_bank       (cw_bank),
    .framing_error (framing_error),
    .ram_ce        (ram_ce),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata)
  );

  // SAMPLE SRAMS
  // Bank 0 is u_sample_ram0 and 1, bank 1 is u_sample_ram2 and 3. The input
  // buffer writes one bank while the scheduler reads the other.
  idd_sram u_sample_ram0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ram_ce[0] | sample_ce[0]),
    .we      (ram_ce[0] & ram_we),
    .addr    (ram_ce[0] ? ram_addr : sample_addr),
    .wdata   (ram_wdata),
    .rdata   (sample_rdata[63:0])
  );

  idd_sram u_sample_ram1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ram_ce[1] | sample_ce[1]),
    .we      (ram_ce[1] & ram_we),
    .addr    (ram_ce[1] ? ram_addr : sample_addr),
    .wdata   (ram_wdata),
    .rdata   (sample_rdata[127:64])
  );

  idd_sram u_sample_ram2 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ram_ce[2] | sample_ce[2]),
    .we      (ram_ce[2] & ram_we),
    .addr    (ram_ce[2] ? ram_addr : sample_addr),
    .wdata   (ram_wdata),
    .rdata   (sample_rdata[191:128])
  );

  idd_sram u_sample_ram3 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ram_ce[3] | sample_ce[3]),
    .we      (ram_ce[3] & ram_we),
    .addr    (ram_ce[3] ? ram_addr : sample_addr),
    .wdata   (ram_wdata),
    .rdata   (sample_rdata[255:192])
  );

  // EXTRINSIC SRAMS
  idd_sram u_extrinsic_ram0 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ext_ce[0]),
    .we      (ext_we[0]),
    .addr    (ext_addr0),
    .wdata   (ext_wdata0),
    .rdata   (ext_rdata0)
  );

  idd_sram u_extrinsic_ram1 (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .ce      (ext_ce[1]),
    .we      (ext_we[1]),
    .addr    (ext_addr1),
    .wdata   (ext_wdata1),
    .rdata   (ext_rdata1)
  );

  // SCHEDULER
  idd_scheduler u_scheduler (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cw_start          (cw_start),
    .cw_bank           (cw_bank),
    .decoder_busy      (decoder_busy),
    .cw_done           (cw_done),
    .cw_parity         (cw_parity),
    .sample_ce         (sample_ce),
    .sample_addr       (sample_addr),
    .sample_rdata      (sample_rdata),
    .ext_ce            (ext_ce),
    .ext_we            (ext_we),
    .ext_addr0         (ext_addr0),
    .ext_addr1         (ext_addr1),
    .ext_wdata0        (ext_wdata0),
    .ext_wdata1        (ext_wdata1),
    .ext_rdata0        (ext_rdata0),
    .ext_rdata1        (ext_rdata1),
    .bmu_valid         (bmu_valid),
    .bmu_first         (bmu_first),
    .bmu_last          (bmu_last),
    .bmu_sample0       (bmu_sample0),
    .bmu_sample1       (bmu_sample1),
    .bmu_apriori0      (bmu_apriori0),
    .bmu_apriori1      (bmu_apriori1),
    .sova_valid        (sova_valid),
    .sova_group        (sova_group),
    .sova_word         (sova_word),
    .sova_done         (sova_done),
    .sova_active       (sova_active),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_first         (dec_first),
    .dec_last          (dec_last),
    .dec_parity_errors (dec_parity_errors),
    .dec_data          (dec_data)
  );

  // BMU AND SOVA CLOCK
  idd_clock_gate u_sova_gate (
    .clk       (clk),
    .enable    (sova_active | rst),
    .scan_en   (scan_en),
    .gated_clk (sova_clk)
  );

  // BRANCH METRICS
  idd_bmu #(
    .PATTERNS (PATTERNS)
  ) u_bmu (
    .clk          (sova_clk),
    .rst          (rst),
    .tap0         (tap0),
    .tap1         (tap1),
    .a1           (a1),
    .a2           (a2),
    .iv           (iv),
    .lv           (lv),
    .in_valid     (bmu_valid),
    .in_first     (bmu_first),
    .in_last      (bmu_last),
    .in_sample0   (bmu_sample0),
    .in_sample1   (bmu_sample1),
    .in_apriori0  (bmu_apriori0),
    .in_apriori1  (bmu_apriori1),
    .out_valid    (metric_valid),
    .out_first    (metric_first),
    .out_last     (metric_last),
    .out_metric   (metric),
    .out_apriori0 (metric_apriori0),
    .out_apriori1 (metric_apriori1)
  );

  // SOVA
  idd_sova u_sova (
    .clk         (sova_clk),
    .rst         (rst),
    .in_valid    (metric_valid),
    .in_first    (metric_first),
    .in_last     (metric_last),
    .in_metric   (metric),
    .in_apriori0 (metric_apriori0),
    .in_apriori1 (metric_apriori1),
    .out_valid   (sova_valid),
    .out_group   (sova_group),
    .out_word    (sova_word),
    .out_done    (sova_done)
  );

  // REGISTER FILE
  idd_apb_regs #(
    .PATTERNS (PATTERNS)
  ) u_apb_regs (
    .clk           (clk),
    .rst           (rst),
    .pclk          (pclk),
    .presetn       (presetn),
    .prst          (prst),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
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

endmodule

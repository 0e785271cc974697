`timescale 1ns / 1ps

module idd_apb_commit_power_tb #(
  parameter int SCENARIOS = 1000
);

  localparam int  SET_BITS = 144;
  localparam real CLK_PERIOD = 1.25;
  localparam real PCLK_PERIOD = 10.0;

  // CLOCKS, RESETS AND DUT
  // Each scenario stops both clocks, loads random power-up values into every
  // flop of the commit guard and the handshake, and starts a power-on from
  // them. The pclk request flop powers up at 1, so a commit looks pending
  // until the register-file reset clears it.
  logic                clk = 1'b0;
  logic                pclk = 1'b0;
  logic                rst_n = 1'b0;
  logic                presetn = 1'b0;
  logic [1:0]          rst_sync;
  logic [1:0]          presetn_sync;
  logic                rst;
  logic                prst;
  logic                commit_request;
  logic [SET_BITS-1:0] staging_set;
  logic                commit_acknowledge;
  logic [SET_BITS-1:0] active_set;
  logic                need_commit;
  logic                running = 1'b0;
  real                 pclk_phase;

  always begin
    wait (running);
    #(CLK_PERIOD / 2.0) clk = 1'b1;
    #(CLK_PERIOD / 2.0) clk = 1'b0;
  end

  always begin
    wait (running);
    #(pclk_phase) pclk = 1'b1;
    while (running) begin
      #(PCLK_PERIOD / 2.0) pclk = 1'b0;
      #(PCLK_PERIOD / 2.0) pclk = 1'b1;
    end
    pclk = 1'b0;
  end

  always @(posedge clk) begin
    rst_sync <= {rst_sync[0], rst_n};
  end

  always @(posedge pclk) begin
    presetn_sync <= {presetn_sync[0], presetn};
  end

  assign rst = ~rst_sync[1];
  assign prst = ~presetn_sync[1];

  // APB side: the register-file reset clears the request and the staging set.
  always @(posedge pclk) begin
    if (prst) begin
      commit_request <= 1'b0;
      staging_set <= '0;
    end
  end

  idd_apb_commit #(
    .SET_BITS (SET_BITS)
  ) u_dut (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (1'b0),
    .presetn            (presetn),
    .prst               (prst),
    .commit_request     (commit_request),
    .staging_set        (staging_set),
    .commit_acknowledge (commit_acknowledge),
    .decoder_busy       (1'b0),
    .active_set         (active_set),
    .need_commit        (need_commit)
  );

  // CHECKS
  // From the compute reset's first acting edge on, no set may be taken,
  // because software never commits in these scenarios.
  int failures = 0;
  int scenario;
  bit armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      armed <= 1'b1;
    end
    if (armed && !rst && (need_commit !== 1'b1 || commit_acknowledge !== 1'b0)) begin
      if (failures < 10) begin
        $display("FAIL scenario %0d at %0.2f ns: need_commit %b, commit_acknowledge %b",
                 scenario, $realtime, need_commit, commit_acknowledge);
      end
      failures++;
    end
  end

  initial begin
    int   rst_cycles;
    real  preset_low;
    int   seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (scenario = 0; scenario < SCENARIOS; scenario++) begin
      // power-up values
      running = 1'b0;
      #20;
      armed = 1'b0;
      clk = 1'b0;
      pclk = 1'b0;
      rst_n = 1'b0;
      presetn = 1'b0;
      rst_sync = 2'($urandom);
      presetn_sync = 2'($urandom);
      commit_request = 1'b1;
      staging_set = {SET_BITS/16{16'($urandom)}};
      u_dut.u_presetn_sync.meta = 1'($urandom);
      u_dut.u_presetn_sync.q = 1'($urandom);
      u_dut.u_register_reset_sync.meta = 1'($urandom);
      u_dut.u_register_reset_sync.q = 1'($urandom);
      u_dut.u_request_sync.meta = 1'($urandom);
      u_dut.u_request_sync.q = 1'($urandom);
      u_dut.register_reset_seen = 1'($urandom);
      u_dut.requests_open = 1'($urandom);
      u_dut.checking = 1'($urandom);
      u_dut.check_count = 2'($urandom);
      u_dut.commit_acknowledge = 1'($urandom);
      u_dut.holding_valid = 1'($urandom);
      u_dut.need_commit = 1'($urandom);

      // power-on: rst_n low for 2 to 4 clk cycles, presetn for 20 to 45 ns
      rst_cycles = 2 + $urandom_range(2);
      preset_low = 20.0 + real'($urandom_range(2500)) / 100.0;
      pclk_phase = 0.05 + real'($urandom_range(990)) / 100.0;
      #1;
      running = 1'b1;
      fork
        begin
          #(rst_cycles * CLK_PERIOD + 0.2);
          rst_n = 1'b1;
        end
        begin
          #(preset_low);
          presetn = 1'b1;
        end
      join
      #300;
    end

    if (failures == 0) begin
      $display("PASS idd_apb_commit_power_tb: %0d power-on scenarios from random power-up values", SCENARIOS);
    end else begin
      $display("FAIL idd_apb_commit_power_tb: %0d failing clk edges", failures);
    end
    $finish;
  end

endmodule

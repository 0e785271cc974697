`timescale 1ns/1ps

module scan_shift_tb;

  // CLOCKS
  localparam real PERIOD = 10.0;
  localparam real PCLK_OFFSET = 3.7;   // both clocks come from the tester, with no phase relation
  localparam int  MAX_CYCLES = 65536;
  localparam int  ORDER_CYCLES = 32;   // final cycles in which every flop is compared
  localparam int  EXTRA_CYCLES = 320;  // past the longest chain, one stimulus block and the order check

  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #(PCLK_OFFSET);
    forever #(PERIOD / 2.0) pclk = ~pclk;
  end

  // DEVICE UNDER TEST
  // Functional inputs are held still, and both resets stay released so that
  // no clock gate opens through its reset term.
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;
  wire         smp_ready;
  wire         dec_valid;
  wire         dec_first;
  wire         dec_last;
  wire  [8:0]  dec_parity_errors;
  wire  [31:0] dec_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  idd_slice dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .pclk              (pclk),
    .presetn           (1'b1),
    .smp_valid         (1'b0),
    .smp_ready         (smp_ready),
    .smp_first         (1'b0),
    .smp_last          (1'b0),
    .smp_data          (32'h0),
    .dec_valid         (dec_valid),
    .dec_ready         (1'b0),
    .dec_first         (dec_first),
    .dec_last          (dec_last),
    .dec_parity_errors (dec_parity_errors),
    .dec_data          (dec_data),
    .apb_psel          (1'b0),
    .apb_penable       (1'b0),
    .apb_pwrite        (1'b0),
    .apb_paddr         (12'h0),
    .apb_pwdata        (32'h0),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CHAINS
  `include "scan_chain_flops.svh"

  logic applied [8][MAX_CYCLES];    // scan_in at each rising edge, from edge 1
  logic observed [8][MAX_CYCLES];   // scan_out at each rising edge
  int   order_errors [8];
  int   first_order_position [8];
  int   first_order_cycle [8];
  int   cycles;
  int   clk_edges = 0;
  int   pclk_edges = 0;
  logic clk_done = 1'b0;
  logic pclk_done = 1'b0;

  always @(posedge clk) begin
    clk_edges <= clk_edges + 1;
  end

  always @(posedge pclk) begin
    pclk_edges <= pclk_edges + 1;
  end

  // After edge t, flop k holds in QN the bit applied at edge t - k, inverted
  // k + 1 times.
  task automatic check_flop(input int chain, input int position, input logic value);
    int edge_count;
    edge_count = chain_on_pclk(chain) ? pclk_edges : clk_edges;
    if (value !== (applied[chain][edge_count - position] ^ position[0] ^ 1'b1)) begin
      if (order_errors[chain] == 0) begin
        first_order_position[chain] = position;
        first_order_cycle[chain] = edge_count;
      end
      order_errors[chain]++;
    end
  endtask

  // STIMULUS
  // Each chain repeats a block of 256 bits: 40 zeros, 40 ones, 40 alternating
  // bits and 136 bits of a PRBS-31 sequence. Chains start at different points
  // of the block and with different seeds, so a short between two chains shows.
  logic [30:0] prbs [8];

  function automatic logic next_bit(input int chain, input int edge_index);
    int slot;
    slot = (edge_index + 32 * chain) % 256;
    prbs[chain] = {prbs[chain][29:0], prbs[chain][30] ^ prbs[chain][27]};
    if (slot < 40) begin
      return 1'b0;
    end
    if (slot < 80) begin
      return 1'b1;
    end
    if (slot < 120) begin
      return slot[0];
    end
    return prbs[chain][0];
  endfunction

  // SHIFT
  // Each chain is sampled and driven at the falling edge of its own clock, half
  // a period from the rising edges on both sides. What is sampled after edge t
  // is what the tester sees at edge t + 1.
  task automatic shift_domain(input logic on_pclk, input int edge_count, output logic done);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_on_pclk(chain) == on_pclk) begin
        observed[chain][edge_count + 1] = scan_out[chain];
        if (edge_count + ORDER_CYCLES >= cycles) begin
          sample_flops(chain);
        end
        applied[chain][edge_count + 1] = next_bit(chain, edge_count + 1);
        scan_in[chain] = applied[chain][edge_count + 1];
      end
    end
    done = edge_count + 1 >= cycles;
  endtask

  always @(negedge clk) begin
    if (clk_edges > 0 && !clk_done) begin
      shift_domain(1'b0, clk_edges, clk_done);
    end
  end

  always @(negedge pclk) begin
    if (pclk_edges > 0 && !pclk_done) begin
      shift_domain(1'b1, pclk_edges, pclk_done);
    end
  end

  // CHECK
  // Bit j leaves at edge j + N, inverted when N is odd. The measured length is
  // the smallest delay that gives no mismatch from the first flushed edge on.
  task automatic count_mismatches(input int chain, input int delay, input logic stop_at_first,
                                  output int count, output int first_cycle);
    count = 0;
    first_cycle = -1;
    for (int edge_index = delay + 1; edge_index <= cycles; edge_index++) begin
      if (observed[chain][edge_index] !== (applied[chain][edge_index - delay] ^ delay[0])) begin
        if (count == 0) begin
          first_cycle = edge_index;
        end
        count++;
        if (stop_at_first) begin
          return;
        end
      end
    end
  endtask

  function automatic string number_or_none(input int value);
    if (value < 0) begin
      return "none";
    end
    return $sformatf("%0d", value);
  endfunction

  task automatic report;
    int    failed;
    int    errors;
    int    first_cycle;
    int    measured;
    int    count;
    int    unused;
    string order;
    string clock;
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      count_mismatches(chain, chain_length(chain), 1'b0, errors, first_cycle);

      measured = -1;
      for (int delay = 1; delay <= cycles - ORDER_CYCLES && measured < 0; delay++) begin
        count_mismatches(chain, delay, 1'b1, count, unused);
        if (count == 0) begin
          measured = delay;
        end
      end

      clock = "clk";
      if (chain_on_pclk(chain)) begin
        clock = "pclk";
      end
      order = $sformatf("%0d", order_errors[chain]);
      if (order_errors[chain] != 0) begin
        order = $sformatf("%0d (first at position %0d, cycle %0d)", order_errors[chain],
                          first_order_position[chain], first_order_cycle[chain]);
      end
      if (errors != 0 || measured != chain_length(chain) || order_errors[chain] != 0) begin
        failed++;
      end
      $display("chain %0d %s: length %0d, %0d bits checked, %0d mismatches, first mismatch cycle %s, measured length %s, flop order errors %s",
               chain, clock, chain_length(chain),
               cycles - chain_length(chain), errors, number_or_none(first_cycle),
               number_or_none(measured), order);
    end
    if (failed == 0) begin
      $display("CHECK PASS %0d chains shifted %0d cycles", CHAIN_COUNT, cycles);
    end else begin
      $display("CHECK FAIL %0d of %0d chains", failed, CHAIN_COUNT);
    end
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = LONGEST_CHAIN + EXTRA_CYCLES;
    end
    if (cycles >= MAX_CYCLES || cycles <= LONGEST_CHAIN + ORDER_CYCLES) begin
      $display("CHECK FAIL %0d cycles do not fit between %0d and %0d", cycles, LONGEST_CHAIN + ORDER_CYCLES, MAX_CYCLES);
      $finish;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      prbs[chain] = 31'h1 + 31'h2468ace * chain;
      order_errors[chain] = 0;
      applied[chain][1] = next_bit(chain, 1);
      scan_in[chain] = applied[chain][1];
    end

    wait (clk_done && pclk_done);
    report();
    $finish;
  end

endmodule

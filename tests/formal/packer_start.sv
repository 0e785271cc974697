// Shows that the output packer behaves the same at the ports when it is also started in SISO 1.
module packer_start_proof #(
  parameter bit SELF_TEST = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic        smp_last,
  input  logic [31:0] smp_data,
  input  logic        dec_ready,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata
);

  /* verilator lint_off PINCONNECTEMPTY */
  idd_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .smp_valid         (smp_valid),
    .smp_ready         (),
    .smp_first         (smp_first),
    .smp_last          (smp_last),
    .smp_data          (smp_data),
    .dec_valid         (),
    .dec_ready         (dec_ready),
    .dec_first         (),
    .dec_last          (),
    .dec_parity_errors (),
    .dec_data          (),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (),
    .apb_pready        (),
    .apb_pslverr       (),
    .apb_irq           (),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  packer_start_check #(.SELF_TEST(SELF_TEST)) u_check (.clk(clk));

endmodule

// Mutant packer, property and invariants, on the instance dut of the enclosing module.
module packer_start_check #(
  parameter bit SELF_TEST = 1'b0     // never start the second packer, which must not prove
) (
  input logic clk
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SOVA1 = 3'd1;
  localparam logic [2:0] SISO1 = 3'd2;
  localparam logic [2:0] SOVA2 = 3'd3;
  localparam logic [2:0] SISO2 = 3'd4;

  // SCHEDULER STATE
  logic [2:0]  pass;
  logic [11:0] cycle;
  logic        sova_pass;
  logic        siso_pass;

  assign pass = dut.u_scheduler.pass;
  assign cycle = dut.u_scheduler.cycle;
  assign sova_pass = pass == SOVA1 || pass == SOVA2;
  assign siso_pass = pass == SISO1 || pass == SISO2;

  // MUTANT PACKER
  // A second packer takes the same inputs as the design's, except that its start
  // leaves out the pass, as in the mutant. Its outputs drive nothing.
  logic        mutant_start;
  logic        mutant_valid;
  logic [31:0] mutant_data;
  logic        mutant_first;
  logic        mutant_last;

  assign mutant_start = SELF_TEST ? 1'b0 : dut.u_scheduler.siso_first;

  idd_output_pack u_mutant_pack (
    .clk          (dut.u_scheduler.siso_clk),
    .rst          (dut.u_scheduler.rst),
    .start        (mutant_start),
    .in_valid     (dut.u_scheduler.siso_valid && pass == SISO2),
    .in_position  (dut.u_scheduler.siso_pair[3:0]),
    .in_decision0 (dut.u_scheduler.siso_decision0),
    .in_decision1 (dut.u_scheduler.siso_decision1),
    .out_valid    (mutant_valid),
    .out_data     (mutant_data),
    .out_first    (mutant_first),
    .out_last     (mutant_last)
  );

  // RESET SEEN
  // Nothing is judged before the compute reset has acted once.
  logic armed = 1'b0;

  always_ff @(posedge clk)
    if (dut.rst)
      armed <= 1'b1;

  // PROPERTY
  // The scheduler uses the packer's outputs only in SISO 2 cycles that advance: the
  // valid as a FIFO push, the rest when it is pushed.
  logic window;

  assign window = pass == SISO2 && dut.u_scheduler.advance;

  always_comb
    if (armed && window) begin
      assert (mutant_valid == dut.u_scheduler.beat_valid);
      if (dut.u_scheduler.beat_valid)
        assert ({mutant_first, mutant_last, mutant_data}
                == {dut.u_scheduler.beat_first, dut.u_scheduler.beat_last, dut.u_scheduler.beat_data});
    end

  // INVARIANTS
  // Each pass runs to a fixed timetable in its own cycle count, stretched only by
  // cycles in which SISO 2 does not advance. These relations let induction close.
  function automatic logic [10:0] pair_of(input logic [11:0] index);
    return {index[10:4], ~index[3:0]};
  endfunction

  function automatic logic in_range(input logic [11:0] value, input int low, input int high);
    return int'(value) >= low && int'(value) <= high;
  endfunction

  logic [11:0] count;       // SISO step count, cycle - 3 once the SISO has started
  logic [11:0] offset;      // SISO 2 cycles since the first packer load
  logic [11:0] shifts;      // pairs the packer has shifted in SISO 2
  logic [29:0] live;        // bits of the beat register that hold shifted pairs
  logic        packers_equal;
  logic        beat_equal;

  assign count = dut.u_scheduler.u_siso.count;
  assign offset = count - 12'd67;
  assign shifts = offset - {4'd0, offset[11:4]};
  assign live = dut.u_scheduler.u_output_pack.beat_count != 7'd0 ? '1
              : ~(30'h3FFF_FFFF >> (2 * dut.u_scheduler.u_output_pack.beat_pairs));
  assign beat_equal = ((dut.u_scheduler.u_output_pack.beat ^ u_mutant_pack.beat) & live) == '0;
  assign packers_equal = dut.u_scheduler.u_output_pack.serial_pairs == u_mutant_pack.serial_pairs
                      && dut.u_scheduler.u_output_pack.beat_pairs == u_mutant_pack.beat_pairs
                      && dut.u_scheduler.u_output_pack.beat_count == u_mutant_pack.beat_count;

  localparam int INVARIANTS = 25;
  logic [INVARIANTS-1:0] holds;

  always_comb begin
    holds = '1;

    // scheduler
    holds[0] = pass <= SISO2;
    holds[1] = !(pass == SOVA1 || pass == SISO1 || pass == SOVA2) || dut.u_scheduler.advance;
    holds[2] = !sova_pass || cycle <= 12'd2101;
    holds[3] = !(pass == SISO1) || cycle <= 12'd2102;
    holds[4] = !(pass == SISO2) || cycle <= 12'd2101;

    // branch-metric requests and the SOVA, idle outside the SOVA passes
    holds[5] = sova_pass
               ? dut.u_scheduler.bmu_valid == in_range(cycle, 3, 2050)
                 && dut.u_scheduler.bmu_first == (cycle == 12'd3)
                 && dut.u_scheduler.bmu_last == (cycle == 12'd2050)
               : !dut.u_scheduler.bmu_valid && !dut.u_scheduler.bmu_first && !dut.u_scheduler.bmu_last;
    for (int k = 0; k < 7; k++) begin
      if (sova_pass)
        holds[6] &= dut.u_bmu.valid_pipe[k] == in_range(cycle, 4 + k, 2051 + k)
                    && dut.u_bmu.first_pipe[k] == (int'(cycle) == 4 + k)
                    && dut.u_bmu.last_pipe[k] == (int'(cycle) == 2051 + k);
      else
        holds[6] &= !dut.u_bmu.valid_pipe[k] && !dut.u_bmu.first_pipe[k] && !dut.u_bmu.last_pipe[k];
    end
    holds[7] = sova_pass
               ? dut.u_sova.step_valid == in_range(cycle, 11, 2058)
                 && (!dut.u_sova.step_valid || dut.u_sova.step_first == (cycle == 12'd11))
                 && (!dut.u_sova.step_valid || dut.u_sova.step_last == (cycle == 12'd2058))
               : !dut.u_sova.step_valid;
    holds[8] = !sova_pass || cycle < 12'd12 || dut.u_sova.step_count == cycle - 12'd12;
    holds[9] = sova_pass
               ? dut.u_sova.acs_valid == in_range(cycle, 12, 2059)
                 && (!dut.u_sova.acs_valid || dut.u_sova.acs_last == (cycle == 12'd2059))
                 && dut.u_sova.drain_valid == in_range(cycle, 2060, 2096)
               : !dut.u_sova.acs_valid && !dut.u_sova.drain_valid;
    holds[10] = sova_pass
                ? dut.u_sova.window_emit == in_range(cycle, 50, 2097)
                  && dut.u_sova.update_emit == in_range(cycle, 51, 2098)
                  && dut.u_sova.output_emit == in_range(cycle, 52, 2099)
                : !dut.u_sova.window_emit && !dut.u_sova.update_emit && !dut.u_sova.output_emit;
    holds[11] = (!dut.u_sova.window_emit || (dut.u_sova.window_word_end == (cycle[1:0] == 2'd1)
                                              && dut.u_sova.window_done == (cycle == 12'd2097)))
                && (!dut.u_sova.update_emit || (dut.u_sova.update_word_end == (cycle[1:0] == 2'd2)
                                                 && dut.u_sova.update_done == (cycle == 12'd2098)))
                && (!dut.u_sova.output_emit || (dut.u_sova.output_word_end == (cycle[1:0] == 2'd3)
                                                 && dut.u_sova.output_done == (cycle == 12'd2099)));
    holds[12] = sova_pass
                ? dut.u_sova.out_valid == (in_range(cycle, 56, 2100) && cycle[1:0] == 2'd0)
                  && dut.u_sova.out_done == (cycle == 12'd2100)
                : !dut.u_sova.out_valid && !dut.u_sova.out_done;

    // extrinsic write register
    holds[13] = pass == SOVA1 || pass == SOVA2
                ? dut.u_scheduler.write_pending == (in_range(cycle, 57, 2101) && cycle[1:0] == 2'd1)
                : pass == SISO1
                  ? dut.u_scheduler.write_pending == (in_range(cycle, 58, 2102) && cycle[1:0] == 2'd2)
                  : !dut.u_scheduler.write_pending;
    holds[14] = !dut.u_scheduler.write_pending
                || dut.u_scheduler.write_final == (sova_pass ? cycle == 12'd2101 : cycle == 12'd2102);

    // SISO
    holds[15] = siso_pass && cycle >= 12'd3
                ? count == cycle - 12'd3
                  && dut.u_scheduler.u_siso.running == (count <= 12'd2096)
                  && dut.u_scheduler.u_siso.stage1_valid == in_range(count, 50, 2097)
                  && dut.u_scheduler.u_siso.stage2_valid == in_range(count, 51, 2098)
                : !dut.u_scheduler.u_siso.running && !dut.u_scheduler.u_siso.stage1_valid
                  && !dut.u_scheduler.u_siso.stage2_valid;
    holds[16] = (!dut.u_scheduler.u_siso.stage1_valid
                 || (dut.u_scheduler.u_siso.stage1_pair == pair_of(count - 12'd50)
                     && dut.u_scheduler.u_siso.stage1_last == (count == 12'd2097)))
                && (!dut.u_scheduler.u_siso.stage2_valid
                    || (dut.u_scheduler.u_siso.stage2_pair == pair_of(count - 12'd51)
                        && dut.u_scheduler.u_siso.stage2_last == (count == 12'd2098)));

    // packers outside SISO 2
    holds[17] = !(pass == IDLE || pass == SOVA1 || (pass == SISO1 && cycle <= 12'd2)) || packers_equal;
    holds[18] = !(pass == SISO1 && cycle >= 12'd3 || pass == SOVA2 || pass == SISO2 && cycle <= 12'd2)
                || (u_mutant_pack.serial_pairs == 4'd0 && u_mutant_pack.beat_pairs == 4'd0
                    && u_mutant_pack.beat_count == 7'd0);
    holds[19] = !(pass == SISO1)
                || dut.u_scheduler.u_output_pack.serial_pairs == 4'd0
                || {8'd0, dut.u_scheduler.u_output_pack.serial_pairs} + cycle <= 12'd15;
    holds[20] = !(pass == SOVA2 || pass == SISO2 && cycle <= 12'd2)
                || dut.u_scheduler.u_output_pack.serial_pairs == 4'd0;
    holds[21] = !(pass == SISO1) || cycle >= 12'd15
                || ((dut.u_scheduler.u_output_pack.window ^ u_mutant_pack.window)
                    & ~(30'h3FFF_FFFF << (2 * cycle[3:0]))) == '0
                   && ((dut.u_scheduler.u_output_pack.serial ^ u_mutant_pack.serial)
                       & ~(30'h3FFF_FFFF >> (2 * cycle[3:0]))) == '0;
    holds[22] = !(pass == SISO1 && cycle >= 12'd15 || pass == SOVA2 || pass == SISO2)
                || (dut.u_scheduler.u_output_pack.window == u_mutant_pack.window
                    && dut.u_scheduler.u_output_pack.serial == u_mutant_pack.serial);

    // packers in SISO 2, once started
    holds[23] = !(pass == SISO2 && cycle >= 12'd3) || (packers_equal && beat_equal);
    holds[24] = !(pass == SISO2 && cycle >= 12'd3)
                || (count <= 12'd66
                    ? dut.u_scheduler.u_output_pack.serial_pairs == 4'd0
                      && dut.u_scheduler.u_output_pack.beat_pairs == 4'd0
                      && dut.u_scheduler.u_output_pack.beat_count == 7'd0
                    : dut.u_scheduler.u_output_pack.serial_pairs == 4'd15 - offset[3:0]
                      && dut.u_scheduler.u_output_pack.beat_pairs == shifts[3:0]
                      && {5'd0, dut.u_scheduler.u_output_pack.beat_count} == shifts[11:4]);
  end

  for (genvar k = 0; k < INVARIANTS; k++) begin : gen_invariant
    always_comb
      if (armed)
        assert (holds[k]);
  end

endmodule

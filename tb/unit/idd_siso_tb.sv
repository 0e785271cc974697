// Unit testbench of idd_siso and idd_output_pack against the reference model's SISO vectors.
module idd_siso_tb;

  localparam int PAIRS = 2048;
  localparam int GROUPS = 512;
  localparam int BEATS = 120;
  localparam int RUNS = 5;
  localparam int RUN_TIMEOUT = 4000;

  // Pass latency in cycles from in_first to the last extrinsic pair and to
  // the last beat, without stalls. The scheduler's pass timing rests on these.
  localparam int LAST_PAIR_LATENCY = 2099;
  localparam int LAST_BEAT_LATENCY = 2099;

  // CLOCKS AND DUT
  // The SISO runs behind a clock gate in the scheduler, so the bench gates
  // its clock the same way to stand for SISO 2 stalls.
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic enable = 1'b1;
  logic enable_latch = 1'b1;
  logic siso_clk;

  always #0.625 clk = ~clk;

  always_latch begin
    if (!clk) begin
      enable_latch = enable | rst;
    end
  end

  assign siso_clk = clk & enable_latch;

  logic        in_first = 1'b0;
  logic [5:0]  in_lambda0 = '0;
  logic [5:0]  in_lambda1 = '0;
  logic        in_hard0 = 1'b0;
  logic        in_hard1 = 1'b0;
  logic        out_valid;
  logic        out_last;
  logic [10:0] out_pair;
  logic [5:0]  out_ext0;
  logic [5:0]  out_ext1;
  logic        out_decision0;
  logic        out_decision1;
  logic [8:0]  parity_errors;
  logic        pack_start;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_first;
  logic        beat_last;

  idd_siso dut (
    .clk           (siso_clk),
    .rst           (rst),
    .in_first      (in_first),
    .in_lambda0    (in_lambda0),
    .in_lambda1    (in_lambda1),
    .in_hard0      (in_hard0),
    .in_hard1      (in_hard1),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_pair      (out_pair),
    .out_ext0      (out_ext0),
    .out_ext1      (out_ext1),
    .out_decision0 (out_decision0),
    .out_decision1 (out_decision1),
    .parity_errors (parity_errors)
  );

  assign pack_start = in_first;

  idd_output_pack u_pack (
    .clk          (siso_clk),
    .rst          (rst),
    .start        (pack_start),
    .in_valid     (out_valid),
    .in_position  (out_pair[3:0]),
    .in_decision0 (out_decision0),
    .in_decision1 (out_decision1),
    .out_valid    (beat_valid),
    .out_data     (beat_data),
    .out_first    (beat_first),
    .out_last     (beat_last)
  );

  // VECTORS
  logic [63:0] siso_in [2*GROUPS];
  logic [63:0] siso_out [2*GROUPS];
  logic [31:0] decoded [BEATS];
  logic [11:0] parity_count [1];
  int          expected_parity [2];
  string       cases_dir;
  int          codeword;
  int          errors = 0;

  // Counts the non-blank lines of a vector file, or returns -1 if it cannot be opened.
  function automatic int count_lines(string path);
    int    fd;
    int    lines;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(text, fd) > 0) begin
      if (text.len() > 1) begin
        lines++;
      end
    end
    $fclose(fd);
    return lines;
  endfunction

  task automatic load(string name, int lines);
    string path;
    int    found;
    path = $sformatf("%s/cw%0d_%s.hex", cases_dir, codeword, name);
    found = count_lines(path);
    if (found != lines) begin
      $display("ERROR %s: %0d lines, expected %0d", path, found, lines);
      errors++;
    end
  endtask

  // Parity failures recomputed here from the hard decisions of the input,
  // independently of the count kept by the SISO.
  function automatic int count_failures(int pass);
    int failures;
    bit previous;
    bit check;
    bit hard;
    failures = 0;
    previous = 1'b0;
    for (int group = 0; group < 256; group++) begin
      check = previous;
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        hard = siso_in[(pass - 1) * GROUPS + 2 * group + bit_index / 8][8 * (bit_index % 8) + 6];
        check ^= hard;
        if (bit_index == 15) begin
          previous = hard;
        end
      end
      failures += int'(check);
    end
    return failures;
  endfunction

  initial begin
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if (!$value$plusargs("codeword=%d", codeword)) begin
      codeword = 0;
    end
    load("siso1_in", GROUPS);
    load("siso1_out", GROUPS);
    load("siso2_in", GROUPS);
    load("siso2_out", GROUPS);
    load("decoded", BEATS);
    load("parity", 1);
    if (errors != 0) begin
      $display("BENCH FAIL missing or short vector files (%0d)", errors);
      $finish;
    end
    $readmemh($sformatf("%s/cw%0d_siso1_in.hex", cases_dir, codeword), siso_in, 0, GROUPS - 1);
    $readmemh($sformatf("%s/cw%0d_siso2_in.hex", cases_dir, codeword), siso_in, GROUPS, 2 * GROUPS - 1);
    $readmemh($sformatf("%s/cw%0d_siso1_out.hex", cases_dir, codeword), siso_out, 0, GROUPS - 1);
    $readmemh($sformatf("%s/cw%0d_siso2_out.hex", cases_dir, codeword), siso_out, GROUPS, 2 * GROUPS - 1);
    $readmemh($sformatf("%s/cw%0d_decoded.hex", cases_dir, codeword), decoded);
    $readmemh($sformatf("%s/cw%0d_parity.hex", cases_dir, codeword), parity_count);
    expected_parity[0] = count_failures(1);
    expected_parity[1] = count_failures(2);
    if (expected_parity[1] != int'(parity_count[0])) begin
      $display("ERROR parity file holds %0d, the SISO 2 input gives %0d", parity_count[0], expected_parity[1]);
      errors++;
    end
  end

  // RUN LIST
  // Runs 0 and 1 are the two passes back to back without stalls. Run 2
  // repeats pass 2 with random clock stalls. Run 3 is cut by rst at pair
  // 1,000 and run 4 starts pass 2 in the first cycle after the release.
  int run_pass [RUNS] = '{1, 2, 2, 1, 2};
  bit run_stalls [RUNS] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0};
  int run_abort [RUNS] = '{-1, -1, -1, 1000, -1};

  int cycle = 0;
  int run = 0;
  int first_cycle;
  int last_pair_cycle;
  int last_beat_cycle;
  bit run_over;
  bit after_abort = 1'b0;
  int seed = 17;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Holds the pair on the inputs for one enabled clock edge, stalling at random if asked.
  task automatic feed(bit stalls, bit first, logic [63:0] word, int pair);
    while (stalls && ($urandom(seed) % 4) == 0) begin
      seed++;
      enable = 1'b0;
      in_first = 1'($urandom(seed));
      {in_hard1, in_hard0, in_lambda1, in_lambda0} = 14'($urandom(seed + 3));
      @(negedge clk);
    end
    seed++;
    enable = 1'b1;
    in_first = first;
    in_lambda0 = word[16*pair +: 6];
    in_lambda1 = word[16*pair + 8 +: 6];
    in_hard0 = word[16*pair + 6];
    in_hard1 = word[16*pair + 14];
    @(negedge clk);
  endtask

  initial begin
    int waited;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    for (run = 0; run < RUNS; run++) begin
      automatic int base = (run_pass[run] - 1) * GROUPS;
      run_over = 1'b0;
      after_abort = 1'b0;
      for (int n = 0; n < PAIRS; n++) begin
        if (n == run_abort[run]) begin
          rst = 1'b1;
          after_abort = 1'b1;
          repeat (4) @(negedge clk);
          rst = 1'b0;
          break;
        end
        if (n == 0) begin
          first_cycle = cycle;
        end
        feed(run_stalls[run], n == 0, siso_in[base + n / 4], n % 4);
      end
      in_first = 1'b0;
      waited = 0;
      while (run_abort[run] < 0 && !run_over && waited < RUN_TIMEOUT) begin
        if (run_stalls[run]) begin
          enable = ($urandom(seed) % 4) != 0;
          seed++;
        end
        waited++;
        @(negedge clk);
      end
      enable = 1'b1;
      if (run_abort[run] < 0 && parity_errors !== 9'(expected_parity[run_pass[run] - 1])) begin
        $display("ERROR run %0d: parity_errors %0d, expected %0d", run, parity_errors, expected_parity[run_pass[run] - 1]);
        errors++;
      end
      if (waited == RUN_TIMEOUT) begin
        $display("ERROR run %0d: the pass did not finish within %0d cycles", run, RUN_TIMEOUT);
        errors++;
      end
      if (!run_stalls[run] && run_abort[run] < 0) begin
        $display("RUN %0d pass %0d: last pair %0d cycles after in_first", run, run_pass[run], last_pair_cycle - first_cycle);
        if (run_pass[run] == 2) begin
          $display("RUN %0d pass 2: last beat %0d cycles after in_first", run, last_beat_cycle - first_cycle);
        end
        if (last_pair_cycle - first_cycle != LAST_PAIR_LATENCY) begin
          $display("ERROR run %0d: last pair latency %0d, expected %0d", run, last_pair_cycle - first_cycle, LAST_PAIR_LATENCY);
          errors++;
        end
        if (run_pass[run] == 2 && last_beat_cycle - first_cycle != LAST_BEAT_LATENCY) begin
          $display("ERROR run %0d: last beat latency %0d, expected %0d", run, last_beat_cycle - first_cycle, LAST_BEAT_LATENCY);
          errors++;
        end
      end
      if (run_abort[run] < 0) begin
        repeat (5) @(negedge clk);
      end
    end
    $finish;
  end

  // CHECKER
  // Outputs are taken at enabled edges only, as the scheduler takes them.
  int pairs_seen [RUNS];
  int beats_seen [RUNS];
  int ext_mismatches [RUNS];
  int beat_mismatches [RUNS];
  int shown = 0;

  initial begin
    for (int r = 0; r < RUNS; r++) begin
      pairs_seen[r] = 0;
      beats_seen[r] = 0;
      ext_mismatches[r] = 0;
      beat_mismatches[r] = 0;
    end
  end

  // A synchronous reset clears the outputs at its first edge.
  bit reset_edge = 1'b0;

  always @(posedge siso_clk) begin
    reset_edge <= rst;
    if (rst && reset_edge && (out_valid || beat_valid)) begin
      $display("ERROR output during reset at cycle %0d", cycle);
      errors++;
    end
    if (!rst && after_abort && (out_valid || beat_valid)) begin
      $display("ERROR run %0d: output after the reset at cycle %0d", run, cycle);
      errors++;
    end
    if (!rst && !after_abort && run < RUNS && out_valid) begin
      automatic int index = pairs_seen[run];
      automatic int window = index / 16;
      automatic int pair = 16 * window + 15 - index % 16;
      automatic logic [63:0] word = siso_out[(run_pass[run] - 1) * GROUPS + pair / 4];
      automatic logic [5:0] expected0 = word[16*(pair % 4) +: 6];
      automatic logic [5:0] expected1 = word[16*(pair % 4) + 8 +: 6];
      if (index >= PAIRS || out_pair !== 11'(pair) || out_last !== (index == PAIRS - 1)
          || out_ext0 !== expected0 || out_ext1 !== expected1) begin
        ext_mismatches[run]++;
        if (shown < 12) begin
          shown++;
          $display("MISMATCH run %0d output %0d: pair %0d last %0b ext %0d %0d, expected pair %0d ext %0d %0d",
                   run, index, out_pair, out_last, $signed(out_ext0), $signed(out_ext1), pair, $signed(expected0), $signed(expected1));
        end
      end
      pairs_seen[run]++;
      if (index == PAIRS - 1) begin
        last_pair_cycle = cycle;
        if (run_pass[run] == 1) begin
          run_over = 1'b1;
        end
      end
    end
    if (!rst && !after_abort && run < RUNS && beat_valid) begin
      automatic int index = beats_seen[run];
      if (run_pass[run] == 2) begin
        if (index >= BEATS || beat_data !== decoded[index] || beat_first !== (index == 0)
            || beat_last !== (index == BEATS - 1)) begin
          beat_mismatches[run]++;
          if (shown < 12) begin
            shown++;
            $display("MISMATCH run %0d beat %0d: %08h first %0b last %0b, expected %08h",
                     run, index, beat_data, beat_first, beat_last, decoded[index]);
          end
        end
        if (index == BEATS - 1) begin
          last_beat_cycle = cycle;
          run_over = 1'b1;
        end
      end
      beats_seen[run]++;
    end
  end

  // SUMMARY
  final begin
    for (int r = 0; r < RUNS; r++) begin
      automatic bit cut = run_abort[r] >= 0;
      $display("RUN %0d pass %0d stalls %0b cut %0b: %0d pairs, %0d extrinsic misses, %0d beats, %0d beat misses",
               r, run_pass[r], run_stalls[r], cut, pairs_seen[r], ext_mismatches[r], beats_seen[r], beat_mismatches[r]);
      if (ext_mismatches[r] != 0 || beat_mismatches[r] != 0) begin
        errors++;
      end
      if (!cut && pairs_seen[r] != PAIRS) begin
        errors++;
      end
      if (!cut && run_pass[r] == 2 && beats_seen[r] != BEATS) begin
        errors++;
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
  end

endmodule

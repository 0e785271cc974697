// Unit testbench of idd_sova against the reference model's SOVA output words.
module idd_sova_tb;

  localparam int STEPS = 2048;
  localparam int GROUPS = 512;
  localparam int RUNS = 4;
  localparam int RUN_TIMEOUT = 6000;

  // Fixed latencies that the scheduler relies on, in cycles.
  localparam int FIRST_WORD_LATENCY = 46;
  localparam int DONE_LATENCY = 43;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = ~clk;

  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [255:0] in_metric = '0;
  logic [5:0]   in_apriori0 = '0;
  logic [5:0]   in_apriori1 = '0;
  logic         out_valid;
  logic [8:0]   out_group;
  logic [63:0]  out_word;
  logic         out_done;

  idd_sova dut (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_last     (in_last),
    .in_metric   (in_metric),
    .in_apriori0 (in_apriori0),
    .in_apriori1 (in_apriori1),
    .out_valid   (out_valid),
    .out_group   (out_group),
    .out_word    (out_word),
    .out_done    (out_done)
  );

  // VECTORS
  logic [27:0]  stimulus [2*STEPS];
  logic [255:0] metric [2*STEPS];
  logic [63:0]  expected [2*GROUPS];
  string        cases_dir;
  int           codeword;
  int           errors = 0;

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

  task automatic check_file(string path, int lines);
    int found;
    found = count_lines(path);
    if (found != lines) begin
      $display("ERROR %s: %0d lines, expected %0d", path, found, lines);
      errors++;
    end
  endtask

  initial begin
    string path;

    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    if (!$value$plusargs("codeword=%d", codeword)) begin
      codeword = 0;
    end

    for (int pass = 1; pass <= 2; pass++) begin
      path = $sformatf("%s/cw%0d_bmu%0d_in.hex", cases_dir, codeword, pass);
      check_file(path, STEPS);
      $readmemh(path, stimulus, (pass - 1) * STEPS, pass * STEPS - 1);
      path = $sformatf("%s/cw%0d_bmu%0d_out.hex", cases_dir, codeword, pass);
      check_file(path, STEPS);
      $readmemh(path, metric, (pass - 1) * STEPS, pass * STEPS - 1);
      path = $sformatf("%s/cw%0d_sova%0d_out.hex", cases_dir, codeword, pass);
      check_file(path, GROUPS);
      $readmemh(path, expected, (pass - 1) * GROUPS, pass * GROUPS - 1);
    end
    if (errors != 0) begin
      $display("BENCH FAIL missing or short vector files (%0d)", errors);
      $finish;
    end
  end

  // RUN LIST
  // Runs 0 and 1 are the two passes. Run 2 is cut by rst at step 700, and
  // run 3 follows with a clean pass 2 in the first cycle after the release.
  // Junk is driven on every idle cycle, and each pass starts on the cycle
  // after the out_done of the one before.
  int run_pass [RUNS] = '{1, 2, 1, 2};
  int run_abort [RUNS] = '{-1, -1, 700, -1};

  int cycle = 0;
  int run = 0;
  int first_step_cycle;
  int last_step_cycle;
  bit run_over;
  bit after_abort = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic drive_junk(int seed);
    int state;
    state = seed;
    in_valid = 1'b0;
    {in_first, in_last} = 2'($urandom(state));
    for (int i = 0; i < 8; i++) begin
      in_metric[32*i +: 32] = $urandom(state);
    end
    {in_apriori1, in_apriori0} = 12'($urandom(state));
  endtask

  initial begin
    int seed;
    int waited;
    int base;
    seed = 29;
    drive_junk(seed);
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    for (run = 0; run < RUNS; run++) begin
      base = (run_pass[run] - 1) * STEPS;
      run_over = 1'b0;
      after_abort = 1'b0;
      for (int step = 0; step < STEPS; step++) begin
        if (step == run_abort[run]) begin
          rst = 1'b1;
          after_abort = 1'b1;
          for (int i = 0; i < 4; i++) begin
            seed = seed + 1;
            drive_junk(seed);
            @(negedge clk);
          end
          rst = 1'b0;
          break;
        end
        in_valid = 1'b1;
        in_first = step == 0;
        in_last = step == STEPS - 1;
        in_metric = metric[base + step];
        {in_apriori1, in_apriori0} = stimulus[base + step][27:16];
        if (step == 0) begin
          first_step_cycle = cycle;
        end
        if (step == STEPS - 1) begin
          last_step_cycle = cycle;
        end
        @(negedge clk);
      end
      waited = 0;
      while (run_abort[run] < 0 && !run_over && waited < RUN_TIMEOUT) begin
        waited++;
        seed = seed + 1;
        drive_junk(seed);
        @(negedge clk);
      end
      if (waited == RUN_TIMEOUT) begin
        $display("ERROR run %0d: no out_done within %0d cycles of the last step", run, RUN_TIMEOUT);
        errors++;
      end
    end
  end

  // CHECKER
  int received [RUNS];
  int mismatched [RUNS];
  int shown = 0;
  int index;
  int pass_base;
  bit bad;

  initial begin
    for (int r = 0; r < RUNS; r++) begin
      received[r] = 0;
      mismatched[r] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst && (out_valid || out_done)) begin
      $display("ERROR out_valid or out_done during reset at cycle %0d", cycle);
      errors++;
    end
    if (!rst && out_done && !out_valid) begin
      $display("ERROR run %0d: out_done without out_valid", run);
      errors++;
    end
    if (after_abort && out_valid) begin
      $display("ERROR run %0d: a word left after the reset at cycle %0d", run, cycle);
      errors++;
    end
    if (!rst && !after_abort && out_valid && run < RUNS) begin
      index = received[run];
      pass_base = (run_pass[run] - 1) * GROUPS;
      bad = 1'b0;

      if (index >= GROUPS) begin
        $display("ERROR run %0d: extra word at cycle %0d", run, cycle);
        bad = 1'b1;
      end else begin
        if (out_group !== 9'(index)) begin
          bad = 1'b1;
          if (shown < 12) begin
            $display("MISMATCH run %0d word %0d: out_group %0d", run, index, out_group);
          end
        end
        if (out_word !== expected[pass_base + index]) begin
          bad = 1'b1;
          if (shown < 12) begin
            for (int slot = 0; slot < 8; slot++) begin
              if (out_word[8*slot +: 8] !== expected[pass_base + index][8*slot +: 8]) begin
                $display("MISMATCH run %0d bit %0d: got %02h expected %02h", run, 8 * index + slot, out_word[8*slot +: 8], expected[pass_base + index][8*slot +: 8]);
              end
            end
          end
        end
        if (out_done !== (index == GROUPS - 1)) begin
          bad = 1'b1;
          if (shown < 12) begin
            $display("MISMATCH run %0d word %0d: out_done %0b", run, index, out_done);
          end
        end
        if (index == 0 && run_abort[run] < 0 && cycle - first_step_cycle != FIRST_WORD_LATENCY) begin
          bad = 1'b1;
          $display("MISMATCH run %0d: first word %0d cycles after step 0, expected %0d", run, cycle - first_step_cycle, FIRST_WORD_LATENCY);
        end
        if (index == 0 && run == 0) begin
          $display("first word %0d cycles after in_valid of step 0", cycle - first_step_cycle);
        end
        if (out_done && run_abort[run] < 0 && cycle - last_step_cycle != DONE_LATENCY) begin
          bad = 1'b1;
          $display("MISMATCH run %0d: out_done %0d cycles after in_last, expected %0d", run, cycle - last_step_cycle, DONE_LATENCY);
        end
        if (out_done && run == 0) begin
          $display("out_done %0d cycles after in_last", cycle - last_step_cycle);
        end
      end
      if (bad) begin
        mismatched[run]++;
        errors++;
        shown++;
      end
      received[run] = index + 1;
      if (out_done) begin
        run_over = 1'b1;
      end
    end
  end

  // END OF TEST
  initial begin
    int checked;
    int mismatching;
    wait (run == RUNS);
    repeat (50) @(posedge clk);
    checked = 0;
    mismatching = 0;
    for (int r = 0; r < RUNS; r++) begin
      checked += received[r];
      mismatching += mismatched[r];
      if (run_abort[r] >= 0) begin
        $display("run %0d, pass %0d cut by rst at step %0d: %0d words, %0d mismatching", r, run_pass[r], run_abort[r], received[r], mismatched[r]);
      end else begin
        $display("run %0d, pass %0d: %0d words, %0d mismatching", r, run_pass[r], received[r], mismatched[r]);
      end
      if (run_abort[r] < 0 && received[r] != GROUPS) begin
        $display("ERROR run %0d: %0d words received, expected %0d", r, received[r], GROUPS);
        errors++;
      end
    end
    if (received[2] == 0 || received[2] >= GROUPS) begin
      $display("ERROR run 2: %0d words before the reset", received[2]);
      errors++;
    end
    $display("words checked: %0d, mismatching words: %0d, other errors: %0d", checked, mismatching, errors - mismatching);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule

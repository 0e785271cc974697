// Unit testbench of idd_bmu against the reference model's metric vectors.
module idd_bmu_tb;

  parameter int PATTERNS = 8;
  parameter int LATENCY = 7;

  localparam int STEPS = 2048;
  localparam int COEFFS = 2 + 4 * PATTERNS;
  localparam int TIMEOUT = 20000;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.625 clk = ~clk;

  logic [7:0]            tap0;
  logic [7:0]            tap1;
  logic [8*PATTERNS-1:0] a1;
  logic [8*PATTERNS-1:0] a2;
  logic [8*PATTERNS-1:0] iv;
  logic [8*PATTERNS-1:0] lv;
  logic                  in_valid = 1'b0;
  logic                  in_first = 1'b0;
  logic                  in_last = 1'b0;
  logic [7:0]            in_sample0 = '0;
  logic [7:0]            in_sample1 = '0;
  logic [5:0]            in_apriori0 = '0;
  logic [5:0]            in_apriori1 = '0;
  logic                  out_valid;
  logic                  out_first;
  logic                  out_last;
  logic [255:0]          out_metric;
  logic [5:0]            out_apriori0;
  logic [5:0]            out_apriori1;

  idd_bmu #(
    .PATTERNS (PATTERNS)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .tap0         (tap0),
    .tap1         (tap1),
    .a1           (a1),
    .a2           (a2),
    .iv           (iv),
    .lv           (lv),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_last      (in_last),
    .in_sample0   (in_sample0),
    .in_sample1   (in_sample1),
    .in_apriori0  (in_apriori0),
    .in_apriori1  (in_apriori1),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_last     (out_last),
    .out_metric   (out_metric),
    .out_apriori0 (out_apriori0),
    .out_apriori1 (out_apriori1)
  );

  // VECTORS
  logic [7:0]   coeff [COEFFS];
  logic [27:0]  stimulus [2*STEPS];
  logic [255:0] expected [2*STEPS];
  string        cases_dir;
  string        set_name;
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
    if (!$value$plusargs("set=%s", set_name)) begin
      set_name = "A";
    end
    if (!$value$plusargs("codeword=%d", codeword)) begin
      codeword = 0;
    end

    path = $sformatf("%s/coeffs_%s.hex", cases_dir, set_name);
    check_file(path, COEFFS);
    $readmemh(path, coeff);
    for (int pass = 1; pass <= 2; pass++) begin
      path = $sformatf("%s/cw%0d_bmu%0d_in.hex", cases_dir, codeword, pass);
      check_file(path, STEPS);
      $readmemh(path, stimulus, (pass - 1) * STEPS, pass * STEPS - 1);
      path = $sformatf("%s/cw%0d_bmu%0d_out.hex", cases_dir, codeword, pass);
      check_file(path, STEPS);
      $readmemh(path, expected, (pass - 1) * STEPS, pass * STEPS - 1);
    end
    if (errors != 0) begin
      $display("BENCH FAIL missing or short vector files (%0d)", errors);
      $finish;
    end
  end

  // COEFFICIENT BUSES
  // Between the passes the set is inverted while the unit is empty and put
  // back one cycle before the next first step, as a commit just before the
  // clock gate opens would do.
  logic scramble = 1'b0;

  always_comb begin
    tap0 = coeff[0] ^ {8{scramble}};
    tap1 = coeff[1] ^ {8{scramble}};
    for (int p = 0; p < PATTERNS; p++) begin
      a1[8*p +: 8] = coeff[2 + 4*p] ^ {8{scramble}};
      a2[8*p +: 8] = coeff[3 + 4*p] ^ {8{scramble}};
      iv[8*p +: 8] = coeff[4 + 4*p] ^ {8{scramble}};
      lv[8*p +: 8] = coeff[5 + 4*p] ^ {8{scramble}};
    end
  end

  // STIMULUS
  // Pass 1 runs without gaps. Pass 2 drops in_valid on about one cycle in
  // six and drives junk on the idle cycles to show that gaps keep the history.
  int cycle = 0;
  int sent_cycle [2*STEPS];
  int sent = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [31:0] idle_random = 32'h2545_f491;

  // Xorshift, so that the idle pattern is the same in every simulator.
  task automatic advance_idle_random();
    idle_random = idle_random ^ (idle_random << 13);
    idle_random = idle_random ^ (idle_random >> 17);
    idle_random = idle_random ^ (idle_random << 5);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < STEPS; step++) begin
        advance_idle_random();
        while (pass == 1 && step > 0 && idle_random[31:16] % 6 == 0) begin
          in_valid = 1'b0;
          {in_first, in_last, in_apriori1, in_apriori0, in_sample1, in_sample0} = idle_random[29:0];
          @(negedge clk);
          advance_idle_random();
        end
        in_valid = 1'b1;
        in_first = step == 0;
        in_last = step == STEPS - 1;
        {in_apriori1, in_apriori0, in_sample1, in_sample0} = stimulus[pass * STEPS + step];
        sent_cycle[pass * STEPS + step] = cycle;
        sent++;
        @(negedge clk);
      end
      in_valid = 1'b0;
      in_first = 1'b0;
      in_last = 1'b0;
      repeat (LATENCY + 1) @(negedge clk);
      scramble = 1'b1;
      repeat (5) @(negedge clk);
      scramble = 1'b0;
      @(negedge clk);
    end
  end

  // CHECKER
  int          received = 0;
  int          shown = 0;
  int          out_step;
  logic [27:0] word;
  logic        bad;

  always @(posedge clk) begin
    if (!rst && out_valid) begin
      if (received >= 2 * STEPS) begin
        $display("ERROR extra output step at cycle %0d", cycle);
        errors++;
      end else begin
        out_step = received % STEPS;
        word = stimulus[received];
        bad = 1'b0;

        if (out_metric !== expected[received]) begin
          bad = 1'b1;
          if (shown < 10) begin
            for (int q = 0; q < 32; q++) begin
              if (out_metric[8*q +: 8] !== expected[received][8*q +: 8]) begin
                $display("MISMATCH pass %0d step %0d q %0d: got %0d expected %0d", received / STEPS + 1, out_step, q, out_metric[8*q +: 8], expected[received][8*q +: 8]);
              end
            end
          end
        end
        if (out_apriori0 !== word[21:16] || out_apriori1 !== word[27:22]) begin
          bad = 1'b1;
          if (shown < 10) begin
            $display("MISMATCH pass %0d step %0d: a priori delayed wrongly", received / STEPS + 1, out_step);
          end
        end
        if (out_first !== (out_step == 0) || out_last !== (out_step == STEPS - 1)) begin
          bad = 1'b1;
          if (shown < 10) begin
            $display("MISMATCH pass %0d step %0d: first %0b last %0b", received / STEPS + 1, out_step, out_first, out_last);
          end
        end
        if (cycle - sent_cycle[received] != LATENCY) begin
          bad = 1'b1;
          if (shown < 10) begin
            $display("MISMATCH pass %0d step %0d: latency %0d", received / STEPS + 1, out_step, cycle - sent_cycle[received]);
          end
        end
        if (bad) begin
          errors++;
          shown++;
        end
      end
      received <= received + 1;
    end
    if (rst && out_valid) begin
      $display("ERROR out_valid during reset");
      errors++;
    end
  end

  // END OF TEST
  initial begin
    wait (received == 2 * STEPS || cycle == TIMEOUT);
    repeat (20) @(posedge clk);
    if (received != 2 * STEPS) begin
      $display("ERROR %0d output steps received, expected %0d", received, 2 * STEPS);
      errors++;
    end
    $display("steps checked: %0d, mismatching steps: %0d", received, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

endmodule

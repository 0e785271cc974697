`timescale 1ns/1ps

module idd_slice_tb;

  // TEST VECTORS
  localparam int CODEWORD_COUNT = 12;
  localparam int FIRST_B_CODEWORD = 5;   // cw5 and cw6 carry the channel of set B
  localparam int MARGINAL_CODEWORD = 7;  // set A on a noisier channel
  localparam int STRESS_C_CODEWORD = 8;
  localparam int STRESS_D_CODEWORD = 9;
  localparam int BURST_CODEWORD = 10;    // set A with bursts of near-zero samples
  localparam int FINAL_CODEWORD = 11;    // set A, last bits decided by the final reliabilities
  localparam int INPUT_BEATS = 1024;
  localparam int OUTPUT_BEATS = 120;
  localparam int SET_WORDS_MAX = 2 + 4 * 16;

  localparam int SET_A = 0;
  localparam int SET_B = 1;
  localparam int SET_DEFAULT = 2;
  localparam int SET_C = 3;
  localparam int SET_D = 4;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_CODEWORDS = 12'h010;
  localparam logic [11:0] ADDR_FRAMING_ERRORS = 12'h014;
  localparam logic [11:0] ADDR_PARITY = 12'h018;
  localparam logic [11:0] ADDR_TAPS = 12'h020;
  localparam logic [11:0] ADDR_PATTERN = 12'h040;

  localparam logic [31:0] STATUS_COMMIT_PENDING = 32'h1;
  localparam logic [31:0] STATUS_NEED_COMMIT = 32'h2;
  localparam logic [31:0] IRQ_NEED_COMMIT = 32'h1;
  localparam logic [31:0] IRQ_FRAMING = 32'h2;
  localparam logic [31:0] IRQ_DONE = 32'h4;

  // LIMITS
  localparam longint LATENCY_LIMIT = 8600;
  localparam int RACE_FIRST_OFFSET = 14;   // clk cycles from presetn falling to the held dec_last transfer
  localparam int RACE_LAST_OFFSET = 23;
  localparam longint SPINE_INTERVAL = 8704;
  localparam longint CODEWORD_CYCLES = 9000;   // generous bound on one decode, for time-outs

  // The APB clock runs slightly off eight compute periods, so the phase between the domains drifts.
  localparam real PCLK_PERIOD = 10.03;
  localparam real PCLK_OFFSET = 2.71;

  // Bounds from the interface description, plus three APB cycles for the polling read
  localparam real STATUS_WAIT = 23.0 * PCLK_PERIOD;
  localparam real NEED_COMMIT_WAIT = 7.0 * PCLK_PERIOD;
  localparam real COMMIT_WAIT = 23.0 * PCLK_PERIOD;

  // CLOCKS AND RESETS
  real  clk_period = 1.25;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.25;
    // A run may slow clk down to about the pclk rate, where the register-file reset reaches
    // the clk side within the commit check.
    void'($value$plusargs("slow_clk_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // A stopped pclk completes its high phase and then stays low, and restarts on the same grid.
  bit pclk_stopped = 1'b0;

  initial begin
    #(PCLK_OFFSET);
    forever begin
      #(PCLK_PERIOD / 2.0);
      if (pclk || !pclk_stopped)
        pclk = ~pclk;
    end
  end

  // PORTS
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic        smp_first = 1'b0;
  logic        smp_last = 1'b0;
  logic [31:0] smp_data = '0;
  logic        dec_valid;
  logic        dec_ready = 1'b1;
  logic        dec_first;
  logic        dec_last;
  logic [8:0]  dec_parity_errors;
  logic [31:0] dec_data;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  idd_slice dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pclk              (pclk),
    .presetn           (presetn),
    .smp_valid         (smp_valid),
    .smp_ready         (smp_ready),
    .smp_first         (smp_first),
    .smp_last          (smp_last),
    .smp_data          (smp_data),
    .dec_valid         (dec_valid),
    .dec_ready         (dec_ready),
    .dec_first         (dec_first),
    .dec_last          (dec_last),
    .dec_parity_errors (dec_parity_errors),
    .dec_data          (dec_data),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .apb_irq           (apb_irq),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // BOOKKEEPING
  longint cycle = 0;
  int     errors = 0;
  string  test_name = "";

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic void check(bit ok, string what);
    if (!ok) begin
      errors++;
      if (errors <= 60)
        $display("CHECK FAILED  %0.3f ns  cycle %0d  %s", $realtime, cycle, what);
      else if (errors == 61)
        $display("further failed checks are counted but not printed");
    end
  endfunction

  function automatic void note(string what);
    $display("%0.3f ns  cycle %0d  %s", $realtime, cycle, what);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL  %0d failed checks in test %s", errors, test_name);
    $finish;
  endtask

  task automatic abort(string what);
    errors++;
    $display("CHECK FAILED  %0.3f ns  cycle %0d  %s (run stopped)", $realtime, cycle, what);
    finish_run();
  endtask

  // VECTOR STORE
  // Bit 32 (or the top bit) stays set where a file supplied no line, so short files are caught.
  logic [32:0] sample_memory [CODEWORD_COUNT * INPUT_BEATS];
  logic [32:0] decoded_memory [CODEWORD_COUNT * OUTPUT_BEATS];
  logic [12:0] parity_memory [CODEWORD_COUNT];
  logic [8:0]  coefficients_a [SET_WORDS_MAX];
  logic [8:0]  coefficients_b [SET_WORDS_MAX];
  logic [8:0]  coefficients_c [SET_WORDS_MAX];
  logic [8:0]  coefficients_d [SET_WORDS_MAX];
  int          patterns = 0;

  localparam int COMMITTED_SETS [3] = '{SET_B, SET_C, SET_D};

  function automatic string set_letter(int set);
    case (set)
      SET_A: return "A";
      SET_B: return "B";
      SET_C: return "C";
      SET_D: return "D";
      default: return "default";
    endcase
  endfunction

  function automatic logic [8:0] coefficient_word(int set, int index);
    case (set)
      SET_A: return coefficients_a[index];
      SET_B: return coefficients_b[index];
      SET_C: return coefficients_c[index];
      default: return coefficients_d[index];
    endcase
  endfunction

  function automatic int count_coefficients(int set);
    int count = 0;
    for (int i = 0; i < SET_WORDS_MAX; i++) begin
      logic [8:0] word = coefficient_word(set, i);
      if (!word[8])
        count = i + 1;
    end
    return count;
  endfunction

  task automatic load_vectors();
    int count_a;

    foreach (sample_memory[i]) sample_memory[i] = 33'h1_0000_0000;
    foreach (decoded_memory[i]) decoded_memory[i] = 33'h1_0000_0000;
    foreach (parity_memory[i]) parity_memory[i] = 13'h1000;
    foreach (coefficients_a[i]) coefficients_a[i] = 9'h100;
    foreach (coefficients_b[i]) coefficients_b[i] = 9'h100;
    foreach (coefficients_c[i]) coefficients_c[i] = 9'h100;
    foreach (coefficients_d[i]) coefficients_d[i] = 9'h100;

    for (int n = 0; n < CODEWORD_COUNT; n++) begin
      $readmemh($sformatf("tests/cases/cw%0d_samples.hex", n), sample_memory,
                n * INPUT_BEATS, n * INPUT_BEATS + INPUT_BEATS - 1);
      $readmemh($sformatf("tests/cases/cw%0d_decoded.hex", n), decoded_memory,
                n * OUTPUT_BEATS, n * OUTPUT_BEATS + OUTPUT_BEATS - 1);
      $readmemh($sformatf("tests/cases/cw%0d_parity.hex", n), parity_memory, n, n);
    end
    $readmemh("tests/cases/coeffs_A.hex", coefficients_a);
    $readmemh("tests/cases/coeffs_B.hex", coefficients_b);
    $readmemh("tests/cases/coeffs_C.hex", coefficients_c);
    $readmemh("tests/cases/coeffs_D.hex", coefficients_d);

    for (int n = 0; n < CODEWORD_COUNT; n++) begin
      int missing = 0;
      for (int t = 0; t < INPUT_BEATS; t++)
        missing += sample_memory[n * INPUT_BEATS + t][32];
      for (int t = 0; t < OUTPUT_BEATS; t++)
        missing += decoded_memory[n * OUTPUT_BEATS + t][32];
      missing += parity_memory[n][12];
      check(missing == 0, $sformatf("vectors of cw%0d: %0d lines missing from tests/cases", n, missing));
      check(parity_memory[n][11:0] <= 256,
            $sformatf("cw%0d_parity.hex holds %0d, above the 256 groups", n, parity_memory[n][11:0]));
    end

    count_a = count_coefficients(SET_A);
    patterns = (count_a - 2) / 4;
    foreach (COMMITTED_SETS[i])
      check(count_coefficients(COMMITTED_SETS[i]) == count_a,
            $sformatf("coeffs_A.hex has %0d lines, coeffs_%s.hex %0d", count_a, set_letter(COMMITTED_SETS[i]),
                      count_coefficients(COMMITTED_SETS[i])));
    check(count_a == 2 + 4 * patterns && (patterns == 4 || patterns == 8 || patterns == 16),
          $sformatf("coeffs_A.hex has %0d lines, expected 2 + 4 * PATTERNS with PATTERNS 4, 8 or 16", count_a));
    if (errors != 0)
      abort("test vectors incomplete");
  endtask

  function automatic logic [31:0] sample_beat(int codeword, int beat);
    return sample_memory[codeword * INPUT_BEATS + beat][31:0];
  endfunction

  function automatic logic [31:0] decoded_beat(int codeword, int beat);
    return decoded_memory[codeword * OUTPUT_BEATS + beat][31:0];
  endfunction

  function automatic logic [8:0] parity_count(int codeword);
    return parity_memory[codeword][8:0];
  endfunction

  function automatic logic [7:0] coefficient(int set, int index);
    logic [8:0] word = coefficient_word(set, index);
    return word[7:0];
  endfunction

  function automatic logic [31:0] taps_value(int set);
    if (set == SET_DEFAULT)
      return 32'h0000_1428;
    return {16'h0, coefficient(set, 1), coefficient(set, 0)};
  endfunction

  function automatic logic [31:0] pattern_value(int set, int p);
    if (set == SET_DEFAULT)
      return 32'h0040_0000;
    return {coefficient(set, 5 + 4 * p), coefficient(set, 4 + 4 * p),
            coefficient(set, 3 + 4 * p), coefficient(set, 2 + 4 * p)};
  endfunction

  function automatic int codeword_set(int codeword);
    case (codeword)
      FIRST_B_CODEWORD, FIRST_B_CODEWORD + 1: return SET_B;
      STRESS_C_CODEWORD: return SET_C;
      STRESS_D_CODEWORD: return SET_D;
      default: return SET_A;
    endcase
  endfunction

  function automatic string set_name(int codeword);
    return set_letter(codeword_set(codeword));
  endfunction

  // Literal arms of ?: are padded to one width in this simulator, so strings are picked here.
  function automatic string choose(bit condition, string when_true, string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  // RESET TRACKING
  // Cycle numbers at which rst_n last fell and rose. The synchronizer makes the logic see the
  // reset from the third edge after the fall until the second edge after the rise. A port value
  // sampled in cycle N is transferred at edge N + 1, so no transfer may be offered from cycle
  // reset_fall + 2 on.
  longint reset_fall = 0;
  longint reset_rise = -1;
  bit     need_commit_expected = 1'b1;   // smp_ready must stay low
  bit     output_flush_pending = 1'b0;
  real    preset_rise_time = 0.0;
  bit     source_flush = 1'b0;

  function automatic bit ports_in_reset();
    return cycle >= reset_fall + 2 && (reset_rise < reset_fall || cycle <= reset_rise + 2);
  endfunction

  function automatic bit reset_nearby();
    return reset_rise < reset_fall || cycle <= reset_rise + 3;
  endfunction

  // SAMPLE SOURCE
  typedef struct packed {
    logic [31:0] data;
    logic        first;
    logic        last;
    logic        closes;   // last beat of a codeword that must decode
    logic [7:0]  codeword;
  } beat_t;

  typedef struct {
    int      codeword;
    longint  last_cycle;
  } pending_t;

  beat_t    source_queue [$];
  beat_t    source_beat = '0;
  bit       source_offer = 1'b0;
  int       source_idle_percent = 0;
  longint   beats_taken = 0;
  int       codewords_closed = 0;
  pending_t expect_queue [$];

  function automatic void push_beat(logic [31:0] data, bit first, bit last, bit closes, int codeword);
    beat_t beat;
    beat.data = data;
    beat.first = first;
    beat.last = last;
    beat.closes = closes;
    beat.codeword = 8'(codeword);
    source_queue.push_back(beat);
  endfunction

  function automatic void push_codeword(int codeword);
    for (int t = 0; t < INPUT_BEATS; t++)
      push_beat(sample_beat(codeword, t), t == 0, t == INPUT_BEATS - 1, t == INPUT_BEATS - 1, codeword);
  endfunction

  // Drivers and port monitors stand aside during a scan shift, until the compute reset acts.
  bit scan_hold = 1'b0;

  always @(negedge clk) if (!scan_hold) begin : source
    bit       ready_before;
    pending_t closed;

    if (source_flush) begin
      source_queue.delete();
      source_offer = 1'b0;
      source_flush = 1'b0;
    end
    if (!source_offer && source_queue.size() > 0)
      if (source_idle_percent == 0 || $urandom_range(99) >= source_idle_percent) begin
        source_beat = source_queue.pop_front();
        source_offer = 1'b1;
      end

    ready_before = smp_ready;
    smp_valid = source_offer;
    if (source_offer) begin
      smp_data = source_beat.data;
      smp_first = source_beat.first;
      smp_last = source_beat.last;
    end else begin
      smp_data = $urandom;
      smp_first = 1'(($urandom_range(3) == 0));
      smp_last = 1'(($urandom_range(3) == 0));
    end

    #(clk_period / 4.0);
    if (cycle >= 3) begin
      check(smp_ready == ready_before,
            $sformatf("smp_ready moved from %0d to %0d between clock edges, after smp_* changed",
                      ready_before, smp_ready));
      if (ports_in_reset())
        check(!smp_ready, "smp_ready is high while the compute logic is in reset");
      else if (need_commit_expected && cycle >= reset_fall + 3)
        check(!smp_ready, "smp_ready is high while NEED_COMMIT is set");
    end
    if (source_offer && smp_ready) begin
      beats_taken++;
      if (source_beat.closes) begin
        codewords_closed++;
        closed.codeword = int'(source_beat.codeword);
        closed.last_cycle = cycle + 1;
        expect_queue.push_back(closed);
      end
      source_offer = 1'b0;
    end
  end

  // DECODED SINK
  typedef struct {
    int      codeword;
    bit      exact;
    int      wrong_beats;
    longint  latency;
    longint  done_cycle;
  } result_t;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURST = 3;

  result_t  results [$];
  bit       strict = 1'b1;   // a differing codeword is a failure, else it is only recorded
  int       ready_mode = READY_HIGH;
  int       ready_percent = 50;
  int       burst_left = 0;
  bit       burst_high = 1'b0;
  longint   stall_cycles = 0;
  bit       hold_last = 1'b0;   // keep dec_ready low on a dec_last beat until release_cycle
  longint   release_cycle = 0;

  bit       sink_open = 1'b0;
  int       sink_beat = 0;
  int       sink_wrong = 0;
  bit       sink_parity_ok = 1'b1;
  pending_t sink_expect = '{codeword: 0, last_cycle: 0};
  logic [31:0] sink_data [OUTPUT_BEATS];

  bit          last_valid = 1'b0;
  bit          last_ready = 1'b0;
  logic [42:0] last_fields = '0;

  function automatic logic next_ready();
    if (hold_last && dec_valid && dec_last && cycle < release_cycle)
      return 1'b0;
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return 1'(($urandom_range(99) < ready_percent));
      default: begin
        if (burst_left == 0) begin
          burst_high = !burst_high;
          burst_left = burst_high ? $urandom_range(3, 1) : $urandom_range(47, 1);
        end
        burst_left--;
        return burst_high;
      end
    endcase
  endfunction

  function automatic void take_beat(logic [31:0] data, logic first, logic last, logic [8:0] parity);
    logic [31:0] expected;

    if (first) begin
      check(!sink_open, $sformatf("dec_first arrived at beat %0d of an open codeword (cw%0d)",
                                  sink_beat, sink_expect.codeword));
      sink_open = 1'b0;
      if (expect_queue.size() == 0) begin
        check(1'b0, $sformatf("a decoded codeword starts with no codeword pending (dec_data 0x%08h)", data));
        return;
      end
      sink_expect = expect_queue.pop_front();
      sink_open = 1'b1;
      sink_beat = 0;
      sink_wrong = 0;
      sink_parity_ok = 1'b1;
    end else if (!sink_open) begin
      check(1'b0, $sformatf("decoded beat without dec_first while no codeword is open (dec_data 0x%08h, dec_last %0d)",
                            data, last));
      return;
    end

    if (sink_beat >= OUTPUT_BEATS) begin
      check(1'b0, $sformatf("cw%0d: beat %0d is past the 120 beats of a codeword", sink_expect.codeword, sink_beat));
    end else begin
      sink_data[sink_beat] = data;
      expected = decoded_beat(sink_expect.codeword, sink_beat);
      if (data != expected) begin
        sink_wrong++;
        if (strict && sink_wrong <= 3)
          $display("  cw%0d (set %s) beat %0d: dec_data 0x%08h, expected 0x%08h",
                   sink_expect.codeword, set_name(sink_expect.codeword), sink_beat, data, expected);
      end
    end

    if (!last)
      check(parity == 0, $sformatf("cw%0d beat %0d: dec_parity_errors %0d on a beat without dec_last",
                                   sink_expect.codeword, sink_beat, parity));

    if (last) begin
      result_t result;
      check(sink_beat == OUTPUT_BEATS - 1,
            $sformatf("cw%0d: dec_last on beat %0d, expected beat 119", sink_expect.codeword, sink_beat));
      if (parity != parity_count(sink_expect.codeword)) begin
        sink_parity_ok = 1'b0;
        if (strict)
          check(1'b0, $sformatf("cw%0d: dec_parity_errors %0d, expected %0d",
                                sink_expect.codeword, parity, parity_count(sink_expect.codeword)));
      end
      if (strict)
        check(sink_wrong == 0, $sformatf("cw%0d (set %s): %0d of 120 decoded beats differ from the vectors",
                                         sink_expect.codeword, set_name(sink_expect.codeword), sink_wrong));
      result.codeword = sink_expect.codeword;
      result.wrong_beats = sink_wrong;
      result.exact = sink_wrong == 0 && sink_parity_ok && sink_beat == OUTPUT_BEATS - 1;
      result.done_cycle = cycle + 1;
      result.latency = cycle + 1 - sink_expect.last_cycle;
      results.push_back(result);
      if (!strict)
        note($sformatf("decoded codeword %0d from cw%0d: %s", results.size() - 1, result.codeword,
                       choose(result.exact, "bit exact", $sformatf("%0d beats differ, parity %0d",
                                                              result.wrong_beats, parity))));
      sink_open = 1'b0;
    end
    sink_beat++;
  endfunction

  always @(negedge clk) if (!scan_hold) begin : sink
    bit          valid_before;
    logic [42:0] fields;

    valid_before = dec_valid;
    dec_ready = next_ready();

    #(clk_period / 4.0);
    if (output_flush_pending && cycle >= reset_fall + 3) begin
      expect_queue.delete();
      sink_open = 1'b0;
      output_flush_pending = 1'b0;
    end

    fields = {dec_first, dec_last, dec_parity_errors, dec_data};
    if (cycle >= 3) begin
      check(dec_valid == valid_before,
            $sformatf("dec_valid moved from %0d to %0d between clock edges, after dec_ready changed",
                      valid_before, dec_valid));
      if (ports_in_reset())
        check(!dec_valid, "dec_valid is high while the compute logic is in reset");
      if (last_valid && !last_ready && !reset_nearby()) begin
        check(dec_valid, "dec_valid fell without a transfer");
        if (dec_valid)
          check(fields == last_fields,
                $sformatf("decoded beat changed while stalled: first/last/parity/data %0d/%0d/%0d/0x%08h, was %0d/%0d/%0d/0x%08h",
                          dec_first, dec_last, dec_parity_errors, dec_data,
                          last_fields[42], last_fields[41], last_fields[40:32], last_fields[31:0]));
      end
      if (dec_valid && !dec_ready)
        stall_cycles++;
      if (dec_valid && dec_ready)
        take_beat(dec_data, dec_first, dec_last, dec_parity_errors);
    end
    last_valid = dec_valid;
    last_ready = dec_ready;
    last_fields = fields;
  end

  // APB MASTER
  function automatic bit register_reset_acting();
    return !presetn || $realtime < preset_rise_time + 3.0 * PCLK_PERIOD;
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, input bit at_once = 1'b0);
    int waits = 0;

    if (!at_once)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : $urandom;

    @(negedge pclk);
    apb_penable = 1'b1;
    #(PCLK_PERIOD / 4.0);
    while (apb_pready !== 1'b1) begin
      waits++;
      if (waits == 1)
        check(register_reset_acting(),
              $sformatf("apb_pready low in the access phase at 0x%03h outside the register-file reset", address));
      if (waits > 16)
        abort("APB transfer never completes");
      @(negedge pclk);
      #(PCLK_PERIOD / 4.0);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;

    // Release the bus just after the completing edge, so that the next call starts at the
    // following negedge and transfers run back to back.
    @(posedge pclk);
    #(PCLK_PERIOD / 8.0);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit slverr);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused, slverr);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit slverr);
    apb_transfer(1'b0, address, '0, data, slverr);
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data, string what);
    bit slverr;
    apb_write(address, data, slverr);
    check(!slverr, $sformatf("%s: write of 0x%08h to 0x%03h answered PSLVERR", what, data, address));
  endtask

  task automatic write_refused(logic [11:0] address, logic [31:0] data, string what);
    bit slverr;
    apb_write(address, data, slverr);
    check(slverr, $sformatf("%s: write of 0x%08h to 0x%03h completed without PSLVERR", what, data, address));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data, input string what);
    bit slverr;
    apb_read(address, data, slverr);
    check(!slverr, $sformatf("%s: read of 0x%03h answered PSLVERR", what, address));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string what,
                             logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    bit slverr;
    apb_read(address, data, slverr);
    check(!slverr && (data & mask) == (expected & mask),
          $sformatf("%s: 0x%03h reads 0x%08h%s, expected 0x%08h under mask 0x%08h",
                    what, address, data, choose(slverr, " with PSLVERR", ""), expected, mask));
  endtask

  task automatic wait_register(logic [11:0] address, logic [31:0] mask, logic [31:0] value,
                               real timeout_ns, string what);
    realtime start = $realtime;
    logic [31:0] data;
    bit slverr;
    forever begin
      apb_read(address, data, slverr);
      if (!slverr && (data & mask) == value)
        return;
      if ($realtime - start > timeout_ns) begin
        check(1'b0, $sformatf("%s: 0x%03h still reads 0x%08h after %0.0f ns, waiting for 0x%08h under mask 0x%08h",
                              what, address, data, timeout_ns, value, mask));
        return;
      end
    end
  endtask

  task automatic check_irq(bit expected, string what);
    repeat (3) @(negedge pclk);
    check(apb_irq == expected, $sformatf("%s: apb_irq is %0d, expected %0d", what, apb_irq, expected));
  endtask

  // STAGING AND COMMIT
  task automatic write_staging(int set);
    write_ok(ADDR_TAPS, taps_value(set), "staging TAPS");
    for (int p = 0; p < patterns; p++)
      write_ok(ADDR_PATTERN + 12'(4 * p), pattern_value(set, p), $sformatf("staging PATTERN_%0d", p));
  endtask

  task automatic check_staging(int set, string what);
    read_expect(ADDR_TAPS, taps_value(set), $sformatf("%s, TAPS", what));
    for (int p = 0; p < patterns; p++)
      read_expect(ADDR_PATTERN + 12'(4 * p), pattern_value(set, p), $sformatf("%s, PATTERN_%0d", what, p));
  endtask

  task automatic request_commit(string what);
    write_ok(ADDR_CTRL, 32'h1, what);
    need_commit_expected = 1'b0;
  endtask

  task automatic commit_set(int set, real timeout_ns = COMMIT_WAIT);
    write_staging(set);
    request_commit("COMMIT");
    wait_register(ADDR_STATUS, STATUS_COMMIT_PENDING, 32'h0, timeout_ns, "COMMIT_PENDING falls");
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_results(int count, longint timeout_cycles, string what);
    longint limit = cycle + timeout_cycles;
    while (results.size() < count) begin
      @(negedge clk);
      if (cycle > limit)
        abort($sformatf("%s: %0d of %0d codewords decoded after %0d cycles", what, results.size(), count,
                        timeout_cycles));
    end
  endtask

  task automatic wait_closed(int count, longint timeout_cycles, string what);
    longint limit = cycle + timeout_cycles;
    while (codewords_closed < count) begin
      @(negedge clk);
      if (cycle > limit)
        abort($sformatf("%s: %0d of %0d codewords taken after %0d cycles", what, codewords_closed, count,
                        timeout_cycles));
    end
  endtask

  task automatic wait_beats(longint count, longint timeout_cycles, string what);
    longint limit = cycle + timeout_cycles;
    while (beats_taken < count) begin
      @(negedge clk);
      if (cycle > limit)
        abort($sformatf("%s: %0d of %0d beats taken after %0d cycles", what, beats_taken, count, timeout_cycles));
    end
  endtask

  // Each codeword has been compared as it left, so only the count is left to check.
  task automatic check_count(int count, string what);
    check(results.size() == count, $sformatf("%s: %0d codewords decoded, expected %0d", what, results.size(), count));
  endtask

  // RESETS
  task automatic release_rst_n_first();
    @(negedge clk);
    rst_n = 1'b1;
    reset_rise = cycle;
    @(negedge pclk);
    presetn = 1'b1;
    preset_rise_time = $realtime;
  endtask

  task automatic power_on();
    repeat (5) @(negedge pclk);
    release_rst_n_first();
    repeat (3) @(negedge pclk);
  endtask

  // The port checks flush from the cycle in which rst_n falls.
  task automatic drop_rst_n();
    @(negedge clk);
    rst_n = 1'b0;
    reset_fall = cycle;
    source_flush = 1'b1;
    output_flush_pending = 1'b1;
    need_commit_expected = 1'b1;
  endtask

  task automatic compute_reset(int low_cycles, int refill = -1);
    drop_rst_n();
    for (int i = 0; i < low_cycles; i++) begin
      @(negedge clk);
      if (i == 3 && refill >= 0)
        push_codeword(refill);
    end
    rst_n = 1'b1;
    reset_rise = cycle;
  endtask

  task automatic register_reset(int low_cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (low_cycles) @(negedge pclk);
    check(!apb_irq, "apb_irq is high while the register-file reset acts");
    presetn = 1'b1;
    preset_rise_time = $realtime;
  endtask

  // An access that starts in the first cycle after presetn rises waits out the synchronizer and then
  // completes against the reset values.
  task automatic first_write_after_release(logic [31:0] data, string what);
    logic [31:0] unused;
    bit slverr;
    apb_transfer(1'b1, ADDR_TAPS, data, unused, slverr, 1'b1);
    check(!slverr, $sformatf("%s: TAPS write in the first cycle after release answered PSLVERR", what));
    read_expect(ADDR_TAPS, data, $sformatf("%s, TAPS after the write in the first cycle after release", what));
  endtask

  // TESTS
  task automatic test_workload();
    longint worst = 0;
    longint longest = 0;
    real throughput;

    power_on();
    commit_set(SET_A);
    wait_register(ADDR_STATUS, 32'h3, 32'h0, COMMIT_WAIT, "NEED_COMMIT clears after the first commit");
    for (int n = 0; n < 5; n++)
      push_codeword(n);
    wait_results(5, 5 * CODEWORD_CYCLES + 4000, "workload");
    check_count(5, "workload");

    foreach (results[i]) begin
      note($sformatf("cw%0d latency %0d cycles", results[i].codeword, results[i].latency));
      check(results[i].latency <= LATENCY_LIMIT,
            $sformatf("cw%0d: latency %0d cycles, limit %0d", results[i].codeword, results[i].latency, LATENCY_LIMIT));
      if (results[i].latency > worst)
        worst = results[i].latency;
      if (i > 0 && results[i].done_cycle - results[i - 1].done_cycle > longest)
        longest = results[i].done_cycle - results[i - 1].done_cycle;
    end
    throughput = 4096.0 * 1000.0 / (real'(longest) * clk_period);
    note($sformatf("longest interval between dec_last beats %0d cycles", longest));
    $display("FIGURE throughput_mbps %0.1f", throughput);
    $display("FIGURE latency_cycles %0d", worst);

    wait_register(ADDR_CODEWORDS, 32'hFFFF, 32'd5, STATUS_WAIT, "CODEWORDS after five codewords");
    read_expect(ADDR_PARITY, 32'(parity_count(4)), "PARITY holds the count of cw4");
    read_expect(ADDR_FRAMING_ERRORS, 32'h0, "no framing errors in the workload");
    read_expect(ADDR_IRQ_STATUS, IRQ_DONE, "IRQ_STATUS.DONE after the workload");
  endtask

  task automatic test_spine();
    longint start;
    longint worst = 0;

    power_on();
    commit_set(SET_A);
    start = cycle + 16;
    for (int n = 0; n < 5; n++) begin
      while (cycle < start + n * SPINE_INTERVAL)
        @(negedge clk);
      push_codeword(n);
    end
    wait_results(5, 2 * CODEWORD_CYCLES, "spine");
    check_count(5, "spine");
    foreach (results[i]) begin
      check(results[i].latency <= LATENCY_LIMIT,
            $sformatf("cw%0d: latency %0d cycles, limit %0d", results[i].codeword, results[i].latency, LATENCY_LIMIT));
      if (results[i].latency > worst)
        worst = results[i].latency;
    end
    note($sformatf("spine rate: worst latency %0d cycles", worst));
  endtask

  task automatic test_reset_codeword();
    longint taken_at_release;

    power_on();
    commit_set(SET_A);
    for (int n = 0; n < 3; n++)
      push_codeword(n);
    wait_results(1, CODEWORD_CYCLES + 2000, "cw0 before the reset");
    wait_register(ADDR_CODEWORDS, 32'hFFFF, 32'd1, STATUS_WAIT, "CODEWORDS before the reset");

    // rst_n alone while cw1 decodes and cw2 loads
    wait_beats(2 * INPUT_BEATS + 500, 4000, "cw2 half loaded");
    compute_reset(12, 3);
    taken_at_release = beats_taken;

    wait_register(ADDR_STATUS, STATUS_NEED_COMMIT, STATUS_NEED_COMMIT, NEED_COMMIT_WAIT, "STATUS.NEED_COMMIT after rst_n");
    read_expect(ADDR_IRQ_STATUS, IRQ_NEED_COMMIT, "IRQ_STATUS.NEED_COMMIT after rst_n", IRQ_NEED_COMMIT);
    check_irq(1'b1, "NEED_COMMIT interrupt after rst_n");
    check_staging(SET_A, "register file kept through rst_n");
    wait_register(ADDR_CODEWORDS, 32'hFFFF, 32'd0, STATUS_WAIT, "CODEWORDS cleared by rst_n");
    wait_cycles(400);
    check(beats_taken == taken_at_release,
          $sformatf("%0d beats taken while NEED_COMMIT was set", beats_taken - taken_at_release));

    // commit the kept staging set
    request_commit("COMMIT after rst_n");
    wait_register(ADDR_STATUS, 32'h3, 32'h0, COMMIT_WAIT, "NEED_COMMIT clears after the commit");
    check(beats_taken > taken_at_release, "the offered beat was not taken by the time COMMIT_PENDING fell");
    check_irq(1'b0, "interrupt after the commit");
    wait_results(2, CODEWORD_CYCLES + 3000, "cw3 after the reset");
    check_count(2, "reset_codeword");
    check(results[1].codeword == 3, $sformatf("codeword after the reset is cw%0d, expected cw3", results[1].codeword));
    wait_register(ADDR_CODEWORDS, 32'hFFFF, 32'd1, STATUS_WAIT, "CODEWORDS counts from rst_n");
  endtask

  task automatic test_reset_output();
    longint limit;

    power_on();
    commit_set(SET_A);
    push_codeword(0);
    push_codeword(1);

    // rst_n alone in the middle of the output of cw0
    limit = cycle + CODEWORD_CYCLES + 2000;
    while (!(sink_open && sink_beat >= 60)) begin
      @(negedge clk);
      if (cycle > limit)
        abort("cw0 output never reached beat 60");
    end
    compute_reset(10, 2);
    check(results.size() == 0, "cw0 completed although rst_n cut its output");
    wait_cycles(200);
    request_commit("COMMIT after the mid-output reset");
    wait_register(ADDR_STATUS, 32'h3, 32'h0, COMMIT_WAIT, "NEED_COMMIT clears");
    wait_results(1, CODEWORD_CYCLES + 3000, "cw2 after the mid-output reset");

    // rst_n alone while the output has been stalled for thousands of cycles
    ready_mode = READY_LOW;
    push_codeword(3);
    limit = cycle + 2 * CODEWORD_CYCLES;
    while (!dec_valid) begin
      @(negedge clk);
      if (cycle > limit)
        abort("cw3 output never became valid");
    end
    wait_cycles(3000);
    compute_reset(10);
    ready_mode = READY_HIGH;
    wait_cycles(3000);
    request_commit("COMMIT after the stalled reset");
    wait_register(ADDR_STATUS, 32'h3, 32'h0, COMMIT_WAIT, "NEED_COMMIT clears");
    push_codeword(4);
    wait_results(2, CODEWORD_CYCLES + 3000, "cw4 after the stalled reset");
    check_count(2, "reset_output");
    if (results.size() == 2)
      check(results[0].codeword == 2 && results[1].codeword == 4,
            $sformatf("decoded cw%0d and cw%0d, expected cw2 and cw4", results[0].codeword, results[1].codeword));
  endtask

  task automatic test_preset_traffic();
    power_on();
    commit_set(SET_A);
    write_staging(SET_B);
    write_ok(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    for (int n = 0; n < 3; n++)
      push_codeword(n);
    wait_results(1, CODEWORD_CYCLES + 2000, "cw0");
    wait_register(ADDR_IRQ_STATUS, IRQ_DONE, IRQ_DONE, STATUS_WAIT, "IRQ_STATUS.DONE after cw0");
    check_irq(1'b1, "DONE interrupt before presetn");
    wait_cycles(1500);

    // presetn alone while cw1 decodes and cw2 loads
    register_reset(4);
    first_write_after_release(32'h0000_3355, "presetn in mid-traffic");
    for (int p = 0; p < patterns; p++)
      read_expect(ADDR_PATTERN + 12'(4 * p), pattern_value(SET_DEFAULT, p), $sformatf("PATTERN_%0d after presetn", p));
    read_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after presetn");
    read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after presetn");
    read_expect(ADDR_STATUS, 32'h0, "STATUS after presetn");
    check_irq(1'b0, "interrupt after presetn");
    wait_register(ADDR_CODEWORDS, 32'hFFFF, 32'd1, STATUS_WAIT, "CODEWORDS refreshed after presetn");
    check(results.size() == 1, "a codeword completed during the presetn checks; the timing of this test no longer holds");

    wait_results(3, 2 * CODEWORD_CYCLES + 3000, "cw1 and cw2 after presetn");
    check_count(3, "preset_traffic");
    wait_register(ADDR_CODEWORDS, 32'hFFFF, 32'd3, STATUS_WAIT, "CODEWORDS after three codewords");
    read_expect(ADDR_IRQ_STATUS, IRQ_DONE, "IRQ_STATUS.DONE after presetn and two codewords");
    read_expect(ADDR_FRAMING_ERRORS, 32'h0, "FRAMING_ERRORS");
  endtask

  // presetn falls 'offset' APB cycles after the setup phase of the COMMIT write, so the write
  // completes before the reset acts. The transfer is driven by hand because it overlaps the pulse.
  task automatic preset_into_commit(int offset);
    bit slverr = 1'b0;
    int completed = -1;

    write_staging(SET_B);
    @(negedge pclk);
    for (int i = 0; i <= 12; i++) begin
      if (i == offset + 1)
        presetn = 1'b0;
      if (i == offset + 5) begin
        presetn = 1'b1;
        preset_rise_time = $realtime;
      end
      if (i == 1) begin
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = ADDR_CTRL;
        apb_pwdata = 32'h1;
      end else if (i >= 2 && completed < 0) begin
        apb_penable = 1'b1;
        #(PCLK_PERIOD / 4.0);
        if (apb_pready) begin
          slverr = apb_pslverr;
          completed = i;
        end
      end else if (completed >= 0 && i == completed + 1) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
      end
      @(negedge pclk);
    end
    check(completed == 2, $sformatf("COMMIT write took %0d wait states before the register-file reset", completed - 2));
    check(!slverr, "COMMIT write answered PSLVERR");
    repeat (3) @(negedge pclk);
    note($sformatf("presetn fell %0d APB cycles after the setup phase of the COMMIT write", offset));
    read_expect(ADDR_STATUS, 32'h0, "STATUS after presetn", STATUS_COMMIT_PENDING);
    check_staging(SET_DEFAULT, "staging after presetn");
  endtask

  task automatic preset_behind_waiting_set();
    write_staging(SET_B);
    request_commit("COMMIT of set B");
    wait_register(ADDR_STATUS, STATUS_COMMIT_PENDING, 32'h0, COMMIT_WAIT, "set B acknowledged");
    request_commit("second COMMIT of set B");
    read_expect(ADDR_STATUS, STATUS_COMMIT_PENDING, "COMMIT_PENDING behind a waiting set", STATUS_COMMIT_PENDING);
    wait_cycles(400);
    read_expect(ADDR_STATUS, STATUS_COMMIT_PENDING, "COMMIT_PENDING still behind a waiting set",
                STATUS_COMMIT_PENDING);
    register_reset(4);
    repeat (3) @(negedge pclk);
    read_expect(ADDR_STATUS, 32'h0, "STATUS after presetn", STATUS_COMMIT_PENDING);
    check_staging(SET_DEFAULT, "staging after presetn");
  endtask

  // Set B is committed while the race codeword decodes, and a second COMMIT waits behind it. The
  // last beat of the race codeword is held and taken 'offset' clk cycles after presetn falls. The
  // waiting request is copied as soon as set B becomes active, a few cycles after that transfer, so
  // across the offsets the copy lands on both sides of the edge at which the register-file reset
  // clears the staging set. Either outcome leaves set B active, and the next codeword must decode
  // with it.
  task automatic preset_races_copy(int offset);
    int     first = results.size();
    longint limit;

    push_codeword(FIRST_B_CODEWORD);
    push_codeword(FIRST_B_CODEWORD + 1);
    wait_closed(codewords_closed + 1, 2 * CODEWORD_CYCLES, "race codeword taken");
    wait_cycles(100);
    release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    hold_last = 1'b1;
    commit_set(SET_B);
    request_commit("second COMMIT of set B");
    read_expect(ADDR_STATUS, STATUS_COMMIT_PENDING, "COMMIT_PENDING behind a waiting set", STATUS_COMMIT_PENDING);

    limit = cycle + 2 * CODEWORD_CYCLES;
    while (!(dec_valid && dec_last)) begin
      @(negedge clk);
      if (cycle > limit)
        abort("the last beat of the race codeword never arrived");
    end

    @(negedge pclk);
    presetn = 1'b0;
    release_cycle = cycle + offset;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    preset_rise_time = $realtime;
    hold_last = 1'b0;
    repeat (3) @(negedge pclk);
    read_expect(ADDR_STATUS, 32'h0, $sformatf("COMMIT_PENDING after presetn (offset %0d)", offset),
                STATUS_COMMIT_PENDING);
    check_staging(SET_DEFAULT, "staging after presetn");
    note($sformatf("race round: dec_last taken %0d clk cycles after presetn fell", offset));
    wait_results(first + 2, 3 * CODEWORD_CYCLES, $sformatf("codewords after the race (offset %0d)", offset));
  endtask

  function automatic bit exact_at(int index);
    return index < results.size() && results[index].exact;
  endfunction

  task automatic test_preset_commit();
    int offsets[$] = '{0, 1, 2, 3, 5};
    int rounds;
    int plan[$];

    strict = 1'b0;
    rounds = offsets.size() + 1;
    power_on();
    commit_set(SET_A);

    // each round: a set-A codeword that decodes during the trial, then a probe of each channel
    for (int r = 0; r < rounds; r++) begin
      plan.push_back(r % FIRST_B_CODEWORD);
      plan.push_back((r + 2) % FIRST_B_CODEWORD);
      plan.push_back(FIRST_B_CODEWORD + r % 2);
    end
    plan.push_back(FIRST_B_CODEWORD);
    plan.push_back(FIRST_B_CODEWORD + 1);
    foreach (plan[i])
      push_codeword(plan[i]);

    for (int r = 0; r < rounds; r++) begin
      wait_closed(3 * r + 1, 2 * CODEWORD_CYCLES, "trial codeword taken");
      wait_cycles(100);
      if (r < offsets.size())
        preset_into_commit(offsets[r]);
      else
        preset_behind_waiting_set();
      check(codewords_closed == 3 * r + 1, "the trial outlasted the decode of its codeword");

      // return to set A (or commit B cleanly after the last round) while the second probe decodes
      wait_closed(3 * r + 3, 3 * CODEWORD_CYCLES, "second probe taken");
      wait_cycles(100);
      commit_set(r < rounds - 1 ? SET_A : SET_B);
      check(codewords_closed == 3 * r + 3, "the clean commit outlasted the decode of the second probe");
    end
    wait_results(plan.size(), 3 * CODEWORD_CYCLES, "preset_commit traffic");

    // judge each round: the probes decode with A (trial discarded) or with B (trial taken)
    for (int r = 0; r < rounds; r++) begin
      int base = 3 * r;
      bit probe_a = exact_at(base + 1);
      bit probe_b = exact_at(base + 2);
      string outcome;
      check(exact_at(base), $sformatf("round %0d: cw%0d decoded during the trial is not bit exact with set A",
                                      r, plan[base]));
      if (probe_a && !probe_b)
        outcome = "set B discarded, set A kept";
      else if (!probe_a && probe_b)
        outcome = "set B taken";
      else if (probe_a && probe_b)
        outcome = "both probes exact (sets not told apart)";
      else
        outcome = "neither probe exact";
      note($sformatf("round %0d (%s): %s", r,
                     r < offsets.size() ? $sformatf("presetn offset %0d", offsets[r]) : "presetn behind a waiting set",
                     outcome));
      check(probe_a || probe_b,
            $sformatf("round %0d: cw%0d decodes with neither A nor B, and cw%0d decodes with neither B nor A",
                      r, plan[base + 1], plan[base + 2]));
      if (r == offsets.size())
        check(probe_b, $sformatf("round %0d: the acknowledged set B must decode cw%0d", r, plan[base + 2]));
    end
    for (int i = 3 * rounds; i < plan.size(); i++)
      check(exact_at(i), $sformatf("after the clean commit of set B, cw%0d is not bit exact", plan[i]));

    // presetn racing the copy of a waiting request, every codeword strict
    strict = 1'b1;
    for (int offset = RACE_FIRST_OFFSET; offset <= RACE_LAST_OFFSET; offset++)
      preset_races_copy(offset);
  endtask

  task automatic test_commit_traffic();
    bit slverr;
    int third;

    power_on();
    commit_set(SET_A);
    push_codeword(0);
    push_codeword(FIRST_B_CODEWORD);

    // commit B while cw0 decodes: it must wait for the end of cw0
    wait_closed(1, CODEWORD_CYCLES, "cw0 taken");
    wait_cycles(100);
    write_staging(SET_B);
    request_commit("COMMIT of set B");
    wait_register(ADDR_STATUS, STATUS_COMMIT_PENDING, 32'h0, COMMIT_WAIT, "set B acknowledged");

    // a second COMMIT while B waits in the holding register
    write_staging(SET_A);
    apb_write(ADDR_CTRL, 32'h1, slverr);
    check(!slverr, "second COMMIT with COMMIT_PENDING at 0 answered PSLVERR");
    if (!slverr) begin
      third = 1;
      read_expect(ADDR_STATUS, STATUS_COMMIT_PENDING, "COMMIT_PENDING behind a waiting set", STATUS_COMMIT_PENDING);
      write_refused(ADDR_TAPS, 32'h0000_7777, "staging write while a commit is pending");
      write_refused(ADDR_CTRL, 32'h1, "COMMIT while a commit is pending");
      read_expect(ADDR_TAPS, taps_value(SET_A), "TAPS unchanged by the refused write");
    end else begin
      third = FIRST_B_CODEWORD + 1;
    end
    push_codeword(third);
    while (results.size() == 0) begin
      logic [31:0] status;
      read_value(ADDR_STATUS, status, "STATUS while cw0 decodes");
      if (results.size() == 0 && !slverr)
        check(status[0], "COMMIT_PENDING fell while set B still waits for the end of cw0");
      @(negedge clk);
      if (cycle > 4 * CODEWORD_CYCLES)
        abort("cw0 never completes");
    end

    wait_results(3, 3 * CODEWORD_CYCLES, "three codewords");
    check_count(3, "commit_traffic");
    if (results.size() == 3)
      check(results[1].codeword == FIRST_B_CODEWORD && results[2].codeword == third, "codeword order");
    wait_register(ADDR_STATUS, STATUS_COMMIT_PENDING, 32'h0, COMMIT_WAIT, "COMMIT_PENDING falls at the end");
  endtask

  task automatic test_framing();
    power_on();

    // Stray beats wait at the closed port for the commit. They are queued only after power_on,
    // because smp_ready holds its power-up value until the compute reset acts, and a beat taken
    // then is cleared from FRAMING_ERRORS by the reset.
    for (int i = 0; i < 3; i++)
      push_beat(sample_beat(4, i + 100), 1'b0, 1'b0, 1'b0, 4);
    commit_set(SET_A);

    // stray beats, counted one by one
    wait_beats(3, 2000, "stray beats");
    wait_register(ADDR_FRAMING_ERRORS, 32'hFFFF, 32'd3, STATUS_WAIT, "FRAMING_ERRORS after three stray beats");
    read_expect(ADDR_IRQ_STATUS, IRQ_FRAMING, "IRQ_STATUS.FRAMING after stray beats");
    write_ok(ADDR_IRQ_STATUS, IRQ_FRAMING, "clear IRQ_STATUS.FRAMING");
    read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS.FRAMING cleared");

    // one beat with smp_first and smp_last while no codeword is open
    push_beat(sample_beat(4, 0), 1'b1, 1'b1, 1'b0, 4);
    // early smp_last
    for (int t = 0; t <= 500; t++)
      push_beat(sample_beat(0, t), t == 0, t == 500, 1'b0, 0);
    // 1,024th beat without smp_last
    for (int t = 0; t < INPUT_BEATS; t++)
      push_beat(sample_beat(1, t), t == 0, 1'b0, 1'b0, 1);
    // smp_first in mid-codeword: cw2 is dropped and cw3 decodes
    for (int t = 0; t < 600; t++)
      push_beat(sample_beat(2, t), t == 0, 1'b0, 1'b0, 2);
    push_codeword(3);
    // smp_first as the 1,024th beat: cw4 is dropped and cw0 decodes
    for (int t = 0; t < INPUT_BEATS - 1; t++)
      push_beat(sample_beat(4, t), t == 0, 1'b0, 1'b0, 4);
    push_codeword(0);
    // smp_first with smp_last in mid-codeword counts once
    for (int t = 0; t < 300; t++)
      push_beat(sample_beat(2, t), t == 0, 1'b0, 1'b0, 2);
    push_beat(sample_beat(2, 300), 1'b1, 1'b1, 1'b0, 2);
    push_codeword(1);

    wait_results(3, 4 * CODEWORD_CYCLES, "framing");
    check_count(3, "framing");
    if (results.size() == 3)
      check(results[0].codeword == 3 && results[1].codeword == 0 && results[2].codeword == 1,
            $sformatf("decoded cw%0d, cw%0d, cw%0d, expected cw3, cw0, cw1",
                      results[0].codeword, results[1].codeword, results[2].codeword));
    wait_register(ADDR_FRAMING_ERRORS, 32'hFFFF, 32'd9, STATUS_WAIT, "FRAMING_ERRORS after every case");
    read_expect(ADDR_IRQ_STATUS, IRQ_FRAMING, "IRQ_STATUS.FRAMING", IRQ_FRAMING);
    wait_register(ADDR_CODEWORDS, 32'hFFFF, 32'd3, STATUS_WAIT, "CODEWORDS counts only good codewords");
    wait_cycles(500);
    check(results.size() == 3, "output after the last good codeword");
  endtask

  task automatic test_backpressure();
    int seed = 1;
    longint limit;

    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    power_on();
    commit_set(SET_A);
    source_idle_percent = 25;
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    for (int n = 0; n < 4; n++)
      push_codeword(n);

    wait_results(1, 2 * CODEWORD_CYCLES, "cw0 under random ready");

    // long stall on cw1
    ready_mode = READY_LOW;
    limit = cycle + 2 * CODEWORD_CYCLES;
    while (!dec_valid) begin
      @(negedge clk);
      if (cycle > limit)
        abort("cw1 output never became valid");
    end
    wait_cycles(6000);
    ready_mode = READY_BURST;
    wait_results(3, 3 * CODEWORD_CYCLES, "cw1 and cw2 under bursts");

    ready_mode = READY_RANDOM;
    ready_percent = 10;
    wait_results(4, 3 * CODEWORD_CYCLES, "cw3 under sparse ready");
    check_count(4, "backpressure");
    note($sformatf("%0d cycles with dec_valid high and dec_ready low", stall_cycles));
  endtask

  task automatic test_stress();
    power_on();
    commit_set(SET_C);
    push_codeword(STRESS_C_CODEWORD);
    push_codeword(STRESS_D_CODEWORD);
    push_codeword(MARGINAL_CODEWORD);
    push_codeword(BURST_CODEWORD);

    // each next set is committed while the codeword before it decodes
    wait_closed(1, 2 * CODEWORD_CYCLES, "cw8 taken");
    commit_set(SET_D);
    wait_closed(2, 2 * CODEWORD_CYCLES, "cw9 taken");
    commit_set(SET_A);

    wait_results(4, 5 * CODEWORD_CYCLES, "stress");
    check_count(4, "stress");
    if (results.size() == 4)
      check(results[0].codeword == STRESS_C_CODEWORD && results[1].codeword == STRESS_D_CODEWORD
            && results[2].codeword == MARGINAL_CODEWORD && results[3].codeword == BURST_CODEWORD,
            $sformatf("decoded cw%0d, cw%0d, cw%0d, cw%0d, expected cw8, cw9, cw7, cw10",
                      results[0].codeword, results[1].codeword, results[2].codeword, results[3].codeword));
  endtask

  // In cw11 the SISO adds nothing to user bits 720 to 734, so user bits 731 and 732 (beat 22,
  // bits 27 and 28) follow the SOVA 2 output on channel bits 4094 and 4095, whose final
  // reliabilities are 1 and 0.
  task automatic test_final_reliability();
    logic [31:0] expected;

    power_on();
    commit_set(SET_A);
    push_codeword(FINAL_CODEWORD);
    wait_results(1, 2 * CODEWORD_CYCLES, "final_reliability");
    check_count(1, "final_reliability");
    if (results.size() == 1) begin
      expected = decoded_beat(FINAL_CODEWORD, 22);
      check(sink_data[22][28:27] == expected[28:27],
            $sformatf("cw%0d user bits 731 and 732 are %b, expected %b: the final reliabilities of channel bits 4094 and 4095 are wrong",
                      FINAL_CODEWORD, sink_data[22][28:27], expected[28:27]));
    end
    wait_register(ADDR_PARITY, 32'h1FF, 32'(parity_count(FINAL_CODEWORD)), STATUS_WAIT,
                  $sformatf("PARITY after cw%0d", FINAL_CODEWORD));
  endtask

  task automatic test_regs();
    logic [31:0] unmapped [$];
    logic [31:0] data;
    bit slverr;

    power_on();

    // reset values
    read_expect(ADDR_CTRL, 32'h0, "CTRL reset value");
    wait_register(ADDR_STATUS, 32'hFFFF_FFFF, STATUS_NEED_COMMIT, NEED_COMMIT_WAIT, "STATUS reset value");
    read_expect(ADDR_IRQ_STATUS, IRQ_NEED_COMMIT, "IRQ_STATUS reset value");
    read_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE reset value");
    read_expect(ADDR_CODEWORDS, 32'h0, "CODEWORDS reset value");
    read_expect(ADDR_FRAMING_ERRORS, 32'h0, "FRAMING_ERRORS reset value");
    read_expect(ADDR_PARITY, 32'h0, "PARITY reset value");
    check_staging(SET_DEFAULT, "staging reset value");
    check_irq(1'b1, "NEED_COMMIT interrupt from reset");

    // unmapped addresses
    unmapped = '{32'h01C, 32'h024, 32'h03C, 32'(ADDR_PATTERN) + 4 * patterns, 32'h0FC, 32'h100, 32'h800, 32'hFFC};
    foreach (unmapped[i]) begin
      apb_read(unmapped[i][11:0], data, slverr);
      check(slverr, $sformatf("read of unmapped 0x%03h completed without PSLVERR", unmapped[i][11:0]));
      check(data == 0, $sformatf("read of unmapped 0x%03h returned 0x%08h", unmapped[i][11:0], data));
      write_refused(unmapped[i][11:0], 32'hFFFF_FFFF, "unmapped address");
    end
    check_staging(SET_DEFAULT, "staging after unmapped writes");

    // read-only registers
    write_refused(ADDR_STATUS, 32'hFFFF_FFFF, "STATUS is read-only");
    write_refused(ADDR_CODEWORDS, 32'hFFFF_FFFF, "CODEWORDS is read-only");
    write_refused(ADDR_FRAMING_ERRORS, 32'hFFFF_FFFF, "FRAMING_ERRORS is read-only");
    write_refused(ADDR_PARITY, 32'hFFFF_FFFF, "PARITY is read-only");
    read_expect(ADDR_STATUS, STATUS_NEED_COMMIT, "STATUS after the refused write");
    read_expect(ADDR_CODEWORDS, 32'h0, "CODEWORDS after the refused write");
    read_expect(ADDR_FRAMING_ERRORS, 32'h0, "FRAMING_ERRORS after the refused write");
    read_expect(ADDR_PARITY, 32'h0, "PARITY after the refused write");

    // read and write
    write_ok(ADDR_TAPS, 32'hFFFF_FFFF, "TAPS");
    read_expect(ADDR_TAPS, 32'h0000_FFFF, "TAPS keeps 16 bits");
    write_ok(ADDR_TAPS, 32'h0000_5A3C, "TAPS");
    read_expect(ADDR_TAPS, 32'h0000_5A3C, "TAPS read back");
    for (int p = 0; p < patterns; p++)
      write_ok(ADDR_PATTERN + 12'(4 * p), 32'hA5C3_0F10 + p, "PATTERN");
    for (int p = 0; p < patterns; p++)
      read_expect(ADDR_PATTERN + 12'(4 * p), 32'hA5C3_0F10 + p, $sformatf("PATTERN_%0d read back", p));
    read_expect(ADDR_TAPS | 12'h3, 32'h0000_5A3C, "TAPS at an unaligned address");
    write_ok(ADDR_TAPS | 12'h2, 32'h0000_3C5A, "TAPS at an unaligned address");
    read_expect(ADDR_TAPS, 32'h0000_3C5A, "TAPS written at an unaligned address");
    write_ok(ADDR_CTRL, 32'h0, "CTRL without COMMIT");
    read_expect(ADDR_STATUS, STATUS_NEED_COMMIT, "CTRL write of 0 starts no commit");

    // interrupt enable masking
    write_ok(ADDR_IRQ_ENABLE, 32'hFFFF_FFF8, "IRQ_ENABLE");
    read_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE keeps three bits");
    check_irq(1'b0, "NEED_COMMIT masked");
    write_ok(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE");
    read_expect(ADDR_IRQ_ENABLE, 32'h7, "IRQ_ENABLE read back");
    check_irq(1'b1, "NEED_COMMIT enabled");
    write_ok(ADDR_IRQ_STATUS, 32'h7, "W1C of IRQ_STATUS");
    read_expect(ADDR_IRQ_STATUS, IRQ_NEED_COMMIT, "IRQ_STATUS.NEED_COMMIT is not cleared by W1C");
    write_ok(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");

    // commit, with staging writes refused while it is pending
    write_staging(SET_A);
    // Two back-to-back accesses fall inside the shortest possible four-phase handshake.
    request_commit("COMMIT");
    read_expect(ADDR_STATUS, STATUS_COMMIT_PENDING, "COMMIT_PENDING after COMMIT", STATUS_COMMIT_PENDING);
    write_refused(ADDR_TAPS, 32'h0000_1111, "TAPS write during a pending commit");
    wait_register(ADDR_STATUS, 32'h3, 32'h0, COMMIT_WAIT, "commit completes and NEED_COMMIT clears");
    check_staging(SET_A, "staging after refused writes");
    read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the commit");
    check_irq(1'b0, "no interrupt after the commit");

    // framing event
    push_beat(sample_beat(0, 7), 1'b0, 1'b0, 1'b0, 0);
    wait_register(ADDR_FRAMING_ERRORS, 32'hFFFF, 32'd1, STATUS_WAIT, "FRAMING_ERRORS after a stray beat");
    read_expect(ADDR_IRQ_STATUS, IRQ_FRAMING, "IRQ_STATUS.FRAMING");
    check_irq(1'b0, "FRAMING masked");
    write_ok(ADDR_IRQ_ENABLE, 32'h2, "IRQ_ENABLE");
    check_irq(1'b1, "FRAMING enabled");
    write_ok(ADDR_IRQ_STATUS, IRQ_FRAMING, "W1C of FRAMING");
    read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS.FRAMING cleared");
    check_irq(1'b0, "FRAMING cleared");
    read_expect(ADDR_FRAMING_ERRORS, 32'd1, "W1C leaves FRAMING_ERRORS");

    // done event
    push_codeword(0);
    wait_results(1, CODEWORD_CYCLES + 2000, "cw0");
    wait_register(ADDR_IRQ_STATUS, IRQ_DONE, IRQ_DONE, STATUS_WAIT, "IRQ_STATUS.DONE after cw0");
    check_irq(1'b0, "DONE masked");
    write_ok(ADDR_IRQ_ENABLE, 32'h4, "IRQ_ENABLE");
    check_irq(1'b1, "DONE enabled");
    write_ok(ADDR_IRQ_STATUS, IRQ_DONE, "W1C of DONE");
    read_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS.DONE cleared");
    check_irq(1'b0, "DONE cleared");
    read_expect(ADDR_CODEWORDS, 32'd1, "CODEWORDS after cw0");
    read_expect(ADDR_PARITY, 32'(parity_count(0)), "PARITY after cw0");

    // a commit that waits behind an acknowledged set
    push_codeword(1);
    wait_closed(2, CODEWORD_CYCLES, "cw1 taken");
    wait_cycles(100);
    request_commit("COMMIT while cw1 decodes");
    wait_register(ADDR_STATUS, STATUS_COMMIT_PENDING, 32'h0, COMMIT_WAIT, "first commit acknowledged");
    request_commit("second COMMIT while cw1 decodes");
    for (int i = 0; i < 4; i++) begin
      read_expect(ADDR_STATUS, STATUS_COMMIT_PENDING, $sformatf("COMMIT_PENDING while the earlier set waits (%0d)", i),
                  STATUS_COMMIT_PENDING);
      wait_cycles(800);
    end
    write_refused(ADDR_TAPS, 32'h0000_2222, "TAPS write behind a waiting set");
    write_refused(ADDR_PATTERN + 12'(4 * (patterns - 1)), 32'h2222_2222, "PATTERN write behind a waiting set");
    write_refused(ADDR_CTRL, 32'h1, "COMMIT behind a waiting set");
    write_ok(ADDR_CTRL, 32'h0, "CTRL write of 0 while pending");
    write_ok(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE while pending");
    check(results.size() == 1, "cw1 completed before the pending checks ended; the timing of this test no longer holds");
    wait_results(2, CODEWORD_CYCLES, "cw1");
    wait_register(ADDR_STATUS, STATUS_COMMIT_PENDING, 32'h0, COMMIT_WAIT, "second commit completes after cw1");
    check_count(2, "regs");
    read_expect(ADDR_TAPS, taps_value(SET_A), "TAPS after the pending checks");
  endtask

  task automatic test_need_commit();
    power_on();
    commit_set(SET_A);
    wait_register(ADDR_STATUS, 32'h3, 32'h0, COMMIT_WAIT, "NEED_COMMIT clears after the first commit");
    check_irq(1'b0, "no interrupt after the first commit");

    // rst_n alone
    compute_reset(10);
    wait_register(ADDR_STATUS, STATUS_NEED_COMMIT, STATUS_NEED_COMMIT, NEED_COMMIT_WAIT, "NEED_COMMIT after rst_n");
    read_expect(ADDR_IRQ_STATUS, IRQ_NEED_COMMIT, "IRQ_STATUS.NEED_COMMIT after rst_n");
    check_irq(1'b1, "NEED_COMMIT interrupt after rst_n");

    // presetn alone before software commits
    register_reset(4);
    repeat (3) @(negedge pclk);
    read_expect(ADDR_STATUS, STATUS_NEED_COMMIT, "STATUS.NEED_COMMIT after presetn");
    read_expect(ADDR_IRQ_STATUS, IRQ_NEED_COMMIT, "IRQ_STATUS.NEED_COMMIT after presetn");
    read_expect(ADDR_IRQ_ENABLE, 32'h1, "IRQ_ENABLE after presetn");
    check_irq(1'b1, "NEED_COMMIT interrupt after presetn");
    wait_cycles(800);
    read_expect(ADDR_STATUS, STATUS_NEED_COMMIT, "NEED_COMMIT holds until a commit");

    commit_set(SET_A);
    wait_register(ADDR_STATUS, 32'h3, 32'h0, COMMIT_WAIT, "NEED_COMMIT clears after the commit");
    check_irq(1'b0, "interrupt after the commit");

    // two-cycle rst_n pulses at several phases of the status crossing
    for (int i = 0; i < 5; i++) begin
      wait_cycles(3 + 5 * i);
      compute_reset(2);
      wait_register(ADDR_STATUS, STATUS_NEED_COMMIT, STATUS_NEED_COMMIT, NEED_COMMIT_WAIT,
                    $sformatf("NEED_COMMIT after a two-cycle rst_n pulse (%0d)", i));
      for (int k = 0; k < 3; k++) begin
        wait_cycles(97);
        read_expect(ADDR_STATUS, STATUS_NEED_COMMIT, $sformatf("NEED_COMMIT holds after pulse %0d", i));
      end
      read_expect(ADDR_IRQ_STATUS, IRQ_NEED_COMMIT, "IRQ_STATUS.NEED_COMMIT after the pulse", IRQ_NEED_COMMIT);
      check_irq(1'b1, "NEED_COMMIT interrupt after the pulse");
      request_commit("COMMIT after the pulse");
      wait_register(ADDR_STATUS, 32'h3, 32'h0, COMMIT_WAIT, "NEED_COMMIT clears after the commit");
    end

    // both resets, overlapping
    @(negedge pclk);
    presetn = 1'b0;
    compute_reset(10);
    repeat (2) @(negedge pclk);
    presetn = 1'b1;
    preset_rise_time = $realtime;
    repeat (3) @(negedge pclk);
    read_expect(ADDR_STATUS, STATUS_NEED_COMMIT, "STATUS after both resets");
    check_staging(SET_DEFAULT, "staging after both resets");
    check_irq(1'b1, "NEED_COMMIT interrupt after both resets");
    commit_set(SET_A);
    wait_register(ADDR_STATUS, 32'h3, 32'h0, COMMIT_WAIT, "NEED_COMMIT clears after the commit");
  endtask

  // RESET DURING A COMMIT
  localparam int COMMIT_RESET_CYCLES = 4;
  localparam int LONG_RESET_CYCLES = 480;
  localparam int TAKEN_AGAIN = 0;       // the clk side took the set after its reset
  localparam int COMMITTED_AGAIN = 1;   // NEED_COMMIT stayed 1 and software committed again
  localparam int OTHER_OUTCOME = 2;

  function automatic int probe_codeword(int set, int round);
    if (set == SET_B)
      return FIRST_B_CODEWORD + round % 2;
    return round % FIRST_B_CODEWORD;
  endfunction

  function automatic int other_set(int set);
    return set == SET_A ? SET_B : SET_A;
  endfunction

  // rst_n falls 'offset' clk cycles after the setup phase of the COMMIT write. With 'busy' set, a
  // codeword of the old set decodes meanwhile, so an acknowledged set waits in the holding register
  // until the reset. A codeword of the new set is offered from inside the reset on.
  task automatic reset_into_commit(input int offset, input bit busy, input int set, input int round,
                                   output int outcome);
    int          codeword = probe_codeword(set, round);
    int          first = results.size();
    longint      taken_at_release = 0;
    realtime     release_time = 0;
    realtime     limit;
    logic [31:0] pending_status;
    logic [31:0] status;
    string       label = $sformatf("offset %0d, decoder %s", offset, choose(busy, "busy", "idle"));

    outcome = OTHER_OUTCOME;
    if (busy) begin
      push_codeword(probe_codeword(other_set(set), round));
      wait_closed(codewords_closed + 1, 2 * CODEWORD_CYCLES, $sformatf("%s: codeword of the old set taken", label));
      wait_cycles(100);
    end
    write_staging(set);

    fork
      request_commit($sformatf("%s: COMMIT of set %s", label, set_letter(set)));
      begin
        wait (apb_psel);
        repeat (offset) @(negedge clk);
        compute_reset(COMMIT_RESET_CYCLES, codeword);
        // Either outcome may open the port from here on, so the monitor stops expecting it closed.
        need_commit_expected = 1'b0;
        taken_at_release = beats_taken;
        release_time = $realtime;
      end
    join

    limit = $realtime + COMMIT_WAIT;
    do
      read_value(ADDR_STATUS, pending_status, label);
    while (pending_status[0] && $realtime <= limit);
    check(!pending_status[0], $sformatf("%s: COMMIT_PENDING still reads 1 after %0.0f ns", label, COMMIT_WAIT));

    // NEED_COMMIT may show the reset up to four pclk cycles late, so the read waits that long.
    while ($realtime < release_time + NEED_COMMIT_WAIT)
      @(negedge pclk);
    read_value(ADDR_STATUS, status, label);
    if (status[1] != pending_status[1])
      note($sformatf("%s: NEED_COMMIT read %0d as COMMIT_PENDING fell and %0d once the reset had shown",
                     label, pending_status[1], status[1]));

    if (status == 32'h0) begin
      outcome = TAKEN_AGAIN;
      check(beats_taken > taken_at_release, $sformatf("%s: NEED_COMMIT reads 0 but the offered beat was not taken", label));
    end else if (status == STATUS_NEED_COMMIT) begin
      outcome = COMMITTED_AGAIN;
      need_commit_expected = 1'b1;
      wait_cycles(200);
      read_expect(ADDR_STATUS, STATUS_NEED_COMMIT, $sformatf("%s: NEED_COMMIT holds until software commits again", label));
      check(beats_taken == taken_at_release,
            $sformatf("%s: %0d beats taken while NEED_COMMIT is 1", label, beats_taken - taken_at_release));
      request_commit($sformatf("%s: second COMMIT of set %s", label, set_letter(set)));
      wait_register(ADDR_STATUS, 32'h3, 32'h0, COMMIT_WAIT, $sformatf("%s: second commit completes", label));
      check(beats_taken > taken_at_release,
            $sformatf("%s: the offered beat was not taken by the time COMMIT_PENDING fell", label));
    end else begin
      check(1'b0, $sformatf("%s: STATUS reads 0x%08h once COMMIT_PENDING has fallen, expected 0x0 or 0x2", label, status));
    end

    wait_results(first + 1, 2 * CODEWORD_CYCLES, $sformatf("%s: codeword of set %s", label, set_letter(set)));
    check(results[first].codeword == codeword,
          $sformatf("%s: cw%0d decoded, expected cw%0d", label, results[first].codeword, codeword));
    if (!exact_at(first) || results[first].codeword != codeword)
      outcome = OTHER_OUTCOME;
    note($sformatf("%s: set %s %s", label, set_letter(set),
                   outcome == TAKEN_AGAIN ? "taken again after the reset" :
                   outcome == COMMITTED_AGAIN ? "committed again by software" : "neither outcome"));
  endtask

  // rst_n after COMMIT_PENDING has fallen, while the set still waits for the decoder. No request
  // is left, so the set must be discarded and the port must stay closed until the next commit.
  task automatic reset_behind_waiting_set(int set, int round);
    int     codeword = probe_codeword(set, round);
    int     first = results.size();
    longint taken_at_release;

    push_codeword(probe_codeword(other_set(set), round));
    wait_closed(codewords_closed + 1, 2 * CODEWORD_CYCLES, "codeword of the old set taken");
    wait_cycles(100);
    commit_set(set);
    read_expect(ADDR_STATUS, 32'h0, "STATUS while the acknowledged set waits");
    check(results.size() == first, "the old codeword finished before the reset; the timing of this test no longer holds");

    compute_reset(COMMIT_RESET_CYCLES, codeword);
    taken_at_release = beats_taken;
    wait_register(ADDR_STATUS, 32'h3, STATUS_NEED_COMMIT, NEED_COMMIT_WAIT, "NEED_COMMIT after rst_n behind a waiting set");
    wait_cycles(400);
    read_expect(ADDR_STATUS, STATUS_NEED_COMMIT, "the discarded set does not become active");
    check(beats_taken == taken_at_release,
          $sformatf("%0d beats taken after the waiting set was discarded", beats_taken - taken_at_release));

    request_commit("COMMIT after the waiting set was discarded");
    wait_register(ADDR_STATUS, 32'h3, 32'h0, COMMIT_WAIT, "NEED_COMMIT clears after the commit");
    check(beats_taken > taken_at_release, "the offered beat was not taken by the time COMMIT_PENDING fell");
    wait_results(first + 1, 2 * CODEWORD_CYCLES, $sformatf("codeword of set %s", set_letter(set)));
    check(results[first].codeword == codeword,
          $sformatf("cw%0d decoded after the discarded set, expected cw%0d", results[first].codeword, codeword));
    note($sformatf("rst_n behind waiting set %s, then committed again", set_letter(set)));
  endtask

  // The COMMIT is written while rst_n holds the compute side in reset, and the clk side must take
  // it once the reset ends. With 'preset' both resets start together and presetn ends before the
  // write, as at power-on.
  task automatic commit_during_long_reset(int set, int round, bit preset);
    int     codeword = probe_codeword(set, round);
    int     first = results.size();
    string  label = choose(preset, "COMMIT after presetn, during rst_n", "COMMIT during rst_n");
    longint taken_at_release;
    longint ready_cycle = -1;

    if (preset) begin
      @(negedge pclk);
      presetn = 1'b0;
    end
    fork
      compute_reset(LONG_RESET_CYCLES, codeword);
      begin
        if (preset) begin
          repeat (4) @(negedge pclk);
          presetn = 1'b1;
          preset_rise_time = $realtime;
          repeat (3) @(negedge pclk);
          check_staging(SET_DEFAULT, $sformatf("%s, staging after presetn", label));
        end
        wait_register(ADDR_STATUS, 32'h3, STATUS_NEED_COMMIT, NEED_COMMIT_WAIT, $sformatf("%s: NEED_COMMIT", label));
        write_staging(set);
        request_commit(label);
        for (int i = 0; i < 3; i++)
          read_expect(ADDR_STATUS, 32'h3, $sformatf("%s: COMMIT_PENDING while the compute reset acts (%0d)", label, i));
        check(!rst_n, $sformatf("%s: rst_n rose before the reads ended; the timing of this test no longer holds", label));
      end
    join
    taken_at_release = beats_taken;

    fork
      wait_register(ADDR_STATUS, STATUS_COMMIT_PENDING, 32'h0, COMMIT_WAIT,
                    $sformatf("%s: COMMIT_PENDING falls after the reset", label));
      begin
        while (!smp_ready && cycle < reset_rise + 1000)
          @(negedge clk);
        if (smp_ready)
          ready_cycle = cycle;
      end
    join
    read_expect(ADDR_STATUS, 32'h0, $sformatf("%s: STATUS once COMMIT_PENDING has fallen", label));
    check(ready_cycle >= 0, $sformatf("%s: smp_ready did not rise after the reset", label));
    check(beats_taken > taken_at_release,
          $sformatf("%s: the beat offered from inside the reset was not taken by the time COMMIT_PENDING fell", label));
    note($sformatf("%s: smp_ready rose %0d clk cycles after rst_n", label, ready_cycle - reset_rise));

    wait_results(first + 1, 2 * CODEWORD_CYCLES, $sformatf("%s: codeword of set %s", label, set_letter(set)));
    check(results[first].codeword == codeword,
          $sformatf("%s: cw%0d decoded, expected cw%0d", label, results[first].codeword, codeword));
  endtask

  task automatic test_reset_commit();
    // The COMMIT write completes about twelve clk cycles after its setup phase.
    int offsets[$] = '{0, 2, 4, 6, 8, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 22, 24, 26, 28,
                       30, 32, 34, 35, 36, 37, 38, 39, 40, 42, 44, 48, 52, 56, 60, 64};
    int counts [2][3];
    int set = SET_A;
    int round = 0;
    int outcome;

    power_on();
    commit_set(SET_A);
    wait_register(ADDR_STATUS, 32'h3, 32'h0, COMMIT_WAIT, "NEED_COMMIT clears after the first commit");

    // rst_n at each offset, with the decoder busy and then idle
    foreach (counts[i, j])
      counts[i][j] = 0;
    for (int pass = 0; pass < 2; pass++)
      foreach (offsets[i]) begin
        set = other_set(set);
        reset_into_commit(offsets[i], pass == 0, set, round, outcome);
        counts[pass][outcome]++;
        round++;
      end
    for (int pass = 0; pass < 2; pass++)
      note($sformatf("decoder %s: %0d offsets took the set again, %0d committed again, %0d neither",
                     choose(pass == 0, "busy", "idle"), counts[pass][TAKEN_AGAIN], counts[pass][COMMITTED_AGAIN],
                     counts[pass][OTHER_OUTCOME]));
    check(counts[0][OTHER_OUTCOME] + counts[1][OTHER_OUTCOME] == 0, "an offset gave neither outcome of the row");

    // rst_n once the commit has completed, with the set still waiting
    set = other_set(set);
    reset_behind_waiting_set(set, round);
    round++;

    // COMMIT during a long compute reset, alone and after presetn
    set = other_set(set);
    commit_during_long_reset(set, round, 1'b0);
    round++;
    set = other_set(set);
    commit_during_long_reset(set, round, 1'b1);
    check_count(2 * offsets.size() + 3, "reset_commit");
  endtask

  // Power-on with a short compute reset: rst_n rises 0.2 ns after the second clk cycle, long
  // before the register-file reset has acted, and presetn rises after preset_cycles pclk cycles.
  // Whatever the register file powered up with, the port stays closed until software commits.
  task automatic test_power_on();
    int preset_cycles;

    if (!$value$plusargs("preset_cycles=%d", preset_cycles))
      preset_cycles = 8;
    #(2.0 * clk_period + 0.2);
    rst_n = 1'b1;
    reset_rise = cycle;
    #(real'(preset_cycles) * PCLK_PERIOD - $realtime);
    presetn = 1'b1;
    preset_rise_time = $realtime;
    repeat (3) @(negedge pclk);

    read_expect(ADDR_STATUS, STATUS_NEED_COMMIT, "STATUS after power-on");
    read_expect(ADDR_IRQ_STATUS, IRQ_NEED_COMMIT, "IRQ_STATUS after power-on");
    check_irq(1'b1, "NEED_COMMIT interrupt after power-on");
    check_staging(SET_DEFAULT, "staging after power-on");
    wait_cycles(800);
    read_expect(ADDR_STATUS, STATUS_NEED_COMMIT, "NEED_COMMIT holds until a commit after power-on");

    commit_set(SET_A);
    wait_register(ADDR_STATUS, 32'h3, 32'h0, COMMIT_WAIT, "NEED_COMMIT clears after the first commit");
    push_codeword(0);
    wait_results(1, CODEWORD_CYCLES + 4000, "cw0 after power-on");
    check_count(1, "power-on");
  endtask

  // LEAVING THE SHIFT MODE
  localparam real SHIFT_PERIOD = 10.0;   // tester rate of both clocks
  localparam int SHIFT_ROUNDS = 4;

  // The RTL has no chains. With scan_en at 1 every clock gate is open, so random values on the
  // functional inputs leave the registers behind the gates in arbitrary states, as shifted-in
  // data would. The resets stay released, as the tester holds them.
  task automatic scan_shift(int cycles);
    real functional_period = clk_period;
    bit  shifting = 1'b1;

    scan_hold = 1'b1;
    @(negedge clk);
    clk_period = SHIFT_PERIOD;
    scan_en = 1'b1;
    fork
      begin
        repeat (cycles) begin
          @(negedge clk);
          {smp_valid, smp_first, smp_last, dec_ready} = 4'($urandom);
          smp_data = $urandom;
          scan_in[6:0] = 7'($urandom);
        end
        shifting = 1'b0;
      end
      begin
        while (shifting) begin
          @(negedge pclk);
          apb_psel = 1'($urandom);
          apb_penable = 1'($urandom);
          apb_pwrite = 1'($urandom);
          apb_paddr = 12'($urandom_range(31, 0) * 4 + $urandom_range(3, 0));
          apb_pwdata = $urandom;
          scan_in[7] = 1'($urandom);
        end
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
      end
    join

    @(negedge clk);
    scan_en = 1'b0;
    scan_in = '0;
    clk_period = functional_period;
    smp_valid = 1'b0;
    dec_ready = 1'b0;
  endtask

  // Both resets as at power-on. presetn falls first and the two are released in either order.
  task automatic reset_after_shift(int preset_cycles, bit compute_first);
    @(negedge pclk);
    presetn = 1'b0;
    drop_rst_n();
    repeat (2) @(negedge clk);
    scan_hold = 1'b0;

    repeat (preset_cycles) @(negedge pclk);
    check(!apb_pready, "apb_pready is high while the register-file reset acts after the shift");
    check(!apb_irq, "apb_irq is high while the register-file reset acts after the shift");
    if (compute_first) begin
      release_rst_n_first();
    end else begin
      presetn = 1'b1;
      preset_rise_time = $realtime;
      wait_cycles($urandom_range(12, 2));
      rst_n = 1'b1;
      reset_rise = cycle;
    end
    repeat (3) @(negedge pclk);
  endtask

  task automatic test_after_shift();
    int     seed = 1;
    longint worst = 0;

    void'($value$plusargs("seed=%d", seed));
    power_on();
    commit_set(SET_A);

    for (int r = 0; r < SHIFT_ROUNDS; r++) begin
      int     round_seed = 1000 * seed + r;
      int     old_set = r % 2 == 0 ? SET_A : SET_B;
      int     new_set = other_set(old_set);
      int     codeword = probe_codeword(new_set, r);
      int     shift_cycles;
      int     preset_cycles;
      bit     compute_first;
      int     first;
      longint taken_before;
      string  label;

      void'($urandom(round_seed));
      shift_cycles = $urandom_range(500, 200);
      preset_cycles = $urandom_range(6, 4);
      compute_first = 1'($urandom);
      label = $sformatf("round %0d (seed %0d)", r, round_seed);

      // traffic with the old set, then the shift in mid-decode
      push_codeword(probe_codeword(old_set, r));
      wait_closed(codewords_closed + 1, 2 * CODEWORD_CYCLES, $sformatf("%s: codeword before the shift taken", label));
      wait_cycles($urandom_range(6000, 100));
      scan_shift(shift_cycles);
      reset_after_shift(preset_cycles, compute_first);
      first = results.size();

      // state as after power-on
      read_expect(ADDR_STATUS, STATUS_NEED_COMMIT, $sformatf("%s: STATUS after the shift and both resets", label));
      read_expect(ADDR_IRQ_STATUS, IRQ_NEED_COMMIT, $sformatf("%s: IRQ_STATUS after the shift and both resets", label));
      check_irq(1'b1, $sformatf("%s: NEED_COMMIT interrupt after the shift", label));
      read_expect(ADDR_IRQ_ENABLE, 32'h1, $sformatf("%s: IRQ_ENABLE after the shift", label));
      read_expect(ADDR_CODEWORDS, 32'h0, $sformatf("%s: CODEWORDS after the shift", label));
      read_expect(ADDR_FRAMING_ERRORS, 32'h0, $sformatf("%s: FRAMING_ERRORS after the shift", label));
      read_expect(ADDR_PARITY, 32'h0, $sformatf("%s: PARITY after the shift", label));
      check_staging(SET_DEFAULT, $sformatf("%s: staging after the shift", label));

      // sample port closed until the commit
      push_codeword(codeword);
      taken_before = beats_taken;
      wait_cycles(800);
      read_expect(ADDR_STATUS, STATUS_NEED_COMMIT, $sformatf("%s: NEED_COMMIT holds until a commit", label));
      check(beats_taken == taken_before,
            $sformatf("%s: %0d beats taken before the first commit after the shift", label, beats_taken - taken_before));

      write_staging(new_set);
      request_commit($sformatf("%s: COMMIT of set %s", label, set_letter(new_set)));
      wait_register(ADDR_STATUS, 32'h3, 32'h0, COMMIT_WAIT, $sformatf("%s: NEED_COMMIT clears after the commit", label));
      check(beats_taken > taken_before, $sformatf("%s: the offered beat was not taken by the time COMMIT_PENDING fell", label));
      check_irq(1'b0, $sformatf("%s: interrupt after the commit", label));

      wait_results(first + 1, CODEWORD_CYCLES + 3000, $sformatf("%s: cw%0d after the shift", label, codeword));
      check(results.size() == first + 1, $sformatf("%s: %0d codewords decoded after the shift, expected 1", label,
                                                   results.size() - first));
      check(results[first].codeword == codeword,
            $sformatf("%s: cw%0d decoded, expected cw%0d", label, results[first].codeword, codeword));
      check(results[first].latency <= LATENCY_LIMIT,
            $sformatf("%s: cw%0d latency %0d cycles, limit %0d", label, codeword, results[first].latency, LATENCY_LIMIT));
      if (results[first].latency > worst)
        worst = results[first].latency;
      wait_register(ADDR_CODEWORDS, 32'hFFFF, 32'd1, STATUS_WAIT, $sformatf("%s: CODEWORDS after the shift", label));
      note($sformatf("%s: %0d shift cycles, %s released first, set %s committed, cw%0d latency %0d cycles", label,
                     shift_cycles, choose(compute_first, "rst_n", "presetn"), set_letter(new_set), codeword,
                     results[first].latency));
    end
    note($sformatf("after_shift: %0d rounds, worst latency %0d cycles", SHIFT_ROUNDS, worst));
  endtask

  // PCLK STOPPED AFTER A SHORT RESET
  localparam int PCLK_EDGES_AFTER_RESET = 4;
  localparam int STOP_ROUNDS = 16;
  localparam int SNAPSHOT_COUNT = 3;   // before the last codeword, after it, after the reset

  logic [31:0] snapshot_codewords [SNAPSHOT_COUNT];
  logic [31:0] snapshot_framing_errors [SNAPSHOT_COUNT];
  logic [31:0] snapshot_parity [SNAPSHOT_COUNT];

  function automatic logic [31:0] snapshot_value(logic [11:0] address, int index);
    case (address)
      ADDR_CODEWORDS: return snapshot_codewords[index];
      ADDR_FRAMING_ERRORS: return snapshot_framing_errors[index];
      default: return snapshot_parity[index];
    endcase
  endfunction

  // Snapshots arrive in order, so every read must fit the oldest snapshot that the reads before it
  // allow or a later one. A read that fits none shows a mix of two snapshots or a step back.
  task automatic read_snapshot(input logic [11:0] address, inout int oldest, input string what);
    logic [31:0] data;
    int          index = oldest;

    read_value(address, data, what);
    while (index < SNAPSHOT_COUNT && data != snapshot_value(address, index))
      index++;
    check(index < SNAPSHOT_COUNT,
          $sformatf("%s: 0x%03h reads 0x%08h, which fits no snapshot from number %0d on (0x%0h, 0x%0h, 0x%0h)",
                    what, address, data, oldest, snapshot_value(address, 0), snapshot_value(address, 1),
                    snapshot_value(address, 2)));
    if (index < SNAPSHOT_COUNT)
      oldest = index;
  endtask

  task automatic test_pclk_stop();
    int          codewords [4] = '{0, 4, MARGINAL_CODEWORD, BURST_CODEWORD};
    logic [11:0] registers [3] = '{ADDR_CODEWORDS, ADDR_FRAMING_ERRORS, ADDR_PARITY};
    int          first_fit [SNAPSHOT_COUNT];

    foreach (first_fit[i])
      first_fit[i] = 0;
    power_on();
    commit_set(SET_A);

    for (int r = 0; r < STOP_ROUNDS; r++) begin
      int          first_codeword = codewords[r % 4];
      int          last_codeword = codewords[(r + 1) % 4];
      int          framing = 1 + r % 3;
      int          offset = 2 + 3 * r;
      real         stop_ns = 2000.0 + 1000.0 * (r % 4);
      int          base = results.size();
      int          oldest = 0;
      int          fit;
      bit          need_commit_seen = 1'b0;
      realtime     restart;
      logic [31:0] status;
      string       label = $sformatf("round %0d", r);

      if (r > 0) begin
        request_commit($sformatf("round %0d: COMMIT", r));
        wait_register(ADDR_STATUS, 32'h3, 32'h0, COMMIT_WAIT, $sformatf("round %0d: NEED_COMMIT clears", r));
      end

      // stray beats, two codewords and a third cut by the reset
      for (int i = 0; i < framing; i++)
        push_beat(sample_beat(2, 10 + i), 1'b0, 1'b0, 1'b0, 2);
      push_codeword(first_codeword);
      push_codeword(last_codeword);
      push_codeword(2);
      wait_results(base + 1, 2 * CODEWORD_CYCLES, $sformatf("round %0d: cw%0d", r, first_codeword));
      wait_register(ADDR_CODEWORDS, 32'hFFFF, 32'd1, STATUS_WAIT, $sformatf("round %0d: CODEWORDS after cw%0d", r,
                                                                            first_codeword));
      read_expect(ADDR_FRAMING_ERRORS, 32'(framing), $sformatf("round %0d: FRAMING_ERRORS", r));
      read_expect(ADDR_PARITY, 32'(parity_count(first_codeword)), $sformatf("round %0d: PARITY of cw%0d", r,
                                                                             first_codeword));
      wait_results(base + 2, CODEWORD_CYCLES + 2000, $sformatf("round %0d: cw%0d", r, last_codeword));

      snapshot_codewords[0] = 32'd1;
      snapshot_codewords[1] = 32'd2;
      snapshot_codewords[2] = 32'd0;
      snapshot_framing_errors[0] = 32'(framing);
      snapshot_framing_errors[1] = 32'(framing);
      snapshot_framing_errors[2] = 32'd0;
      snapshot_parity[0] = 32'(parity_count(first_codeword));
      snapshot_parity[1] = 32'(parity_count(last_codeword));
      snapshot_parity[2] = 32'd0;

      // two-cycle rst_n after the dec_last transfer, one read, pclk stopped after its fourth rising edge
      while (cycle + 1 < results[base + 1].done_cycle + offset)
        @(negedge clk);
      fork
        compute_reset(2);
        begin
          wait (!rst_n);
          read_snapshot(ADDR_PARITY, oldest, $sformatf("%s, read before the stop", label));
        end
        begin
          wait (!rst_n);
          repeat (PCLK_EDGES_AFTER_RESET) @(posedge pclk);
          pclk_stopped = 1'b1;
        end
      join
      #(stop_ns);
      pclk_stopped = 1'b0;
      @(posedge pclk);
      restart = $realtime;
      label = $sformatf("round %0d (rst_n %0d cycles after dec_last, pclk stopped %0.0f ns)", r,
                        reset_fall - results[base + 1].done_cycle, stop_ns);

      // The first read completes at the third edge after the restart and shows the copies held
      // through the stop. Reads go on until the bound, each register first in turn.
      read_snapshot(ADDR_CODEWORDS, oldest, label);
      fit = oldest;
      while ($realtime < restart + STATUS_WAIT) begin
        for (int i = 0; i < 3; i++)
          read_snapshot(registers[(r + i) % 3], oldest, label);
        read_value(ADDR_STATUS, status, label);
        check(!status[0], $sformatf("%s: COMMIT_PENDING reads 1 with no commit written", label));
        if (need_commit_seen || $realtime > restart + NEED_COMMIT_WAIT)
          check(status[1], $sformatf("%s: NEED_COMMIT reads 0 after the reset", label));
        need_commit_seen |= status[1];
      end
      first_fit[fit]++;

      read_expect(ADDR_CODEWORDS, 32'h0, $sformatf("%s: CODEWORDS 20 pclk cycles after the restart", label));
      read_expect(ADDR_FRAMING_ERRORS, 32'h0, $sformatf("%s: FRAMING_ERRORS 20 pclk cycles after the restart", label));
      read_expect(ADDR_PARITY, 32'h0, $sformatf("%s: PARITY 20 pclk cycles after the restart", label));
      read_expect(ADDR_STATUS, STATUS_NEED_COMMIT, $sformatf("%s: STATUS after the restart", label));
      check_irq(1'b1, $sformatf("%s: NEED_COMMIT interrupt after the restart", label));
      check(results.size() == base + 2, $sformatf("%s: a codeword left after the reset", label));
      note($sformatf("%s: CODEWORDS read %0d at the restart", label, snapshot_codewords[fit]));
    end
    note($sformatf("pclk_stop: %0d rounds, CODEWORDS at the restart read 1 in %0d, 2 in %0d, 0 in %0d",
                   STOP_ROUNDS, first_fit[0], first_fit[1], first_fit[2]));
  endtask

  // RUN SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    load_vectors();
    case (test_name)
      "workload": test_workload();
      "spine": test_spine();
      "reset_codeword": test_reset_codeword();
      "reset_output": test_reset_output();
      "preset_traffic": test_preset_traffic();
      "preset_commit": test_preset_commit();
      "commit_traffic": test_commit_traffic();
      "framing": test_framing();
      "backpressure": test_backpressure();
      "regs": test_regs();
      "need_commit": test_need_commit();
      "reset_commit": test_reset_commit();
      "stress": test_stress();
      "final_reliability": test_final_reliability();
      "power_on": test_power_on();
      "after_shift": test_after_shift();
      "pclk_stop": test_pclk_stop();
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(200);
    finish_run();
  end

  // WATCHDOG
  initial begin
    string name;
    real limit_ns;
    real slow_clk_ns;

    if (!$value$plusargs("test=%s", name))
      name = "workload";
    case (name)
      "workload", "spine", "backpressure", "stress": limit_ns = 120_000.0;
      "preset_commit": limit_ns = 600_000.0;
      "reset_commit": limit_ns = 1_500_000.0;
      "after_shift": limit_ns = 200_000.0;
      "pclk_stop": limit_ns = 700_000.0;
      default: limit_ns = 90_000.0;
    endcase
    if ($value$plusargs("slow_clk_ns=%f", slow_clk_ns))
      limit_ns = limit_ns * slow_clk_ns / 1.25;
    #(limit_ns);
    abort($sformatf("watchdog: test %s still running after %0.0f ns", name, limit_ns));
  end

endmodule

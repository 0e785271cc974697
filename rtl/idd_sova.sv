// Radix-4 eight-state SOVA detector with extrinsic output per channel group.
module idd_sova (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [255:0] in_metric,
  input  logic [5:0]   in_apriori0,
  input  logic [5:0]   in_apriori1,
  output logic         out_valid,
  output logic [8:0]   out_group,
  output logic [63:0]  out_word,
  output logic         out_done
);

  // The 2,048 steps of a pass arrive on consecutive cycles, and a new pass
  // starts only after out_done. Everything behind the ACS therefore moves on
  // every cycle, and only the path metrics and the step count need to know
  // where a pass begins.

  localparam int SURVIVOR_STEPS = 12;
  localparam int DECISION_DELAY = SURVIVOR_STEPS + 1;
  localparam int APRIORI_DELAY = 38;

  // Step numbers n behind the ACS. Steps 2048 to 2059 run the last twelve
  // stage-2 steps from the final survivor, 2060 to 2084 shift the window out.
  localparam logic [11:0] FIRST_OUTPUT = 12'd37;
  localparam logic [11:0] FIRST_FLUSH = 12'd2060;
  localparam logic [11:0] FINAL_STEP = 12'd2084;

  // Pair p compares candidates PAIR_LOW[2p+1:2p] and PAIR_HIGH[2p+1:2p],
  // listed here from p = 5 down to p = 0.
  localparam logic [11:0] PAIR_LOW = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] PAIR_HIGH = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  // INPUT STAGE
  logic [31:0][7:0]     in_branch;
  logic [7:0][5:0][8:0] in_step;
  logic                 step_valid;
  logic                 step_first;
  logic                 step_last;
  logic [31:0][7:0]     branch_metric;
  logic [7:0][5:0][8:0] metric_step;      // per state and candidate pair
  logic [1:0][5:0]      step_apriori;

  assign in_branch = in_metric;

  for (genvar s = 0; s < 8; s++) begin : gen_step
    for (genvar pair = 0; pair < 6; pair++) begin : gen_pair
      assign in_step[s][pair] = {1'b0, in_branch[8*PAIR_HIGH[2*pair +: 2] + s]} - {1'b0, in_branch[8*PAIR_LOW[2*pair +: 2] + s]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_first <= in_first;
    step_last <= in_last;
    branch_metric <= in_branch;
    step_apriori <= {in_apriori1, in_apriori0};
    metric_step <= in_step;
  end

  // ACS ARRAY
  logic [7:0][9:0]      path_metric;
  logic [7:0][23:0]     survivor;
  logic [7:0][9:0]      acs_metric;
  logic [7:0][23:0]     acs_survivor;
  logic [7:0][1:0]      acs_decision;
  logic [7:0][2:0][5:0] acs_difference;

  for (genvar s = 0; s < 8; s++) begin : gen_acs
    logic [3:0][9:0]  pred_metric;
    logic [3:0][21:0] pred_survivor;
    logic [3:0][7:0]  pred_branch;

    for (genvar j = 0; j < 4; j++) begin : gen_pred
      assign pred_metric[j] = path_metric[2*j + s/4];
      assign pred_survivor[j] = survivor[2*j + s/4][21:0];
      assign pred_branch[j] = branch_metric[8*j + s];
    end

    idd_sova_acs u_acs (
      .path_metric   (pred_metric),
      .survivor      (pred_survivor),
      .branch_metric (pred_branch),
      .metric_step   (metric_step[s]),
      .next_metric   (acs_metric[s]),
      .next_survivor (acs_survivor[s]),
      .decision      (acs_decision[s]),
      .difference    (acs_difference[s])
    );
  end

  // ACS STATE
  // The metrics are cleared while the first step enters the input stage, and
  // they hold after the last step, because the final reliabilities read them
  // during the drain.
  logic                 acs_valid;
  logic                 acs_last;
  logic [7:0][1:0]      decision;
  logic [7:0][2:0][5:0] difference;
  logic [1:0][5:0]      acs_apriori;

  always_ff @(posedge clk) begin
    if (step_valid) begin
      path_metric <= acs_metric;
    end else if (in_valid && in_first) begin
      path_metric <= '0;
    end
  end

  always_ff @(posedge clk) begin
    survivor <= acs_survivor;
    decision <= acs_decision;
    difference <= acs_difference;
    acs_apriori <= step_apriori;
    acs_last <= step_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acs_valid <= 1'b0;
    end else begin
      acs_valid <= step_valid;
    end
  end

  // STEP COUNT AND DRAIN
  logic        drain_valid;
  logic        advance;
  logic [11:0] step_count;          // n of the step in the ACS state registers

  assign advance = acs_valid | drain_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= (acs_valid && acs_last) || (drain_valid && step_count != FINAL_STEP);
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid && step_first) begin
      step_count <= 12'd0;
    end else begin
      step_count <= step_count + 12'd1;
    end
  end

  // BEST STATE AND ML STATE
  logic [2:0]  best_state;
  logic [9:0]  best_metric;
  logic [23:0] best_survivor;
  logic [26:0] tail;
  logic [2:0]  final_state;
  logic [9:0]  final_metric;

  idd_sova_best u_best (
    .path_metric   (path_metric),
    .survivor      (survivor),
    .best_state    (best_state),
    .best_metric   (best_metric),
    .best_survivor (best_survivor)
  );

  // The last step leaves its survivor and best state as one 27-bit sequence
  // b(4069)..b(4095), which gives the ML states of the last twelve steps.
  always_ff @(posedge clk) begin
    if (acs_valid && acs_last) begin
      tail <= {best_survivor, best_state};
      final_state <= best_state;
      final_metric <= best_metric;
    end else begin
      tail <= tail << 2;
    end
  end

  // STAGE-2 STEP
  logic [2:0] ml_state;
  logic       window_flush;
  logic       window_inject0;
  logic       window_inject1;
  logic       window_emit;
  logic       window_word_end;
  logic       window_done;

  always_ff @(posedge clk) begin
    ml_state <= drain_valid ? tail[24:22] : best_survivor[23:21];
    window_flush <= step_count >= FIRST_FLUSH;
    window_inject0 <= step_count == FIRST_FLUSH;
    window_inject1 <= step_count == FIRST_FLUSH + 12'd1;
    window_word_end <= step_count[1:0] == 2'd0;
    window_done <= step_count == FINAL_STEP;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      window_emit <= 1'b0;
    end else begin
      window_emit <= advance && step_count >= FIRST_OUTPUT;
    end
  end

  // DECISION AND A PRIORI DELAY LINES
  // Every stage stores the complement of the one before. The library flops
  // have only a QN output, so a plain chain would need an inverter per stage.
  logic [7:0][1:0]      delayed_decision [DECISION_DELAY];
  logic [7:0][2:0][5:0] delayed_difference [DECISION_DELAY];
  logic [1:0][5:0]      delayed_apriori [APRIORI_DELAY];
  logic [7:0][1:0]      window_decision;
  logic [7:0][2:0][5:0] window_difference;
  logic [1:0][5:0]      window_apriori;

  always_ff @(posedge clk) begin
    delayed_decision[0] <= ~decision;
    delayed_difference[0] <= ~difference;
    delayed_apriori[0] <= ~acs_apriori;
    for (int i = 1; i < DECISION_DELAY; i++) begin
      delayed_decision[i] <= ~delayed_decision[i-1];
      delayed_difference[i] <= ~delayed_difference[i-1];
    end
    for (int i = 1; i < APRIORI_DELAY; i++) begin
      delayed_apriori[i] <= ~delayed_apriori[i-1];
    end
  end

  // Thirteen inversions leave the decisions complemented, 38 leave the a
  // priori true.
  assign window_decision = ~delayed_decision[DECISION_DELAY-1];
  assign window_difference = ~delayed_difference[DECISION_DELAY-1];
  assign window_apriori = delayed_apriori[APRIORI_DELAY-1];

  // FINAL RELIABILITIES
  // The margins of the final metrics are gathered one state per drain step
  // (steps 2048 to 2055).
  logic [2:0][5:0] final_reliability;
  logic            final_gather;

  assign final_gather = drain_valid && step_count[11:3] == 9'd256;

  idd_sova_final_reliability u_final (
    .clk          (clk),
    .clear        (acs_valid && acs_last),
    .gather       (final_gather),
    .state        (step_count[2:0]),
    .path_metric  (path_metric),
    .final_metric (final_metric),
    .final_state  (final_state),
    .reliability  (final_reliability)
  );

  // RELIABILITY UPDATE
  logic [1:0]      fill_hard;
  logic [1:0][5:0] fill_reliability;
  logic            update_inject0;
  logic            update_inject1;
  logic            update_emit;
  logic            update_word_end;
  logic            update_done;
  logic [1:0][5:0] update_apriori;
  logic [1:0]      hard_out;
  logic [1:0][5:0] reliability_out;

  // Bits 4093 to 4095 are the final state itself and enter the window on
  // the first two flush steps.
  assign fill_hard = window_inject0 ? final_state[2:1] : {window_inject1 & final_state[0], 1'b0};

  assign fill_reliability[1] = update_inject0 ? final_reliability[2] : (update_inject1 ? final_reliability[0] : 6'd63);
  assign fill_reliability[0] = update_inject0 ? final_reliability[1] : 6'd63;

  idd_sova_update u_update (
    .clk              (clk),
    .ml_state         (ml_state),
    .decision         (window_decision),
    .difference       (window_difference),
    .flush            (window_flush),
    .fill_hard        (fill_hard),
    .fill_reliability (fill_reliability),
    .hard_out         (hard_out),
    .reliability_out  (reliability_out)
  );

  always_ff @(posedge clk) begin
    update_inject0 <= window_inject0;
    update_inject1 <= window_inject1;
    update_word_end <= window_word_end;
    update_done <= window_done;
    update_apriori <= window_apriori;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_emit <= 1'b0;
    end else begin
      update_emit <= window_emit;
    end
  end

  // OUTPUT STAGE
  logic            output_emit;
  logic            output_word_end;
  logic            output_done;
  logic [1:0][5:0] output_apriori;
  logic            even_hard;
  logic [5:0]      even_reliability;
  logic [5:0]      even_extrinsic;
  logic [5:0]      odd_extrinsic;
  logic [7:0][6:0] slot;               // {hard, ext} of the eight bits of a group

  always_ff @(posedge clk) begin
    output_word_end <= update_word_end;
    output_done <= update_done;
    output_apriori <= update_apriori;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_emit <= 1'b0;
    end else begin
      output_emit <= update_emit;
    end
  end

  // The window gives bits 2m-49 (odd) and 2m-48 (even). The even bit waits
  // one step so that each pair is (2m-50, 2m-49) and lines up with the a
  // priori pair of one input step.
  always_ff @(posedge clk) begin
    even_hard <= hard_out[0];
    even_reliability <= reliability_out[0];
  end

  idd_sova_extrinsic u_even (
    .hard        (even_hard),
    .reliability (even_reliability),
    .apriori     (output_apriori[0]),
    .extrinsic   (even_extrinsic)
  );

  idd_sova_extrinsic u_odd (
    .hard        (hard_out[1]),
    .reliability (reliability_out[1]),
    .apriori     (output_apriori[1]),
    .extrinsic   (odd_extrinsic)
  );

  // WORD PACKING
  // Pairs shift in from the top, so after four steps the first pair of the
  // group sits in slots 0 and 1.
  always_ff @(posedge clk) begin
    slot <= {hard_out[1], odd_extrinsic, even_hard, even_extrinsic, slot[7:2]};
  end

  for (genvar i = 0; i < 8; i++) begin : gen_slot
    assign out_word[8*i +: 8] = {1'b0, slot[i]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_done <= 1'b0;
    end else begin
      out_valid <= output_emit && output_word_end;
      out_done <= output_emit && output_done;
    end
  end

  // The group count wraps from 511 to 0 after the last word of a pass.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_group <= 9'd0;
    end else if (out_valid) begin
      out_group <= out_group + 9'd1;
    end
  end

endmodule

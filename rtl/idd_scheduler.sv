// Pass sequencing, memory traffic, SISO and decoded output of the iterative detector.
module idd_scheduler (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // CODEWORD CONTROL
  input  logic         cw_start,
  input  logic         cw_bank,
  output logic         decoder_busy,
  output logic         cw_done,
  output logic [8:0]   cw_parity,

  // SAMPLE SRAMS
  output logic [3:0]   sample_ce,
  output logic [7:0]   sample_addr,
  input  logic [255:0] sample_rdata,

  // EXTRINSIC SRAMS
  output logic [1:0]   ext_ce,
  output logic [1:0]   ext_we,
  output logic [7:0]   ext_addr0,
  output logic [7:0]   ext_addr1,
  output logic [63:0]  ext_wdata0,
  output logic [63:0]  ext_wdata1,
  input  logic [63:0]  ext_rdata0,
  input  logic [63:0]  ext_rdata1,

  // BRANCH-METRIC UNIT FEED
  output logic         bmu_valid,
  output logic         bmu_first,
  output logic         bmu_last,
  output logic [7:0]   bmu_sample0,
  output logic [7:0]   bmu_sample1,
  output logic [5:0]   bmu_apriori0,
  output logic [5:0]   bmu_apriori1,

  // SOVA OUTPUT
  input  logic         sova_valid,
  input  logic [8:0]   sova_group,
  input  logic [63:0]  sova_word,
  input  logic         sova_done,
  output logic         sova_active,

  // DECODED OUTPUT
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic         dec_first,
  output logic         dec_last,
  output logic [8:0]   dec_parity_errors,
  output logic [31:0]  dec_data
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    SOVA1 = 3'd1,
    SISO1 = 3'd2,
    SOVA2 = 3'd3,
    SISO2 = 3'd4
  } pass_t;

  localparam logic [10:0] LAST_STEP = 11'd2047;

  // PASS SEQUENCING
  pass_t       pass;
  pass_t       next_pass;
  logic        bank;
  logic [11:0] cycle;          // counts advancing cycles from the start of a pass
  logic        advance;
  logic        sova_pass;
  logic        siso_pass;
  logic        pass_start;
  logic        write_now;
  logic        write_final;
  logic        fifo_almost_full;
  logic        fifo_push;
  logic        final_push;

  assign sova_pass = pass == SOVA1 || pass == SOVA2;
  assign siso_pass = pass == SISO1 || pass == SISO2;

  // A pass starts in the cycle after the last extrinsic write of the one
  // before, so its first read sees every word of that pass.
  assign pass_start = (pass == IDLE && cw_start) || (write_now && write_final);

  always_comb begin
    case (pass)
      IDLE:    next_pass = SOVA1;
      SOVA1:   next_pass = SISO1;
      SISO1:   next_pass = SOVA2;
      SOVA2:   next_pass = SISO2;
      default: next_pass = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass <= IDLE;
    end else if (pass_start) begin
      pass <= next_pass;
    end else if (final_push) begin
      pass <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (pass == IDLE && cw_start) begin
      bank <= cw_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      cycle <= 12'd0;
    end else if (advance) begin
      cycle <= cycle + 12'd1;
    end
  end

  // SISO 2 runs in whole four-cycle frames, so a read is always followed by
  // its capture cycle. A frame starts only while the output FIFO has two free
  // entries, because a frame and the cycle before it can push two beats: the
  // last beat follows the one before it by two cycles.
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      advance <= 1'b1;
    end else if (pass == SISO2) begin
      advance <= (advance && cycle[1:0] != 2'd3) || !fifo_almost_full;
    end
  end

  // MEMORY READS
  // One word is read at phase 0 of each of the first 512 frames of a pass.
  logic [8:0] frame;
  logic       read_now;
  logic       sample_read;
  logic       ext_read;
  logic [8:0] qpp_group;
  logic [8:0] read_group;

  assign frame = cycle[10:2];
  assign read_now = pass != IDLE && advance && cycle[1:0] == 2'd0 && !cycle[11];
  assign sample_read = read_now && sova_pass;
  assign ext_read = read_now && pass != SOVA1;
  assign read_group = siso_pass ? qpp_group : frame;

  idd_qpp u_qpp (
    .clk     (clk),
    .start   (pass_start),
    .advance (ext_read && siso_pass),
    .group   (qpp_group)
  );

  assign sample_ce = {4{sample_read}} & (4'b0001 << {bank, frame[0]});
  assign sample_addr = frame[8:1];

  // READ CAPTURE
  // SRAM data is taken in the cycle after the read, whatever the pass does
  // then. Fields are {hard, extrinsic} in slot order for the a priori of
  // SOVA 2 and in code order for the SISO (code bit 8j+b is slot (b+3) mod 8).
  logic            capture;
  logic            capture_select;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]     ext_read_word;     // bit 7 of every slot is zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]     sample_read_word;
  logic [7:0][6:0] slot_fields;
  logic [7:0][6:0] code_fields;
  logic [63:0]     sample_word;
  logic [7:0][6:0] fields;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture <= 1'b0;
    end else begin
      capture <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      capture_select <= read_group[0];
    end
  end

  assign ext_read_word = capture_select ? ext_rdata1 : ext_rdata0;
  assign sample_read_word = sample_rdata[64*{bank, capture_select} +: 64];

  for (genvar b = 0; b < 8; b++) begin : gen_fields
    assign slot_fields[b] = ext_read_word[8*b +: 7];
    assign code_fields[b] = ext_read_word[8*((b+3)%8) +: 7];
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      if (sova_pass) begin
        sample_word <= sample_read_word;
      end
      if (pass == SOVA1) begin
        fields <= '0;
      end else if (siso_pass) begin
        fields <= code_fields;
      end else begin
        fields <= slot_fields;
      end
    end
  end

  // STEP UNPACKING
  // Word f feeds steps 4f to 4f+3 at cycles 4f+2 to 4f+5.
  logic [11:0] step_index;
  logic        unpack;
  logic [1:0]  step;
  logic        first_step;
  logic [6:0]  step_field0;
  logic [6:0]  step_field1;

  assign step_index = cycle - 12'd2;
  assign unpack = pass != IDLE && advance && !step_index[11];
  assign step = step_index[1:0];
  assign first_step = step_index[10:0] == 11'd0;
  assign step_field0 = fields[{step, 1'b0}];
  assign step_field1 = fields[{step, 1'b1}];

  // BRANCH-METRIC UNIT FEED
  always_ff @(posedge clk) begin
    if (rst) begin
      bmu_valid <= 1'b0;
      bmu_first <= 1'b0;
      bmu_last <= 1'b0;
    end else begin
      bmu_valid <= unpack && sova_pass;
      bmu_first <= unpack && sova_pass && first_step;
      bmu_last <= unpack && sova_pass && step_index[10:0] == LAST_STEP;
    end
  end

  always_ff @(posedge clk) begin
    if (unpack && sova_pass) begin
      bmu_sample0 <= sample_word[16*step +: 8];
      bmu_sample1 <= sample_word[16*step + 8 +: 8];
      bmu_apriori0 <= step_field0[5:0];
      bmu_apriori1 <= step_field1[5:0];
    end
  end

  // The BMU and SOVA clock runs from the cycle before the first step until
  // the cycle after the final SOVA word, which is the cycle that writes it.
  assign sova_active = sova_pass && cycle[11:1] != 11'd0;

  // SISO
  logic        siso_clk;
  logic        siso_first;
  logic        siso_valid;
  logic        siso_last;
  logic [10:0] siso_pair;
  logic [5:0]  siso_ext0;
  logic [5:0]  siso_ext1;
  logic        siso_decision0;
  logic        siso_decision1;
  logic [8:0]  parity_errors;

  assign siso_first = unpack && siso_pass && first_step;

  idd_clock_gate u_siso_gate (
    .clk       (clk),
    .enable    ((siso_pass && advance) || rst),
    .scan_en   (scan_en),
    .gated_clk (siso_clk)
  );

  idd_siso u_siso (
    .clk           (siso_clk),
    .rst           (rst),
    .in_first      (siso_first),
    .in_lambda0    (step_field0[5:0]),
    .in_lambda1    (step_field1[5:0]),
    .in_hard0      (step_field0[6]),
    .in_hard1      (step_field1[6]),
    .out_valid     (siso_valid),
    .out_last      (siso_last),
    .out_pair      (siso_pair),
    .out_ext0      (siso_ext0),
    .out_ext1      (siso_ext1),
    .out_decision0 (siso_decision0),
    .out_decision1 (siso_decision1),
    .parity_errors (parity_errors)
  );

  // SISO 1 WRITE-BACK
  // Group j leaves the SISO as pairs 4j+3 down to 4j. Its channel group
  // pi(j) is recomputed from j, because pi(j) mod 512 = 31 j + 64 (j^2 mod 8)
  // and j^2 mod 8 takes only the values 0, 1 and 4.
  logic             siso_take;
  logic [3:1][11:0] collect;
  logic [7:0][5:0]  code_ext;
  logic [63:0]      siso_word;
  logic [8:0]       siso_index;
  logic [8:0]       siso_group;

  assign siso_take = siso_valid && pass == SISO1;

  always_ff @(posedge clk) begin
    if (siso_take) begin
      case (siso_pair[1:0])
        2'd1:    collect[1] <= {siso_ext1, siso_ext0};
        2'd2:    collect[2] <= {siso_ext1, siso_ext0};
        2'd3:    collect[3] <= {siso_ext1, siso_ext0};
        default: ;
      endcase
    end
  end

  assign code_ext = {collect, siso_ext1, siso_ext0};

  for (genvar s = 0; s < 8; s++) begin : gen_siso_word
    assign siso_word[8*s +: 8] = {2'b00, code_ext[(s+5)%8]};
  end

  assign siso_index = siso_pair[10:2];
  assign siso_group = {siso_index[3:0], 5'd0} - siso_index
                    + (siso_index[0] ? 9'd64 : siso_index[1] ? 9'd256 : 9'd0);

  // EXTRINSIC WRITES
  // A finished word waits in the write register for the next cycle without
  // an extrinsic read. Words arrive at least four cycles apart while reads
  // run, so one register is enough.
  logic        sova_take;
  logic        write_load;
  logic        write_pending;
  logic [55:0] sova_bits;
  logic [55:0] siso_bits;
  logic [55:0] write_bits;
  logic [8:0]  write_group;

  assign sova_take = sova_valid && sova_pass;
  assign write_load = sova_take || (siso_take && siso_pair[1:0] == 2'd0);
  assign write_now = write_pending && !ext_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (write_load) begin
      write_pending <= 1'b1;
    end else if (write_now) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      write_bits <= sova_take ? sova_bits : siso_bits;
      write_group <= sova_take ? sova_group : siso_group;
      write_final <= sova_take ? sova_done : siso_last;
    end
  end

  assign ext_ce[0] = (ext_read && !read_group[0]) || (write_now && !write_group[0]);
  assign ext_ce[1] = (ext_read && read_group[0]) || (write_now && write_group[0]);
  assign ext_we[0] = write_now && !write_group[0];
  assign ext_we[1] = write_now && write_group[0];
  assign ext_addr0 = ext_read ? read_group[8:1] : write_group[8:1];
  assign ext_addr1 = ext_addr0;
  // Bit 7 of every extrinsic byte is always 0, so it is not registered.
  // Synthesis turns a register that only loads 0 into a constant, and the
  // netlist would then differ from the RTL's power-up state.
  for (genvar s = 0; s < 8; s++) begin : gen_write_byte
    assign sova_bits[7*s +: 7] = sova_word[8*s +: 7];
    assign siso_bits[7*s +: 7] = siso_word[8*s +: 7];
    assign ext_wdata0[8*s +: 8] = {1'b0, write_bits[7*s +: 7]};
  end

  assign ext_wdata1 = ext_wdata0;

  // OUTPUT PACKING
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_first;
  logic        beat_last;

  idd_output_pack u_output_pack (
    .clk          (siso_clk),
    .rst          (rst),
    .start        (siso_first && pass == SISO2),
    .in_valid     (siso_valid && pass == SISO2),
    .in_position  (siso_pair[3:0]),
    .in_decision0 (siso_decision0),
    .in_decision1 (siso_decision1),
    .out_valid    (beat_valid),
    .out_data     (beat_data),
    .out_first    (beat_first),
    .out_last     (beat_last)
  );

  // The packer sits behind the SISO clock gate, so a beat is pushed only in
  // a cycle in which that clock runs.
  assign fifo_push = beat_valid && advance && pass == SISO2;
  assign final_push = fifo_push && beat_last;

  // OUTPUT FIFO AND PORT
  idd_output_fifo u_output_fifo (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (fifo_push),
    .push_data   (beat_data),
    .push_first  (beat_first),
    .push_last   (beat_last),
    .almost_full (fifo_almost_full),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_first   (dec_first),
    .dec_last    (dec_last),
    .dec_data    (dec_data)
  );

  assign dec_parity_errors = dec_last ? parity_errors : 9'd0;
  assign cw_parity = parity_errors;

  // CODEWORD STATUS
  logic busy;
  logic last_transfer;

  assign last_transfer = dec_valid && dec_ready && dec_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      cw_done <= 1'b0;
    end else begin
      if (pass == IDLE && cw_start) begin
        busy <= 1'b1;
      end else if (last_transfer) begin
        busy <= 1'b0;
      end
      cw_done <= last_transfer;
    end
  end

  assign decoder_busy = busy || cw_start;

endmodule

// Compute-side coefficient commit: holding set, active set and NEED_COMMIT.
module idd_apb_commit #(
  parameter int SET_BITS = 272
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                presetn,            // port, asynchronous
  input  logic                prst,               // pclk domain

  input  logic                commit_request,     // pclk domain
  input  logic [SET_BITS-1:0] staging_set,        // pclk domain, stable while requested
  output logic                commit_acknowledge,

  input  logic                decoder_busy,
  output logic [SET_BITS-1:0] active_set,
  output logic                need_commit
);

  // REQUEST SYNCHRONIZER
  logic request_sync;

  idd_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (commit_request),
    .q   (request_sync)
  );

  // REGISTER-FILE RESET SEEN
  // Until the register-file reset has acted since power-on, the request and
  // staging flops may hold power-up values, and that reset can act 30 ns after
  // the compute reset has ended. Requests are therefore taken only after this
  // side has seen the reset act and end. The presetn port itself closes them,
  // because a pclk flop cannot be trusted to do so before that reset acts.
  logic presetn_released;
  logic register_reset_acting;
  logic register_reset_seen;
  logic requests_open;

  idd_sync #(.WIDTH(1)) u_presetn_sync (
    .clk (clk),
    .d   (presetn),
    .q   (presetn_released)
  );

  idd_sync #(.WIDTH(1)) u_register_reset_sync (
    .clk (clk),
    .d   (prst),
    .q   (register_reset_acting)
  );

  always_ff @(posedge clk) begin
    if (~presetn_released) begin
      register_reset_seen <= 1'b0;
      requests_open <= 1'b0;
    end else begin
      if (register_reset_acting) begin
        register_reset_seen <= 1'b1;
      end

      if (register_reset_seen & ~register_reset_acting) begin
        requests_open <= 1'b1;
      end
    end
  end

  // COPY AND CHECK
  // The staging set is sampled on the synchronized request and kept only if
  // the request is still high three cycles later. A register-file reset
  // clears the request and the staging set together, and its falling edge
  // needs at most three cycles to reach request_sync, so a copy that a reset
  // may have torn is always discarded.
  logic       checking;
  logic [1:0] check_count;
  logic       holding_valid;  // acknowledged set waits for the commit point
  logic       copy;
  logic       check_done;
  logic       check_passed;
  logic       load;

  assign copy = ~rst & requests_open & request_sync & ~checking & ~commit_acknowledge & ~holding_valid;
  assign check_done = checking & (check_count == 2'd2);
  assign check_passed = check_done & request_sync;
  assign load = holding_valid & ~decoder_busy;

  always_ff @(posedge clk) begin
    if (copy) begin
      check_count <= 2'd0;
    end else if (checking) begin
      check_count <= check_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b0;
      commit_acknowledge <= 1'b0;
      holding_valid <= 1'b0;
    end else begin
      if (copy) begin
        checking <= 1'b1;
      end else if (check_done) begin
        checking <= 1'b0;
      end

      if (check_passed) begin
        commit_acknowledge <= 1'b1;
      end else if (~request_sync) begin
        commit_acknowledge <= 1'b0;
      end

      if (check_passed) begin
        holding_valid <= 1'b1;
      end else if (load) begin
        holding_valid <= 1'b0;
      end
    end
  end

  // NEED_COMMIT
  always_ff @(posedge clk) begin
    if (rst) begin
      need_commit <= 1'b1;
    end else if (load) begin
      need_commit <= 1'b0;
    end
  end

  // HOLDING AND ACTIVE SETS
  // Neither set has a reset, so their gates open only on a copy or a load.
  // Nothing reads the active set before the first commit after reset.
  logic                holding_clk;
  logic                active_clk;
  logic [SET_BITS-1:0] holding_set;

  idd_clock_gate u_holding_gate (
    .clk       (clk),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (holding_clk)
  );

  idd_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding_set <= staging_set;
  end

  always_ff @(posedge active_clk) begin
    active_set <= holding_set;
  end

endmodule

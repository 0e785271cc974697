// Compute-side status counters and their snapshot for the APB clock domain.
module idd_status_snapshot (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cw_done,
  input  logic [8:0]  cw_parity,
  input  logic        framing_error,

  output logic        status_request,
  input  logic        status_acknowledge,  // pclk domain
  output logic [15:0] snapshot_codewords,
  output logic [15:0] snapshot_framing_errors,
  output logic [8:0]  snapshot_parity,
  output logic        snapshot_done,
  output logic        snapshot_framing
);

  // COUNTERS AND EVENTS
  logic [15:0] codewords;
  logic [15:0] framing_errors;
  logic [8:0]  parity;
  logic        done_event;
  logic        framing_event;
  logic        load_snapshot;

  always_ff @(posedge clk) begin
    if (rst) begin
      codewords <= 16'd0;
      framing_errors <= 16'd0;
      parity <= 9'd0;
    end else begin
      if (cw_done) begin
        codewords <= codewords + 16'd1;
        parity <= cw_parity;
      end
      if (framing_error & (framing_errors != 16'hFFFF)) begin
        framing_errors <= framing_errors + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done_event <= 1'b0;
      framing_event <= 1'b0;
    end else if (load_snapshot) begin
      done_event <= cw_done;
      framing_event <= framing_error;
    end else begin
      done_event <= done_event | cw_done;
      framing_event <= framing_event | framing_error;
    end
  end

  // HANDSHAKE
  // After a reset the first request waits 31 cycles. An earlier request may
  // still be seen high on the APB side for up to three pclk cycles, and a new
  // snapshot loaded inside that time could be captured half-written.
  logic       acknowledge_sync;
  logic [4:0] settle_count;
  logic       settled;

  idd_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (clk),
    .d   (status_acknowledge),
    .q   (acknowledge_sync)
  );

  assign settled = &settle_count;
  assign load_snapshot = ~rst & settled & ~status_request & ~acknowledge_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 5'd0;
    end else if (~settled) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_request <= 1'b0;
    end else if (load_snapshot) begin
      status_request <= 1'b1;
    end else if (acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

  // SNAPSHOT
  // No reset: the APB side reads the snapshot only while the request is high.
  logic snapshot_clk;

  idd_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (load_snapshot),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_codewords <= codewords;
    snapshot_framing_errors <= framing_errors;
    snapshot_parity <= parity;
    snapshot_done <= done_event;
    snapshot_framing <= framing_event;
  end

endmodule

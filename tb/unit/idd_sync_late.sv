`timescale 1ns / 1ps

package idd_sync_late_counts;
  int resolved_late = 0;
  int changes_near_edge = 0;
  int instances = 0;
  int reported = 0;
endpackage

module idd_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  import idd_sync_late_counts::*;

  // A change less than 50 ps before the edge can resolve either way. The
  // window covers the D setup time of the LVT scan flop (SDFHx1, up to 40 ps
  // at TT) with some margin.
  localparam realtime WINDOW = 0.05;
  localparam int      LATE_EDGES = 1;

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] last_d;
  realtime          changed [WIDTH];
  int               hold [WIDTH];
  bit               catch_up [WIDTH];
  int unsigned      state;
  int               seed;
  int               late_count = 0;
  int               near_count = 0;
  int               change_count = 0;

  // SEED
  // Every instance draws from its own stream, seeded from +sync_seed and its
  // hierarchical name, so a run repeats exactly whatever the process order.
  initial begin
    string path;
    if (!$value$plusargs("sync_seed=%d", seed)) begin
      seed = 1;
    end
    path = $sformatf("%m");
    state = 32'd2166136261 ^ seed;
    for (int i = 0; i < path.len(); i++) begin
      state = (state ^ path[i]) * 32'd16777619;
    end
    if (state == 0) begin
      state = 32'd1;
    end
    for (int i = 0; i < WIDTH; i++) begin
      changed[i] = -1.0e9;
      hold[i] = 0;
      catch_up[i] = 1'b0;
    end
    instances = instances + 1;
  end

  function automatic bit coin();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[31];
  endfunction

  // CHANGE TIMES
  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== last_d[i]) begin
        changed[i] = $realtime;
        change_count = change_count + 1;
      end
    end
    last_d = d;
  end

  // FLOPS
  // A change in the same time step as the edge may not have been recorded
  // yet, so a d that differs from last_d counts as inside the window. A late
  // flop keeps only a known value, to avoid X that two flops would not show.
  // After a late edge the flop takes d at the next one, even if d has changed
  // again close to it, so no value reaches q more than one edge late.
  always @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      bit recent;
      recent = (d[i] !== last_d[i] && !$isunknown(last_d[i]))
             || ($realtime - changed[i] <= WINDOW);
      if (hold[i] > 0) begin
        hold[i] = hold[i] - 1;
      end else if (!catch_up[i] && recent && (d[i] ^ meta[i]) === 1'b1) begin
        near_count = near_count + 1;
        changes_near_edge = changes_near_edge + 1;
        if (coin()) begin
          late_count = late_count + 1;
          resolved_late = resolved_late + 1;
          hold[i] = LATE_EDGES - 1;
          catch_up[i] = 1'b1;
        end else begin
          meta[i] <= d[i];
        end
      end else begin
        meta[i] <= d[i];
        catch_up[i] = 1'b0;
      end
    end
    q <= meta;
  end

  // REPORT
  final begin
    $display("idd_sync_late %m: %0d late of %0d changes near an edge, %0d changes",
             late_count, near_count, change_count);
    reported = reported + 1;
    if (reported == instances) begin
      $display("idd_sync_late: %0d late resolutions of %0d changes near an edge in %0d synchronizers, sync_seed %0d",
               resolved_late, changes_near_edge, instances, seed);
      if (resolved_late == 0) begin
        $display("FAIL idd_sync_late: no synchronizer resolved late");
      end
    end
  end

endmodule

// Second register exchange and the reliability window along the ML path.
module idd_sova_update (
  input  logic                 clk,
  input  logic [2:0]           ml_state,           // s_m
  input  logic [7:0][1:0]      decision,           // d_m of every state
  input  logic [7:0][2:0][5:0] difference,         // loser differences of every state at step m
  input  logic                 flush,              // shift the window without an update
  input  logic [1:0]           fill_hard,          // bits entering the window on a flush step
  input  logic [1:0][5:0]      fill_reliability,   // values entering window positions 1 and 0, a cycle later
  output logic [1:0]           hard_out,           // window positions 47 and 46 after the update
  output logic [1:0][5:0]      reliability_out
);

  // Window position p holds bit k = 2m-2-p, so position 47 is the oldest.
  // Step m enters in one cycle and its reliabilities are updated in the next.
  localparam int WINDOW = 48;

  logic [7:0][45:0]        survivor;
  logic [3:0][WINDOW-1:0]  path;
  logic [1:0]              winner;
  logic [WINDOW-1:0]       winner_path;
  logic [2:0][WINDOW-1:0]  loser_path;

  logic [WINDOW-1:0]       hard_window;
  logic [2:0][WINDOW-1:0]  mask;
  logic [2:0][5:0]         delta;
  logic [WINDOW-1:0][5:0]  reliability;

  // REGISTER EXCHANGE
  for (genvar s = 0; s < 8; s++) begin : gen_exchange
    /* verilator lint_off UNUSEDSIGNAL */
    logic [45:0] chosen;          // the oldest two bits fall away
    /* verilator lint_on UNUSEDSIGNAL */

    assign chosen = survivor[2*decision[s] + s/4];

    always_ff @(posedge clk) begin
      survivor[s] <= {chosen[43:0], decision[s]};
    end
  end

  // PATHS OF THE ML STATE
  for (genvar j = 0; j < 4; j++) begin : gen_path
    assign path[j] = {survivor[2*j + ml_state[2]], 2'(j)};
  end

  assign winner = decision[ml_state];
  assign winner_path = path[winner];
  assign loser_path[0] = winner == 2'd0 ? path[1] : path[0];
  assign loser_path[1] = winner <= 2'd1 ? path[2] : path[1];
  assign loser_path[2] = winner <= 2'd2 ? path[3] : path[2];

  // On flush steps the path of step 2047 shifts out with no update.
  always_ff @(posedge clk) begin
    if (flush) begin
      hard_window <= {hard_window[WINDOW-3:0], fill_hard};
      mask <= '0;
    end else begin
      hard_window <= winner_path;
      for (int slot = 0; slot < 3; slot++) begin
        mask[slot] <= loser_path[slot] ^ winner_path;
      end
    end
    delta <= difference[ml_state];
  end

  // RELIABILITY WINDOW
  // The three deltas are ordered once per step. At each position the
  // smallest delta among the differing losers is then picked directly.
  logic delta_order01;
  logic delta_order02;
  logic delta_order12;

  assign delta_order01 = delta[0] <= delta[1];
  assign delta_order02 = delta[0] <= delta[2];
  assign delta_order12 = delta[1] <= delta[2];

  for (genvar p = 0; p < WINDOW; p++) begin : gen_position
    logic [5:0] shifted;
    logic [2:0] pick;
    logic [5:0] candidate;
    logic       lower;

    if (p >= 2) begin : gen_shift
      assign shifted = reliability[p-2];
    end else begin : gen_fill
      assign shifted = fill_reliability[p];
    end

    assign pick[0] = mask[0][p] & (~mask[1][p] | delta_order01) & (~mask[2][p] | delta_order02);
    assign pick[1] = mask[1][p] & (~mask[0][p] | ~delta_order01) & (~mask[2][p] | delta_order12);
    assign pick[2] = mask[2][p] & (~mask[0][p] | ~delta_order02) & (~mask[1][p] | ~delta_order12);
    assign candidate = ({6{pick[0]}} & delta[0]) | ({6{pick[1]}} & delta[1]) | ({6{pick[2]}} & delta[2]);
    assign lower = (|pick) && candidate < shifted;

    always_ff @(posedge clk) begin
      reliability[p] <= lower ? candidate : shifted;
    end
  end

  always_ff @(posedge clk) begin
    hard_out <= hard_window[WINDOW-1:WINDOW-2];
  end

  assign reliability_out = {reliability[WINDOW-1], reliability[WINDOW-2]};

endmodule

// Whitened error magnitudes of all radix-2 branches of one radix-4 step.
module idd_bmu_predict #(
  parameter int PATTERNS = 8
) (
  input  logic                  clk,
  // How much of the taps and of the older errors is read depends on PATTERNS.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            tap0,
  input  logic [7:0]            tap1,
  input  logic [39:0]           error0_back,     // e(2n-2), hypothesis h in [10h+9:10h]
  input  logic [39:0]           error1_back,     // e(2n-1)
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8*PATTERNS-1:0] a1,
  input  logic [8*PATTERNS-1:0] a2,
  input  logic [39:0]           error0,          // e(2n)
  input  logic [39:0]           error1,          // e(2n+1)
  input  logic                  history_clear,   // e(2n-2), e(2n-1) were cleared
  output logic [111:0]          magnitude_even,  // |w(2n, r)| in [7r+6:7r]
  output logic [111:0]          magnitude_odd    // |w(2n+1, r)|
);

  // Branch r and branch r mod PATTERNS share the pattern, so they differ only
  // in b(k-2) (at 4 patterns) and b(k-3) (at 4 and 8 patterns). Their errors
  // then differ by the constants 2*g0 and 2*g1, and the full product sum is
  // formed only for the PATTERNS base branches. The others add a constant.
  localparam bit B2_FREE = (PATTERNS == 4);
  localparam bit B3_FREE = (PATTERNS <= 8);

  // Sum of the four rows of -A*x is sum(rows) + sum(negate_j * 4^j) - 1024 * 85.
  localparam int ROW_BIAS = 1024 * 85;
  localparam logic [17:0] BASE_CONSTANT = 18'(31 - 2 * ROW_BIAS - 32768);
  localparam logic [17:0] STATIC_CONSTANT = 18'(-ROW_BIAS);

  // Row j of the radix-4 Booth product -A*x, with its sign bit inverted so
  // that no sign extension is needed. The bias goes into the constant.
  function automatic logic [17:0] booth_row(
    input logic       one,
    input logic       two,
    input logic       negate,
    input logic [9:0] x,
    input int         j
  );
    logic [10:0] select;
    logic [10:0] flipped;
    select = ({11{one}} & {x[9], x}) | ({11{two}} & {x, 1'b0});
    flipped = select ^ {11{negate}};
    return 18'({~flipped[10], flipped[9:0]}) << (2 * j);
  endfunction

  function automatic logic [17:0] negate_row(input logic [3:0] negate);
    return 18'({negate[3], 1'b0, negate[2], 1'b0, negate[1], 1'b0, negate[0]});
  endfunction

  // BOOTH DIGITS OF THE PREDICTOR TAPS
  // The digits and the offsets below come from the coefficient set, which
  // changes only while the decoder is idle. They are registered to cut the
  // paths from the register file, and they settle in the first two cycles of
  // a pass, before the first step reaches them.
  logic [3:0] a1_one_d [PATTERNS];
  logic [3:0] a1_two_d [PATTERNS];
  logic [3:0] a1_negate_d [PATTERNS];
  logic [3:0] a2_one_d [PATTERNS];
  logic [3:0] a2_two_d [PATTERNS];
  logic [3:0] a2_negate_d [PATTERNS];
  logic [3:0] a1_one [PATTERNS];
  logic [3:0] a1_two [PATTERNS];
  logic [3:0] a1_negate [PATTERNS];
  logic [3:0] a2_one [PATTERNS];
  logic [3:0] a2_two [PATTERNS];
  logic [3:0] a2_negate [PATTERNS];

  for (genvar p = 0; p < PATTERNS; p++) begin : g_digit
    logic [8:0] a1_padded;
    logic [8:0] a2_padded;

    assign a1_padded = {a1[8*p +: 8], 1'b0};
    assign a2_padded = {a2[8*p +: 8], 1'b0};

    for (genvar j = 0; j < 4; j++) begin : g_j
      assign a1_one_d[p][j] = a1_padded[2*j+1] ^ a1_padded[2*j];
      assign a1_two_d[p][j] = (a1_padded[2*j+2] & ~a1_padded[2*j+1] & ~a1_padded[2*j]) | (~a1_padded[2*j+2] & a1_padded[2*j+1] & a1_padded[2*j]);
      assign a1_negate_d[p][j] = ~a1_padded[2*j+2];
      assign a2_one_d[p][j] = a2_padded[2*j+1] ^ a2_padded[2*j];
      assign a2_two_d[p][j] = (a2_padded[2*j+2] & ~a2_padded[2*j+1] & ~a2_padded[2*j]) | (~a2_padded[2*j+2] & a2_padded[2*j+1] & a2_padded[2*j]);
      assign a2_negate_d[p][j] = ~a2_padded[2*j+2];
    end

    always_ff @(posedge clk) begin
      a1_one[p] <= a1_one_d[p];
      a1_two[p] <= a1_two_d[p];
      a1_negate[p] <= a1_negate_d[p];
      a2_one[p] <= a2_one_d[p];
      a2_two[p] <= a2_two_d[p];
      a2_negate[p] <= a2_negate_d[p];
    end
  end

  // STATIC OFFSETS
  // offset_full is D(r) - D(p). offset_a1 is its A1 part, which alone stays
  // valid for the odd bit at the first step. The products are formed from the
  // unregistered digits, so the sums at 4 patterns still settle one cycle
  // after the digits.
  // At 16 patterns every branch is a base branch and no offset is read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] offset_full [16];
  logic [17:0] offset_a1 [16];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < PATTERNS; p++) begin : g_static
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] a1_g1;   // 2*A1*g1
    logic [17:0] a2_g0;   // 2*A2*g0
    logic [17:0] a2_g1;   // 2*A2*g1
    /* verilator lint_on UNUSEDSIGNAL */

    if (B2_FREE) begin : g_b2
      logic [9:0]  tap0_negated;
      logic [9:0]  tap1_negated;
      logic [17:0] a1_g1_half;
      logic [17:0] a2_g0_half;

      assign tap0_negated = -10'($signed(tap0));
      assign tap1_negated = -10'($signed(tap1));

      always_comb begin
        a1_g1_half = STATIC_CONSTANT + negate_row(a1_negate_d[p]);
        a2_g0_half = STATIC_CONSTANT + negate_row(a2_negate_d[p]);
        for (int j = 0; j < 4; j++) begin
          a1_g1_half = a1_g1_half + booth_row(a1_one_d[p][j], a1_two_d[p][j], a1_negate_d[p][j], tap1_negated, j);
          a2_g0_half = a2_g0_half + booth_row(a2_one_d[p][j], a2_two_d[p][j], a2_negate_d[p][j], tap0_negated, j);
        end
      end

      always_ff @(posedge clk) begin
        a1_g1 <= {a1_g1_half[16:0], 1'b0};
        a2_g0 <= {a2_g0_half[16:0], 1'b0};
      end
    end else begin : g_b2_fixed
      assign a1_g1 = '0;
      assign a2_g0 = '0;
    end

    if (B3_FREE) begin : g_b3
      logic [9:0]  tap1_negated;
      logic [17:0] a2_g1_half;

      assign tap1_negated = -10'($signed(tap1));

      always_comb begin
        a2_g1_half = STATIC_CONSTANT + negate_row(a2_negate_d[p]);
        for (int j = 0; j < 4; j++) begin
          a2_g1_half = a2_g1_half + booth_row(a2_one_d[p][j], a2_two_d[p][j], a2_negate_d[p][j], tap1_negated, j);
        end
      end

      always_ff @(posedge clk) begin
        a2_g1 <= {a2_g1_half[16:0], 1'b0};
      end
    end else begin : g_b3_fixed
      assign a2_g1 = '0;
    end

    for (genvar free = 0; free < 16 / PATTERNS; free++) begin : g_branch
      localparam int R = p + PATTERNS * free;
      localparam bit B2 = B2_FREE && R[2];
      localparam bit B3 = B3_FREE && R[3];

      if (B2) begin : g_a1
        assign offset_a1[R] = a1_g1;

        always_ff @(posedge clk) begin
          offset_full[R] <= a1_g1 + a2_g0 + ({18{B3}} & a2_g1);
        end
      end else if (B3) begin : g_a2
        assign offset_a1[R] = '0;
        assign offset_full[R] = a2_g1;
      end else begin : g_base
        assign offset_a1[R] = '0;
        assign offset_full[R] = '0;
      end
    end
  end

  // BASE BRANCH SUMS
  // D = 64*e0 - A1*e1 - A2*e2 + 31 so that floor(D / 64) = e0 - prd.
  logic [17:0] base_even_d [PATTERNS];
  logic [17:0] base_odd_d [PATTERNS];

  for (genvar p = 0; p < PATTERNS; p++) begin : g_base_sum
    localparam int H0 = p & 3;
    localparam int H1 = (p >> 1) & 3;
    localparam int H2 = (p >> 2) & 3;

    always_comb begin
      logic [9:0] now_even;
      logic [9:0] now_odd;
      now_even = error0[10*H0 +: 10];
      now_odd = error1[10*H0 +: 10];
      base_even_d[p] = BASE_CONSTANT + (18'({~now_even[9], now_even[8:0]}) << 6);
      base_odd_d[p] = BASE_CONSTANT + (18'({~now_odd[9], now_odd[8:0]}) << 6);
      base_even_d[p] = base_even_d[p] + negate_row(a1_negate[p]) + negate_row(a2_negate[p]);
      base_odd_d[p] = base_odd_d[p] + negate_row(a1_negate[p]) + negate_row(a2_negate[p]);
      for (int j = 0; j < 4; j++) begin
        base_even_d[p] = base_even_d[p] + booth_row(a1_one[p][j], a1_two[p][j], a1_negate[p][j], error1_back[10*H1 +: 10], j);
        base_even_d[p] = base_even_d[p] + booth_row(a2_one[p][j], a2_two[p][j], a2_negate[p][j], error0_back[10*H2 +: 10], j);
        base_odd_d[p] = base_odd_d[p] + booth_row(a1_one[p][j], a1_two[p][j], a1_negate[p][j], error0[10*H1 +: 10], j);
        base_odd_d[p] = base_odd_d[p] + booth_row(a2_one[p][j], a2_two[p][j], a2_negate[p][j], error1_back[10*H2 +: 10], j);
      end
    end
  end

  logic [17:0] base_even [PATTERNS];
  logic [17:0] base_odd [PATTERNS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic        clear;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    for (int p = 0; p < PATTERNS; p++) begin
      base_even[p] <= base_even_d[p];
      base_odd[p] <= base_odd_d[p];
    end
    clear <= history_clear;
  end

  // BRANCH SUMS AND MAGNITUDE
  // At the first step e(2n-2) and e(2n-1) are zero for every hypothesis, so
  // the offsets that stem from them are dropped.
  logic [111:0] magnitude_even_d;
  logic [111:0] magnitude_odd_d;

  for (genvar r = 0; r < 16; r++) begin : g_branch
    logic [11:0] whitened_even;
    logic [11:0] whitened_odd;

    if (r < PATTERNS) begin : g_base
      assign whitened_even = base_even[r][17:6];
      assign whitened_odd = base_odd[r][17:6];
    end else begin : g_offset
      assign whitened_even = 12'((base_even[r % PATTERNS] + (clear ? 18'd0 : offset_full[r])) >> 6);
      assign whitened_odd = 12'((base_odd[r % PATTERNS] + (clear ? offset_a1[r] : offset_full[r])) >> 6);
    end

    idd_bmu_clamp u_clamp_even (
      .whitened  (whitened_even),
      .magnitude (magnitude_even_d[7*r +: 7])
    );

    idd_bmu_clamp u_clamp_odd (
      .whitened  (whitened_odd),
      .magnitude (magnitude_odd_d[7*r +: 7])
    );
  end

  always_ff @(posedge clk) begin
    magnitude_even <= magnitude_even_d;
    magnitude_odd <= magnitude_odd_d;
  end

endmodule

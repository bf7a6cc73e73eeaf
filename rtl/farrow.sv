// Six-tap cubic Farrow interpolator on eight time-shared multipliers, one sample in three cycles.
module farrow (
  input  logic               clk,
  input  logic               rst,

  input  logic               mu_valid,
  input  logic [15:0]        mu,
  input  logic               taps_valid,   // exactly 10 cycles after mu_valid
  input  logic signed [11:0] tap_i [6],
  input  logic signed [11:0] tap_q [6],

  output logic signed [15:0] y_i,          // 18 to 20 cycles after mu_valid
  output logic signed [15:0] y_q
);

  `include "farrow_coeffs.svh"

  // COEFFICIENT CHECKS
  // Only rows 0 to 2 are multiplied, and the products of rows 3 to 5 follow
  // by symmetry. The constant terms need none and are taken from every row.
  // Every h_k is carried in 18 bits, which the bound below guarantees.
  function automatic int magnitude(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int coefficient_faults();
    int faults = 0;
    for (int k = 0; k < 3; k++) begin
      for (int m = 1; m < 4; m++)
        if (int'(FARROW_COEFF[5-k][m]) != ((m % 2 == 1) ? -int'(FARROW_COEFF[k][m]) : int'(FARROW_COEFF[k][m])))
          faults++;
    end
    for (int k = 0; k < 6; k++)
      if (8 * magnitude(int'(FARROW_COEFF[k][0])) + 4 * magnitude(int'(FARROW_COEFF[k][1])) +
          2 * magnitude(int'(FARROW_COEFF[k][2])) + magnitude(int'(FARROW_COEFF[k][3])) + 12 >= 2 ** 20)
        faults++;
    return faults;
  endfunction

  localparam int COEFFICIENT_FAULTS = coefficient_faults();
  if (COEFFICIENT_FAULTS != 0) begin : g_coefficient_fault
    $fatal(1, "farrow: %0d coefficients break symmetry or the 18-bit bound on h", COEFFICIENT_FAULTS);
  end

  // PHASE
  // Phase 0 is the cycle of mu_valid; every multiplier operand below is
  // chosen one cycle before its multiply by this count.
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (rst)           phase <= '0;
    else if (mu_valid) phase <= 2'd1;
    else               phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
  end

  // POWERS OF T
  logic signed [17:0] t1, t1_late, t2, t3;
  logic signed [17:0] power_a, power_b;
  logic signed [35:0] power_product;

  always_ff @(posedge clk) begin
    if (mu_valid) t1 <= 18'($signed({1'b0, mu}) - 32768);
    if (phase == 2'd0) t1_late <= t1;

    case (phase)
      2'd1:    begin power_a <= t1; power_b <= t1;      end
      2'd2:    begin power_a <= t2; power_b <= t1_late; end
      default: begin power_a <= '0; power_b <= '0;      end
    endcase
    power_product <= power_a * power_b;

    if (phase == 2'd0) t2 <= 18'((power_product + 36'sd32768) >>> 16);
    if (phase == 2'd1) t3 <= 18'((power_product + 36'sd32768) >>> 16);
  end

  // TAP WEIGHTS
  // One multiplier per symmetric pair. rnd(-p) is taken from p itself,
  // because negating a rounded product differs from it at exact halves.
  logic signed [17:0] weight_a [3], weight_b [3];
  logic signed [35:0] weight_product [3];
  logic signed [19:0] sum1_near [3], sum1_far [3], sum2_near [3], sum2_far [3];
  logic signed [19:0] sum2_near_late [3], sum2_far_late [3];
  logic signed [17:0] h [6];

  // base + rnd(p, 16) and base + rnd(-p, 16) with the rounding as the carry
  // into one adder: rnd(-p) = -(floor(p / 2^16) + 1) when p mod 2^16 > 2^15.
  function automatic logic signed [19:0] add_rounded(logic signed [19:0] base, logic signed [35:0] p);
    return 20'(({base, 1'b1} + {20'(p >>> 16), p[15]}) >> 1);
  endfunction

  function automatic logic signed [19:0] add_rounded_negated(logic signed [19:0] base,
                                                             logic signed [35:0] p);
    return 20'(({base, 1'b1} + {~20'(p >>> 16), !(p[15] && p[14:0] != '0)}) >> 1);
  endfunction

  for (genvar k = 0; k < 3; k++) begin : g_weight
    always_ff @(posedge clk) begin
      case (phase)
        2'd0:    begin weight_a[k] <= FARROW_COEFF[k][1]; weight_b[k] <= t1; end
        2'd1:    begin weight_a[k] <= FARROW_COEFF[k][2]; weight_b[k] <= t2; end
        default: begin weight_a[k] <= FARROW_COEFF[k][3]; weight_b[k] <= t3; end
      endcase
      weight_product[k] <= weight_a[k] * weight_b[k];

      if (phase == 2'd2) begin
        sum1_near[k] <= add_rounded(20'(FARROW_COEFF[k][0]), weight_product[k]);
        sum1_far[k]  <= add_rounded_negated(20'(FARROW_COEFF[5 - k][0]), weight_product[k]);
      end
      if (phase == 2'd0) begin
        sum2_near[k]      <= add_rounded(sum1_near[k], weight_product[k]);
        sum2_far[k]       <= add_rounded(sum1_far[k], weight_product[k]);
        sum2_near_late[k] <= sum2_near[k];
        sum2_far_late[k]  <= sum2_far[k];
      end
      if (phase == 2'd1) begin
        h[k]     <= 18'(add_rounded(sum2_near_late[k], weight_product[k]));
        h[5 - k] <= 18'(add_rounded_negated(sum2_far_late[k], weight_product[k]));
      end
    end
  end

  // FIR
  // Pairs (0,5), (1,4) and (2,3) in successive cycles, I and Q together.
  logic signed [11:0] x_i [6], x_q [6];
  logic signed [17:0] fir_h [4];
  logic signed [17:0] fir_x [4];
  logic signed [35:0] fir_product [4];
  logic signed [31:0] pair_i, pair_q;
  logic signed [33:0] acc_i, acc_q;

  always_ff @(posedge clk) begin
    if (taps_valid) begin
      x_i <= tap_i;
      x_q <= tap_q;
    end

    fir_h[0] <= h[pair_near(phase)];
    fir_h[1] <= h[5 - pair_near(phase)];
    fir_h[2] <= h[pair_near(phase)];
    fir_h[3] <= h[5 - pair_near(phase)];
    fir_x[0] <= 18'(x_i[pair_near(phase)]);
    fir_x[1] <= 18'(x_i[5 - pair_near(phase)]);
    fir_x[2] <= 18'(x_q[pair_near(phase)]);
    fir_x[3] <= 18'(x_q[5 - pair_near(phase)]);
    for (int j = 0; j < 4; j++) fir_product[j] <= fir_h[j] * fir_x[j];

    pair_i <= 32'(fir_product[0]) + 32'(fir_product[1]);
    pair_q <= 32'(fir_product[2]) + 32'(fir_product[3]);

    // the rounding half of rnd(acc, 11) is the accumulator's start value
    if (phase == 2'd2) begin
      acc_i <= 34'sd1024 + 34'(pair_i);
      acc_q <= 34'sd1024 + 34'(pair_q);
    end else begin
      acc_i <= acc_i + 34'(pair_i);
      acc_q <= acc_q + 34'(pair_q);
    end

    if (phase == 2'd2) begin
      y_i <= saturate16(acc_i >>> 11);
      y_q <= saturate16(acc_q >>> 11);
    end
  end

  function automatic int pair_near(logic [1:0] at_phase);
    return (at_phase == 2'd2) ? 0 : (at_phase == 2'd0) ? 1 : 2;
  endfunction

  function automatic logic signed [15:0] saturate16(logic signed [33:0] value);
    if (value > 34'sd32767)       return 16'sh7fff;
    else if (value < -34'sd32768) return 16'sh8000;
    else                          return 16'(value);
  endfunction

endmodule

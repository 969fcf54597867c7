// -----------------------------------------------------------------------------
// cre_fp32_add.sv : three-stage IEEE 754 binary32 adder
// -----------------------------------------------------------------------------

module cre_fp32_add (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  stage_en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  localparam logic [31:0] CANONICAL_NAN = 32'h7FC0_0000;

  // ===========================================================================
  // A1: magnitude compare, swap, alignment shift with sticky
  // ===========================================================================

  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [7:0]  a_exponent_effective;
  logic [7:0]  b_exponent_effective;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic        a_larger;
  logic [7:0]  difference_ab;
  logic [7:0]  difference_ba;
  logic [4:0]  shift_ab;
  logic [4:0]  shift_ba;
  logic [4:0]  align_shift;
  logic [23:0] small_significand;
  logic [26:0] align_input;
  logic [26:0] align_16;
  logic [26:0] align_8;
  logic [26:0] align_4;
  logic [26:0] align_2;
  logic [26:0] align_1;
  logic        sticky_16;
  logic        sticky_8;
  logic        sticky_4;
  logic        sticky_2;
  logic        sticky_1;

  logic        a1_nan_next;
  logic        a1_inf_next;
  logic        a1_sign_next;
  logic        a1_zero_sign_next;
  logic        a1_subtract_next;
  logic [7:0]  a1_exponent_next;
  logic [23:0] a1_big_next;
  logic [26:0] a1_small_next;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];

  assign a_exponent_effective = (a_exponent == 8'h00) ? 8'h01 : a_exponent;
  assign b_exponent_effective = (b_exponent == 8'h00) ? 8'h01 : b_exponent;

  assign a_significand = {a_exponent != 8'h00, a[22:0]};
  assign b_significand = {b_exponent != 8'h00, b[22:0]};

  // Special operands
  assign a_nan = (a_exponent == 8'hFF) && (a[22:0] != 23'h0);
  assign b_nan = (b_exponent == 8'hFF) && (b[22:0] != 23'h0);
  assign a_inf = (a_exponent == 8'hFF) && (a[22:0] == 23'h0);
  assign b_inf = (b_exponent == 8'hFF) && (b[22:0] == 23'h0);

  assign a1_nan_next = a_nan || b_nan || (a_inf && b_inf && (a[31] != b[31]));
  assign a1_inf_next = a_inf || b_inf;

  // Magnitude order, exponent differences in parallel
  assign a_larger = (a[30:0] >= b[30:0]);

  assign difference_ab = a_exponent_effective - b_exponent_effective;
  assign difference_ba = b_exponent_effective - a_exponent_effective;

  assign shift_ab = (difference_ab[7:5] != 3'h0) ? 5'd31 : difference_ab[4:0];
  assign shift_ba = (difference_ba[7:5] != 3'h0) ? 5'd31 : difference_ba[4:0];

  // Swap
  assign a1_sign_next      = a_larger ? a[31] : b[31];
  assign a1_exponent_next  = a_larger ? a_exponent_effective : b_exponent_effective;
  assign a1_big_next       = a_larger ? a_significand : b_significand;
  assign small_significand = a_larger ? b_significand : a_significand;
  assign align_shift       = a_larger ? shift_ab : shift_ba;

  assign a1_zero_sign_next = a[31] && b[31];
  assign a1_subtract_next  = a[31] != b[31];

  // Alignment shifter, bits shifted out collected into the sticky bit
  assign align_input = {small_significand, 3'b000};

  assign align_16  = align_shift[4] ? {16'h0, align_input[26:16]} : align_input;
  assign sticky_16 = align_shift[4] && (align_input[15:0] != 16'h0);

  assign align_8  = align_shift[3] ? {8'h0, align_16[26:8]} : align_16;
  assign sticky_8 = sticky_16 || (align_shift[3] && (align_16[7:0] != 8'h0));

  assign align_4  = align_shift[2] ? {4'h0, align_8[26:4]} : align_8;
  assign sticky_4 = sticky_8 || (align_shift[2] && (align_8[3:0] != 4'h0));

  assign align_2  = align_shift[1] ? {2'h0, align_4[26:2]} : align_4;
  assign sticky_2 = sticky_4 || (align_shift[1] && (align_4[1:0] != 2'h0));

  assign align_1  = align_shift[0] ? {1'h0, align_2[26:1]} : align_2;
  assign sticky_1 = sticky_2 || (align_shift[0] && align_2[0]);

  assign a1_small_next = {align_1[26:1], align_1[0] || sticky_1};

  // A1 registers
  logic        a1_clk;
  logic        a1_nan;
  logic        a1_inf;
  logic        a1_sign;
  logic        a1_zero_sign;
  logic        a1_subtract;
  logic [7:0]  a1_exponent;
  logic [23:0] a1_big;
  logic [26:0] a1_small;

  cre_clock_gate u_a1_gate (
    .clk       (clk),
    .enable    (stage_en[0]),
    .scan_en   (scan_en),
    .gated_clk (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_nan       <= a1_nan_next;
    a1_inf       <= a1_inf_next;
    a1_sign      <= a1_sign_next;
    a1_zero_sign <= a1_zero_sign_next;
    a1_subtract  <= a1_subtract_next;
    a1_exponent  <= a1_exponent_next;
    a1_big       <= a1_big_next;
    a1_small     <= a1_small_next;
  end

  // ===========================================================================
  // A2: add or subtract, leading-zero count
  // ===========================================================================

  logic [27:0] big_extended;
  logic [27:0] small_extended;
  logic [27:0] a2_total_next;
  logic [27:0] normalize_limit;
  logic [31:0] count_input;
  logic        count_valid [0:5][0:31];
  logic [4:0]  count_value [0:5][0:31];
  logic [4:0]  a2_count_next;

  assign big_extended   = {1'b0, a1_big, 3'b000};
  assign small_extended = {1'b0, a1_small} ^ {28{a1_subtract}};

  // The larger magnitude is on the left, so a difference is never negative
  assign a2_total_next = big_extended + small_extended + {27'h0, a1_subtract};

  // A marker bit at 27 - exponent stops the count where the result becomes
  // subnormal, so the normalizing shift never takes the exponent below 1.
  assign normalize_limit = 28'h800_0000 >> a1_exponent;

  // Leading-zero count tree, padded with ones below bit 0
  assign count_input = {a2_total_next | normalize_limit, 4'hF};

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      count_valid[0][index] = count_input[index];
      count_value[0][index] = 5'h0;
    end
    for (int level = 1; level < 6; level++) begin
      for (int index = 0; index < 32; index++) begin
        if (index < (32 >> level)) begin
          count_valid[level][index] = count_valid[level - 1][2 * index + 1] | count_valid[level - 1][2 * index];
          if (count_valid[level - 1][2 * index + 1]) begin
            count_value[level][index] = count_value[level - 1][2 * index + 1];
          end else begin
            count_value[level][index] = count_value[level - 1][2 * index] | (5'h1 << (level - 1));
          end
        end else begin
          count_valid[level][index] = 1'b0;
          count_value[level][index] = 5'h0;
        end
      end
    end
  end

  assign a2_count_next = count_value[5][0];

  // A2 registers
  logic        a2_clk;
  logic        a2_nan;
  logic        a2_inf;
  logic        a2_sign;
  logic        a2_zero_sign;
  logic [7:0]  a2_exponent;
  logic [27:0] a2_total;
  logic [4:0]  a2_count;

  cre_clock_gate u_a2_gate (
    .clk       (clk),
    .enable    (stage_en[1]),
    .scan_en   (scan_en),
    .gated_clk (a2_clk)
  );

  always_ff @(posedge a2_clk) begin
    a2_nan       <= a1_nan;
    a2_inf       <= a1_inf;
    a2_sign      <= a1_sign;
    a2_zero_sign <= a1_zero_sign;
    a2_exponent  <= a1_exponent;
    a2_total     <= a2_total_next;
    a2_count     <= a2_count_next;
  end

  // ===========================================================================
  // A3: normalize, round to nearest even, special results
  // ===========================================================================

  logic [27:0] normalized;
  logic [7:0]  exponent_base;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [31:0] rounded;
  logic        overflow;
  logic        total_zero;
  logic [31:0] a3_sum_next;

  // The leading one lands in bit 27 for both a carry-out and a left shift
  assign normalized = a2_total << a2_count;

  // The hidden bit adds 1 back into the exponent, and is 0 for a subnormal
  assign exponent_base = a2_exponent - {3'h0, a2_count};

  assign guard    = normalized[3];
  assign sticky   = |normalized[2:0];
  assign round_up = guard && (sticky || normalized[4]);

  assign rounded  = {1'b0, exponent_base, 23'h0} + {8'h0, normalized[27:4]} + {31'h0, round_up};
  assign overflow = (rounded[31:23] >= 9'h0FF);

  assign total_zero = (a2_total == 28'h0);

  always_comb begin
    if (a2_nan) begin
      a3_sum_next = CANONICAL_NAN;
    end else if (a2_inf || overflow) begin
      a3_sum_next = {a2_sign, 8'hFF, 23'h0};
    end else if (total_zero) begin
      a3_sum_next = {a2_zero_sign, 31'h0};
    end else begin
      a3_sum_next = {a2_sign, rounded[30:0]};
    end
  end

  // A3 register
  logic a3_clk;

  cre_clock_gate u_a3_gate (
    .clk       (clk),
    .enable    (stage_en[2]),
    .scan_en   (scan_en),
    .gated_clk (a3_clk)
  );

  always_ff @(posedge a3_clk) begin
    sum <= a3_sum_next;
  end

endmodule

// -----------------------------------------------------------------------------
// cre_round.sv : FP32 to BF16, E4M3 or E5M2 rounding
// -----------------------------------------------------------------------------

module cre_round (
  input  logic [31:0] value,
  input  logic [1:0]  format,
  output logic [15:0] result
);

  logic        sign;
  logic [7:0]  exponent;
  logic [23:0] significand;
  logic        nan;

  assign sign        = value[31];
  assign exponent    = value[30:23];
  assign significand = {exponent != 8'h00, value[22:0]};
  assign nan         = (exponent == 8'hFF) && (value[22:0] != 23'h0);

  // ===========================================================================
  // BF16
  // ===========================================================================

  logic        bf16_round_up;
  logic [14:0] bf16_magnitude;
  logic [15:0] bf16_result;

  assign bf16_round_up  = value[15] && ((value[14:0] != 15'h0) || value[16]);
  assign bf16_magnitude = value[30:16] + {14'h0, bf16_round_up};
  assign bf16_result    = nan ? 16'h7FC0 : {sign, bf16_magnitude};

  // ===========================================================================
  // FP8, one denormalizing shifter for both formats
  // ===========================================================================

  logic        e4m3;
  logic [7:0]  normal_threshold;
  logic [7:0]  underflow_distance;
  logic        subnormal;
  logic [2:0]  denormal_shift;
  logic [4:0]  fp8_exponent;
  logic [23:0] shift_4;
  logic [23:0] shift_2;
  logic [22:0] denormalized;
  logic        sticky_4;
  logic        sticky_2;
  logic        denormal_sticky;

  assign e4m3 = (format == 2'd1);

  // Smallest FP32 exponent that is still normal in the target format
  assign normal_threshold   = e4m3 ? 8'd121 : 8'd113;
  assign underflow_distance = normal_threshold - exponent;
  assign subnormal          = (exponent < normal_threshold);

  // Five or more places leave nothing above the guard bit, so 7 stands for any larger shift
  always_comb begin
    if (!subnormal) begin
      denormal_shift = 3'd0;
    end else if (underflow_distance > 8'd7) begin
      denormal_shift = 3'd7;
    end else begin
      denormal_shift = underflow_distance[2:0];
    end
  end

  // Low five bits of the FP32 exponent minus 120 or 112
  assign fp8_exponent = exponent[4:0] - (e4m3 ? 5'd24 : 5'd16);

  assign shift_4  = denormal_shift[2] ? {4'h0, significand[23:4]} : significand;
  assign sticky_4 = denormal_shift[2] && (significand[3:0] != 4'h0);

  assign shift_2  = denormal_shift[1] ? {2'h0, shift_4[23:2]} : shift_4;
  assign sticky_2 = sticky_4 || (denormal_shift[1] && (shift_4[1:0] != 2'h0));

  assign denormalized    = denormal_shift[0] ? shift_2[23:1] : shift_2[22:0];
  assign denormal_sticky = sticky_2 || (denormal_shift[0] && shift_2[0]);

  // ===========================================================================
  // E4M3: saturate at 448
  // ===========================================================================

  logic [6:0] e4m3_code;
  logic       e4m3_round_up;
  logic [7:0] e4m3_rounded;
  logic       e4m3_saturate;
  logic [7:0] e4m3_result;

  assign e4m3_code     = {subnormal ? 4'h0 : fp8_exponent[3:0], denormalized[22:20]};
  assign e4m3_round_up = denormalized[19] && ((denormalized[18:0] != 19'h0) || denormal_sticky || denormalized[20]);
  assign e4m3_rounded  = {1'b0, e4m3_code} + {7'h0, e4m3_round_up};
  assign e4m3_saturate = (exponent > 8'd135) || (e4m3_rounded > 8'h7E);

  always_comb begin
    if (nan) begin
      e4m3_result = 8'h7F;
    end else if (e4m3_saturate) begin
      e4m3_result = {sign, 7'h7E};
    end else begin
      e4m3_result = {sign, e4m3_rounded[6:0]};
    end
  end

  // ===========================================================================
  // E5M2: overflow to infinity
  // ===========================================================================

  logic [6:0] e5m2_code;
  logic       e5m2_round_up;
  logic [7:0] e5m2_rounded;
  logic       e5m2_overflow;
  logic [7:0] e5m2_result;

  assign e5m2_code     = {subnormal ? 5'h00 : fp8_exponent[4:0], denormalized[22:21]};
  assign e5m2_round_up = denormalized[20] && ((denormalized[19:0] != 20'h0) || denormal_sticky || denormalized[21]);
  assign e5m2_rounded  = {1'b0, e5m2_code} + {7'h0, e5m2_round_up};
  assign e5m2_overflow = (exponent > 8'd142) || (e5m2_rounded > 8'h7B);

  always_comb begin
    if (nan) begin
      e5m2_result = 8'h7E;
    end else if (e5m2_overflow) begin
      e5m2_result = {sign, 7'h7C};
    end else begin
      e5m2_result = {sign, e5m2_rounded[6:0]};
    end
  end

  // Format select
  always_comb begin
    case (format)
      2'd1:    result = {8'h00, e4m3_result};
      2'd2:    result = {8'h00, e5m2_result};
      default: result = bf16_result;
    endcase
  end

endmodule

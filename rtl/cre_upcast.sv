// -----------------------------------------------------------------------------
// cre_upcast.sv : exact BF16, E4M3 and E5M2 to FP32 conversion
// -----------------------------------------------------------------------------

module cre_upcast (
  input  logic [15:0] element,
  input  logic [1:0]  format,
  output logic [15:0] value_high
);

  // Every result has a zero low half, so only the upper half leaves the module

  localparam logic [15:0] CANONICAL_NAN = 16'h7FC0;

  logic        e4m3_sign;
  logic [3:0]  e4m3_exponent;
  logic [2:0]  e4m3_mantissa;
  logic [7:0]  e4m3_biased;
  logic [15:0] e4m3_value;

  logic        e5m2_sign;
  logic [4:0]  e5m2_exponent;
  logic [1:0]  e5m2_mantissa;
  logic [7:0]  e5m2_biased;
  logic [15:0] e5m2_value;

  assign e4m3_sign     = element[7];
  assign e4m3_exponent = element[6:3];
  assign e4m3_mantissa = element[2:0];

  assign e5m2_sign     = element[7];
  assign e5m2_exponent = element[6:2];
  assign e5m2_mantissa = element[1:0];

  // Rebias to FP32
  assign e4m3_biased = {4'h0, e4m3_exponent} + 8'd120;
  assign e5m2_biased = {3'h0, e5m2_exponent} + 8'd112;

  // E4M3: bias 7, subnormals normalized by their leading one
  always_comb begin
    if (e4m3_exponent == 4'hF && e4m3_mantissa == 3'h7) begin
      e4m3_value = CANONICAL_NAN;
    end else if (e4m3_exponent != 4'h0) begin
      e4m3_value = {e4m3_sign, e4m3_biased, e4m3_mantissa, 4'h0};
    end else if (e4m3_mantissa[2]) begin
      e4m3_value = {e4m3_sign, 8'd120, e4m3_mantissa[1:0], 5'h0};
    end else if (e4m3_mantissa[1]) begin
      e4m3_value = {e4m3_sign, 8'd119, e4m3_mantissa[0], 6'h0};
    end else if (e4m3_mantissa[0]) begin
      e4m3_value = {e4m3_sign, 8'd118, 7'h0};
    end else begin
      e4m3_value = {e4m3_sign, 15'h0};
    end
  end

  // E5M2: bias 15, infinities kept
  always_comb begin
    if (e5m2_exponent == 5'h1F && e5m2_mantissa != 2'h0) begin
      e5m2_value = CANONICAL_NAN;
    end else if (e5m2_exponent == 5'h1F) begin
      e5m2_value = {e5m2_sign, 8'hFF, 7'h0};
    end else if (e5m2_exponent != 5'h0) begin
      e5m2_value = {e5m2_sign, e5m2_biased, e5m2_mantissa, 5'h0};
    end else if (e5m2_mantissa[1]) begin
      e5m2_value = {e5m2_sign, 8'd112, e5m2_mantissa[0], 6'h0};
    end else if (e5m2_mantissa[0]) begin
      e5m2_value = {e5m2_sign, 8'd111, 7'h0};
    end else begin
      e5m2_value = {e5m2_sign, 15'h0};
    end
  end

  // Format select
  always_comb begin
    case (format)
      2'd1:    value_high = e4m3_value;
      2'd2:    value_high = e5m2_value;
      default: value_high = element;
    endcase
  end

endmodule

// ============================================================================
// kvg_slice_convert_lane.sv  E4M3 element times E8M0 scale to BF16
// ============================================================================

module kvg_slice_convert_lane (
  input  logic [7:0]  element,
  input  logic [7:0]  scale,
  input  logic        zero,
  output logic [15:0] result
);

  logic       sign;
  logic [3:0] exponent;
  logic [2:0] mantissa;
  logic       not_a_number;
  logic       zero_element;
  logic [5:0] offset;
  logic [6:0] fraction;
  logic [9:0] biased;
  logic       overflow;
  logic       underflow;

  assign sign     = element[7];
  assign exponent = element[6:3];
  assign mantissa = element[2:0];

  assign not_a_number = scale == 8'hFF || (exponent == 4'hF && mantissa == 3'h7);
  assign zero_element = exponent == 4'h0 && mantissa == 3'h0;

  // Unbiased exponent of the element (two's complement) and its fraction.
  // A subnormal is normalised on its leading one.
  always_comb begin
    if (exponent != 4'h0) begin
      offset   = {2'b00, exponent} - 6'd7;
      fraction = {mantissa, 4'b0000};
    end else if (mantissa[2]) begin
      offset   = 6'b111001;
      fraction = {mantissa[1:0], 5'b00000};
    end else if (mantissa[1]) begin
      offset   = 6'b111000;
      fraction = {mantissa[0], 6'b000000};
    end else begin
      offset   = 6'b110111;
      fraction = 7'b0000000;
    end
  end

  // Biased BF16 exponent, from -9 to 262 in two's complement
  assign biased    = {2'b00, scale} + {{4{offset[5]}}, offset};
  assign overflow  = !biased[9] && (biased[8] || biased[7:0] == 8'hFF);
  assign underflow = biased[9] || biased == 10'd0;

  always_comb begin
    if (zero)
      result = 16'h0000;
    else if (not_a_number)
      result = {sign, 8'hFF, 7'h40};
    else if (zero_element)
      result = {sign, 15'h0000};
    else if (overflow)
      result = {sign, 8'hFF, 7'h00};
    else if (underflow)
      result = {sign, 15'h0000};
    else
      result = {sign, biased[7:0], fraction};
  end

endmodule

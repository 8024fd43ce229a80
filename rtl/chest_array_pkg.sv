// Inversion array arithmetic

package chest_array_pkg;

  // Round half to even by 2^shift and saturate to 16 bits; a negative shift is a left shift
  function automatic logic [15:0] round_saturate(input logic signed [31:0] value, input logic signed [5:0] shift);
    logic signed [47:0] extended;
    logic signed [47:0] quotient;
    logic        [47:0] dropped;
    logic        [5:0]  amount;
    logic               half;
    logic               sticky;
    logic               round_up;
    logic signed [48:0] rounded;

    // Scale by 2^15 so that every shift from -15 to 17 becomes a right shift
    extended = {{16{value[31]}}, value};
    extended = extended <<< 15;
    amount = 6'(shift + 6'sd15);
    quotient = extended >>> amount;
    dropped = 48'(extended) & ((48'd1 << amount) - 48'd1);

    // Decide the rounding from the dropped bits
    half = (amount != 6'd0) && dropped[amount - 6'd1];
    sticky = (amount > 6'd1) && ((dropped & ((48'd1 << (amount - 6'd1)) - 48'd1)) != 48'd0);
    round_up = half && (sticky || quotient[0]);
    rounded = {quotient[47], quotient} + {48'd0, round_up};

    // Saturate
    if (rounded > 49'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -49'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // Saturate a 35-bit sum to 32 bits
  function automatic logic [31:0] saturate32(input logic signed [34:0] value);
    if (value > 35'sh0_7fff_ffff) begin
      return 32'h7fff_ffff;
    end
    if (value < -35'sh0_8000_0000) begin
      return 32'h8000_0000;
    end
    return value[31:0];
  endfunction

  // Count leading zeros of a 32-bit word (32 for zero)
  function automatic logic [5:0] leading_zeros32(input logic [31:0] value);
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) begin
        return 6'(31 - bit_index);
      end
    end
    return 6'd32;
  endfunction

  // Channel shift of the solve for a Gram exponent e
  function automatic logic [3:0] solve_shift(input logic [5:0] exponent);
    if (exponent <= 6'd5) begin
      return 4'd0;
    end
    return 4'((exponent - 6'd5) >> 1);
  endfunction

endpackage

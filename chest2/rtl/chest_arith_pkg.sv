// Inversion array arithmetic and control formats

package chest_arith_pkg;

  localparam int MAX_LANES = 4;

  // Lane opcodes
  localparam logic [3:0] OP_NONE = 4'd0;
  localparam logic [3:0] OP_GRAM_FIRST = 4'd1;
  localparam logic [3:0] OP_GRAM_FIRST_DIAG = 4'd2;
  localparam logic [3:0] OP_GRAM_NEXT = 4'd3;
  localparam logic [3:0] OP_INIT_SHIFT11 = 4'd4;
  localparam logic [3:0] OP_INIT_CHANNEL = 4'd5;
  localparam logic [3:0] OP_INIT_RAW = 4'd6;
  localparam logic [3:0] OP_SUB_AB = 4'd7;
  localparam logic [3:0] OP_SUB_A_CONJ_B = 4'd8;
  localparam logic [3:0] OP_SUB_CONJ_A_B = 4'd9;
  localparam logic [3:0] OP_LOAD_AB = 4'd10;

  // Result rounding shifts; codes 4 to 7 take 18 - lz of reciprocal 0 to 3, in the factor terms L and,
  // with lz replaced by the scale step (ECO 2), in the scale terms z of the solve
  localparam logic [2:0] SHIFT_K11 = 3'd0;
  localparam logic [2:0] SHIFT_K16 = 3'd1;
  localparam logic [2:0] SHIFT_GRAM = 3'd2;
  localparam logic [2:0] SHIFT_RECIP0 = 3'd4;

  // Lane operand sources
  localparam logic [1:0] SOURCE_A_GA = 2'd0;
  localparam logic [1:0] SOURCE_A_F0 = 2'd1;
  localparam logic [1:0] SOURCE_A_S0 = 2'd2;
  localparam logic [1:0] SOURCE_A_S1 = 2'd3;
  localparam logic [1:0] SOURCE_B_GB = 2'd0;
  localparam logic [1:0] SOURCE_B_F1 = 2'd1;
  localparam logic [1:0] SOURCE_B_S2 = 2'd2;
  localparam logic [1:0] SOURCE_B_RP = 2'd3;

  // One lane's part of a schedule row
  typedef struct packed {
    logic       gram;
    logic [3:0] opcode;
    logic [1:0] source_a;
    logic [1:0] source_b;
    logic [2:0] shift;
  } lane_control_t;

  // One write port's part of a schedule row
  typedef struct packed {
    logic       valid;
    logic       gram;
    logic [1:0] lane;
    logic [3:0] entry;
    logic       raw;
  } write_control_t;

  typedef struct packed {
    logic                          bank_read;
    logic                          bank_word;
    logic                          h_load;
    logic                          h_word;
    logic [4:0]                    address_ga;
    logic [3:0]                    address_gb;
    logic [3:0]                    address_f0;
    logic [3:0]                    address_f1;
    logic [3:0]                    address_s0;
    logic [3:0]                    address_s1;
    logic [3:0]                    address_s2;
    logic [2:0]                    address_rp;
    logic                          recip_issue;
    logic [1:0]                    recip_index;
    logic                          recip_scale;
    logic                          gram_exponent;
    lane_control_t [MAX_LANES-1:0] lane;
    write_control_t                write_g;
    write_control_t [1:0]          write_f;
    write_control_t [1:0]          write_s;
    write_control_t                write_buffer;
  } schedule_row_t;

  // Clock gate enables of a schedule row, for the units that pipeline without write enables
  typedef struct packed {
    logic [MAX_LANES-1:0] lane;
    logic                 recip;
  } gate_row_t;

  // Reciprocal seeds, min(32767, round_half_even(2^29 / (2^14 + 512 i + 256)))
  function automatic logic [31:0][14:0] seed_table();
    logic [31:0][14:0] table_value;
    for (int index = 0; index < 32; index++) begin
      longint divisor;
      longint quotient;
      longint remainder;
      divisor = 64'd16384 + 64'd512 * index + 64'd256;
      quotient = (64'd1 << 29) / divisor;
      remainder = (64'd1 << 29) % divisor;
      if (2 * remainder > divisor || (2 * remainder == divisor && quotient[0])) begin
        quotient = quotient + 1;
      end
      table_value[index] = (quotient > 32767) ? 15'd32767 : 15'(quotient);
    end
    return table_value;
  endfunction

  // Round half to even by 2^shift and saturate to 16 bits, for shifts from -15 to 18
  // Callers pass the biased shift (shift + 15) from a register, so the bias add stays off this path.
  function automatic logic [15:0] round_saturate(input logic signed [31:0] value, input logic [5:0] amount);
    logic [47:0] extended;
    logic [31:0] magnitude;
    logic [31:0] kept_mask;
    logic [31:0] sticky_mask;
    logic        fits;
    logic        half;
    logic        sticky;
    logic        round_up;
    logic [15:0] window;

    // Scale by 2^15 so that every shift becomes a right shift
    extended = {value, 16'd0} >> 1;
    extended[47] = value[31];
    window = 16'($signed(extended) >>> amount);

    // The quotient fits 16 bits when every input bit at or above the shift equals the sign
    magnitude = value ^ {32{value[31]}};
    kept_mask = ~((32'd1 << amount) - 32'd1);
    if (amount == 6'd32) begin
      kept_mask = '0;
    end
    fits = (magnitude & kept_mask) == 32'd0;

    // Rounding looks at input bits below position amount - 15
    half = (amount >= 6'd16) && value[5'(amount - 6'd16)];
    sticky_mask = (amount >= 6'd17) ? (32'd1 << (amount - 6'd16)) - 32'd1 : 32'd0;
    sticky = (value & sticky_mask) != 32'd0;
    round_up = half && (sticky || window[0]);

    // Saturate
    if (!fits) begin
      return value[31] ? 16'h8000 : 16'h7fff;
    end
    if (window == 16'h7fff && round_up) begin
      return 16'h7fff;
    end
    return window + 16'(round_up);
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

  // Bias a rounding shift for round_saturate
  function automatic logic [5:0] biased(input logic signed [5:0] shift);
    return 6'(shift + 6'sd15);
  endfunction

  // Channel shift of the solve for a Gram exponent e
  function automatic logic [3:0] solve_shift(input logic [5:0] exponent);
    if (exponent <= 6'd5) begin
      return 4'd0;
    end
    return 4'((exponent - 6'd5) >> 1);
  endfunction

endpackage

// Ingest slice, one receive antenna

module chest_ingest_slice (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        take,
  input  logic        load,
  input  logic [23:0] sample,
  input  logic [2:0]  alpha,
  input  logic [1:0]  symbol,
  input  logic        high_word,
  input  logic [63:0] read_data,
  output logic [63:0] write_data
);

  logic               slice_clk;
  logic [23:0]        sample_held;
  logic signed [15:0] real_plus;
  logic signed [15:0] real_minus;
  logic signed [15:0] imag_plus;
  logic signed [15:0] imag_minus;
  logic signed [15:0] real_truncated;
  logic signed [15:0] imag_truncated;
  logic               real_round_up;
  logic               imag_round_up;
  logic               real_round_off;
  logic               imag_round_off;
  logic [1:0]         symbol_held;
  logic               negate_low;
  logic               negate_high;
  logic [4:0]         shift_select;
  logic               first_symbol;

  // Split rnd(y, a - 2) into its truncated part and its rounding bit
  function automatic logic signed [15:0] scale_truncated(input logic signed [11:0] value,
                                                         input logic [2:0] shift);
    logic signed [15:0] wide;
    wide = 16'(value);
    case (shift)
      3'd0:    return wide <<< 2;
      3'd1:    return wide <<< 1;
      3'd2:    return wide;
      3'd3:    return wide >>> 1;
      default: return wide >>> 2;
    endcase
  endfunction

  function automatic logic scale_round_up(input logic [2:0] low_bits,
                                          input logic [2:0] shift);
    case (shift)
      3'd0,
      3'd1,
      3'd2:    return 1'b0;
      3'd3:    return low_bits[0] & low_bits[1];
      default: return low_bits[1] & (low_bits[0] | low_bits[2]);
    endcase
  endfunction

  // Update one component: E' = sat(E - rnd(E, a) + term) at symbol 0, sat(E + term) otherwise
  // E - rnd(E, a) is formed as E + ~(E >>> a) + 1 - round_up, so the whole update is one
  // sum with a carry-in and a single saturation, which keeps the bank round trip in one cycle.
  function automatic logic [15:0] update_component(input logic signed [15:0] estimate,
                                                   input logic signed [15:0] term,
                                                   input logic symbol_zero,
                                                   input logic [4:0] select);
    logic signed [17:0] wide;
    logic signed [17:0] half;
    logic signed [17:0] quarter;
    logic signed [17:0] eighth;
    logic signed [17:0] sixteenth;
    logic signed [17:0] quotient;
    logic               round_up;
    logic               carry_in;
    logic signed [17:0] kept_part;
    logic signed [17:0] total;
    wide      = 18'(estimate);
    half      = wide >>> 1;
    quarter   = wide >>> 2;
    eighth    = wide >>> 3;
    sixteenth = wide >>> 4;
    quotient  = ({18{select[0]}} & wide)
              | ({18{select[1]}} & half)
              | ({18{select[2]}} & quarter)
              | ({18{select[3]}} & eighth)
              | ({18{select[4]}} & sixteenth);
    round_up  = (select[1] & estimate[0] & estimate[1])
              | (select[2] & estimate[1] & (estimate[0] | estimate[2]))
              | (select[3] & estimate[2] & (|estimate[1:0] | estimate[3]))
              | (select[4] & estimate[3] & (|estimate[2:0] | estimate[4]));
    carry_in  = symbol_zero & ~round_up;
    kept_part = symbol_zero ? ~quotient : 18'sd0;
    total     = wide + kept_part + 18'(term) + 18'(carry_in);
    if (total[17:15] == 3'b000 || total[17:15] == 3'b111) begin
      return total[15:0];
    end
    return total[17] ? 16'h8000 : 16'h7fff;
  endfunction

  // Gate the slice on the accepting edge and the one after it
  chest_clock_gate u_gate (
    .clk         (clk),
    .enable      (take | load),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // Hold the accepted sample
  always_ff @(posedge slice_clk) begin
    if (take) begin
      sample_held <= sample;
    end
  end

  assign real_truncated = scale_truncated(sample_held[11:0], alpha);
  assign imag_truncated = scale_truncated(sample_held[23:12], alpha);
  assign real_round_up  = scale_round_up(sample_held[2:0], alpha);
  assign imag_round_up  = scale_round_up(sample_held[14:12], alpha);
  assign real_round_off = ~real_round_up;
  assign imag_round_off = ~imag_round_up;

  // Keep both signs of the scaled sample, and the update controls close to their loads
  // -(q + up) is formed as ~q + !up, so that both signs come from one increment each.
  always_ff @(posedge slice_clk) begin
    if (load) begin
      shift_select <= 5'b00001 << alpha;
      first_symbol <= symbol == 2'd0;
      symbol_held  <= symbol;
      real_plus    <= real_truncated + 16'(real_round_up);
      real_minus   <= ~real_truncated + 16'(real_round_off);
      imag_plus    <= imag_truncated + 16'(imag_round_up);
      imag_minus   <= ~imag_truncated + 16'(imag_round_off);
    end
  end

  // Pick the Hadamard sign of t = 2w and t = 2w + 1 for word w
  assign negate_low  = high_word & symbol_held[1];
  assign negate_high = high_word ? (symbol_held[0] ^ symbol_held[1]) : symbol_held[0];

  // Update both estimates of the word
  assign write_data[15:0]  = update_component(read_data[15:0],
                                              negate_low ? real_minus : real_plus,
                                              first_symbol, shift_select);
  assign write_data[31:16] = update_component(read_data[31:16],
                                              negate_low ? imag_minus : imag_plus,
                                              first_symbol, shift_select);
  assign write_data[47:32] = update_component(read_data[47:32],
                                              negate_high ? real_minus : real_plus,
                                              first_symbol, shift_select);
  assign write_data[63:48] = update_component(read_data[63:48],
                                              negate_high ? imag_minus : imag_plus,
                                              first_symbol, shift_select);

endmodule

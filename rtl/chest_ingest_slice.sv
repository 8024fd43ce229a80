// Ingest slice, one receive antenna

module chest_ingest_slice (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        load,
  input  logic [23:0] sample,
  input  logic [2:0]  alpha,
  input  logic [1:0]  symbol,
  input  logic        high_word,
  input  logic [63:0] read_data,
  output logic [63:0] write_data
);

  logic               slice_clk;
  logic signed [15:0] real_plus;
  logic signed [15:0] real_minus;
  logic signed [15:0] imag_plus;
  logic signed [15:0] imag_minus;
  logic signed [15:0] real_scaled;
  logic signed [15:0] imag_scaled;
  logic               negate_low;
  logic               negate_high;

  // Scale a sample by 2^(2 - a), rounding half to even
  function automatic logic signed [15:0] scale_sample(input logic signed [11:0] value,
                                                      input logic [2:0] shift);
    logic signed [15:0] wide;
    logic signed [15:0] quotient;
    logic               round_up;
    wide = 16'(value);
    case (shift)
      3'd0: begin
        quotient = wide <<< 2;
        round_up = 1'b0;
      end
      3'd1: begin
        quotient = wide <<< 1;
        round_up = 1'b0;
      end
      3'd2: begin
        quotient = wide;
        round_up = 1'b0;
      end
      3'd3: begin
        quotient = wide >>> 1;
        round_up = value[0] & value[1];
      end
      default: begin
        quotient = wide >>> 2;
        round_up = value[1] & (value[0] | value[2]);
      end
    endcase
    return quotient + 16'(round_up);
  endfunction

  // Compute E - rnd(E, a), the part of the estimate that is kept at symbol 0
  function automatic logic signed [16:0] keep_estimate(input logic signed [15:0] estimate,
                                                       input logic [2:0] shift);
    logic signed [16:0] wide;
    logic signed [16:0] quotient;
    logic               round_up;
    wide = 17'(estimate);
    case (shift)
      3'd0: begin
        quotient = wide;
        round_up = 1'b0;
      end
      3'd1: begin
        quotient = wide >>> 1;
        round_up = estimate[0] & estimate[1];
      end
      3'd2: begin
        quotient = wide >>> 2;
        round_up = estimate[1] & (estimate[0] | estimate[2]);
      end
      3'd3: begin
        quotient = wide >>> 3;
        round_up = estimate[2] & (|estimate[1:0] | estimate[3]);
      end
      default: begin
        quotient = wide >>> 4;
        round_up = estimate[3] & (|estimate[2:0] | estimate[4]);
      end
    endcase
    return wide - quotient - 17'(round_up);
  endfunction

  // Add the scaled sample and saturate once
  function automatic logic [15:0] update_component(input logic signed [15:0] estimate,
                                                   input logic signed [15:0] term,
                                                   input logic first_symbol,
                                                   input logic [2:0] shift);
    logic signed [17:0] base;
    logic signed [17:0] total;
    base  = first_symbol ? 18'(keep_estimate(estimate, shift)) : 18'(estimate);
    total = base + 18'(term);
    if (total > 18'sd32767) begin
      return 16'h7fff;
    end else if (total < -18'sd32768) begin
      return 16'h8000;
    end
    return total[15:0];
  endfunction

  // Gate the slice on the accepted beat
  chest_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  assign real_scaled = scale_sample(sample[11:0], alpha);
  assign imag_scaled = scale_sample(sample[23:12], alpha);

  // Keep both signs of the scaled sample
  always_ff @(posedge slice_clk) begin
    real_plus  <= real_scaled;
    real_minus <= -real_scaled;
    imag_plus  <= imag_scaled;
    imag_minus <= -imag_scaled;
  end

  // Pick the Hadamard sign of t = 2w and t = 2w + 1 for word w
  assign negate_low  = high_word & symbol[1];
  assign negate_high = high_word ? (symbol[0] ^ symbol[1]) : symbol[0];

  // Update both estimates of the word
  assign write_data[15:0]  = update_component(read_data[15:0],
                                              negate_low ? real_minus : real_plus,
                                              symbol == 2'd0, alpha);
  assign write_data[31:16] = update_component(read_data[31:16],
                                              negate_low ? imag_minus : imag_plus,
                                              symbol == 2'd0, alpha);
  assign write_data[47:32] = update_component(read_data[47:32],
                                              negate_high ? real_minus : real_plus,
                                              symbol == 2'd0, alpha);
  assign write_data[63:48] = update_component(read_data[63:48],
                                              negate_high ? imag_minus : imag_plus,
                                              symbol == 2'd0, alpha);

endmodule

// Reciprocal unit

module chest_reciprocal
  import chest_arith_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             gate_early,
  input  logic             issue,
  input  logic [1:0]       index,
  // Factor column of the result, while index selects the diagonal in antenna order
  input  logic [1:0]       issue_column,
  input  logic [3:0][15:0] factor_diagonal,
  input  logic             scale,
  input  logic [2:0]       address_rp,
  output logic [14:0]      port_rp,
  output logic [3:0][4:0]  recip_shift,
  // The bin's reference shift for the weight exponent (the largest shift up to release 1.1)
  output logic [3:0]       lz_max
);

  localparam logic [31:0][14:0] SEEDS = seed_table();

  logic        gate_enable;
  logic        recip_clk;

  logic signed [15:0] diagonal;
  logic [14:0] clamped;
  logic [3:0]  lz_next;
  logic [14:0] normalized_next;

  logic [3:0]  valid;
  logic [1:0]  tag [5];
  logic [3:0]  lz [5];
  logic [14:0] normalized;
  logic [14:0] seed [5];
  logic [21:0] first_high;
  logic [22:0] first_low;
  logic [29:0] first_product;
  logic [15:0] correction;
  logic [22:0] second_high;
  logic [22:0] second_low;
  logic [30:0] second_product;
  logic [15:0] refined;
  logic [14:0] mant_next;

  logic [14:0] mant [4];
  logic [3:0]  lz_store [4];
  logic [14:0] scaled [4];
  logic [3:0]  lz_largest;
  logic [3:0]  lz_smallest;
  logic [3:0]  lz_reference;
  logic [3:0]  scale_down [4];
  logic [3:0]  scale_up [4];

  // Gate the unit, open during reset as in the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= gate_early;
    end
  end

  chest_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  // Clamp and normalize the divisor, look up the seed
  assign diagonal = factor_diagonal[index];

  always_comb begin
    if (diagonal < 16'sd1) begin
      clamped = 15'd1;
    end else begin
      clamped = diagonal[14:0];
    end
    lz_next = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (clamped[bit_index]) begin
        lz_next = 4'(14 - bit_index);
      end
    end
    normalized_next = clamped << lz_next;
  end

  always_ff @(posedge recip_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], issue};
    end
  end

  always_ff @(posedge recip_clk) begin
    tag[0] <= issue_column;
    lz[0] <= lz_next;
    normalized <= normalized_next;
    seed[0] <= SEEDS[normalized_next[13:9]];
    for (int stage = 1; stage < 5; stage++) begin
      tag[stage] <= tag[stage - 1];
      lz[stage] <= lz[stage - 1];
      seed[stage] <= seed[stage - 1];
    end
  end

  // Multiply the normalized divisor by the seed
  always_ff @(posedge recip_clk) begin
    first_high <= normalized * seed[0][14:8];
    first_low <= normalized * seed[0][7:0];
  end

  // Form the Newton correction 2^16 - rnd(d * seed, 14) in one sum
  // With P = d * seed, the correction equals (2^30 + 8192 - P[14] - P) >> 14, so no subtract follows
  // the rounding.
  assign first_product = (30'(first_high) << 8) + 30'(first_low);

  always_ff @(posedge recip_clk) begin
    correction <= 16'((32'h4000_2000 - 32'(first_product[14]) - 32'(first_product)) >> 14);
  end

  always_ff @(posedge recip_clk) begin
    second_high <= seed[2] * correction[15:8];
    second_low <= seed[2] * correction[7:0];
  end

  assign second_product = (31'(second_high) << 8) + 31'(second_low);
  assign refined = 16'((second_product + 31'd16383 + 31'(second_product[15])) >> 15);

  always_comb begin
    if (refined > 16'd32767) begin
      mant_next = 15'd32767;
    end else if (refined == 16'd0) begin
      mant_next = 15'd1;
    end else begin
      mant_next = refined[14:0];
    end
  end

  // Reference shift of the scale step: the rounded mean of the largest and the smallest shift
  always_comb begin
    lz_smallest = lz_store[0];
    for (int column = 1; column < 4; column++) begin
      if (lz_store[column] < lz_smallest) begin
        lz_smallest = lz_store[column];
      end
    end
    lz_reference = 4'((5'(lz_largest) + 5'(lz_smallest) + 5'd1) >> 1);
    for (int column = 0; column < 4; column++) begin
      if (lz_store[column] > lz_reference) begin
        scale_down[column] = 4'd0;
        scale_up[column] = lz_store[column] - lz_reference;
      end else begin
        scale_down[column] = lz_reference - lz_store[column];
        scale_up[column] = 4'd0;
      end
    end
  end

  // Store the result of the last stage, and keep the largest shift of the bin so far.
  // The scale step replaces each column's shift by 2 + scale_up, so that the lane's result shift
  // 18 - lz_store rounds z of that column by 16 - scale_up bits; no factor term of the bin reads
  // the shift after the scale step.
  always_ff @(posedge recip_clk) begin
    if (valid[3]) begin
      mant[tag[3]] <= mant_next;
      lz_store[tag[3]] <= lz[3];
      if (tag[3] == 2'd0 || lz[3] > lz_largest) begin
        lz_largest <= lz[3];
      end
    end else if (scale) begin
      for (int column = 0; column < 4; column++) begin
        lz_store[column] <= scale_up[column] + 4'd2;
      end
    end
  end

  // Scale every mantissa to the reference shift: a column with a smaller shift is rounded down to it
  always_ff @(posedge recip_clk) begin
    if (scale) begin
      lz_max <= lz_reference;
      for (int column = 0; column < 4; column++) begin
        scaled[column] <= scale_mantissa(mant[column], scale_down[column]);
      end
    end
  end

  // Check the inputs of the scale step
  // Its paths are constrained to four cycles, which holds only while the schedule writes no mantissa
  // or shift in the three cycles before the step.
  for (genvar column = 0; column < 4; column++) begin : g_scale_inputs
    assert property (@(posedge clk) disable iff (!rst_n)
      scale |-> mant[column] == $past(mant[column], 1) && mant[column] == $past(mant[column], 2)
             && mant[column] == $past(mant[column], 3));
    assert property (@(posedge clk) disable iff (!rst_n)
      scale |-> lz_store[column] == $past(lz_store[column], 1) && lz_store[column] == $past(lz_store[column], 2)
             && lz_store[column] == $past(lz_store[column], 3));
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    scale |-> lz_largest == $past(lz_largest, 1) && lz_largest == $past(lz_largest, 2)
           && lz_largest == $past(lz_largest, 3));

  // Read port and result shifts
  assign port_rp = address_rp[2] ? scaled[address_rp[1:0]] : mant[address_rp[1:0]];

  for (genvar column = 0; column < 4; column++) begin : g_shift
    assign recip_shift[column] = 5'(5'd18 - 5'(lz_store[column]));
  end

  function automatic logic [14:0] scale_mantissa(input logic [14:0] value, input logic [3:0] shift);
    logic [14:0] quotient;
    logic [15:0] dropped;
    logic        half;
    logic        sticky;
    quotient = value >> shift;
    // Widen the dropped bits to 16, so that the index shift - 1 stays inside the vector for every shift
    dropped = 16'(value) & ((16'd1 << shift) - 16'd1);
    half = (shift != 4'd0) && dropped[shift - 4'd1];
    sticky = (shift > 4'd1) && ((dropped & ((16'd1 << (shift - 4'd1)) - 16'd1)) != 16'd0);
    return quotient + 15'(half && (sticky || quotient[0]));
  endfunction

endmodule

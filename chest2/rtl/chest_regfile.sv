// Working register file

module chest_regfile
  import chest_arith_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  logic              boundary,
  input  logic              write_g_valid,
  input  logic [3:0]        write_g_entry,
  input  logic [31:0]       write_g_data,
  input  logic [1:0]        write_f_valid,
  input  logic [1:0][3:0]   write_f_entry,
  input  logic [1:0][31:0]  write_f_data,
  input  logic              capture_exponent,
  input  logic [3:0]        address_f0,
  input  logic [3:0]        address_f1,
  output logic [31:0]       port_f0,
  output logic [31:0]       port_f1,
  output logic [3:0][31:0]  gram_diagonal,
  output logic [3:0][15:0]  factor_diagonal,
  output logic [3:0][10:0]  antenna_key,
  output logic signed [5:0] gram_shift,
  output logic [5:0]        factor_exponent,
  output logic [3:0]        factor_channel_shift
);

  logic [31:0] gram [10];
  logic [31:0] factor [16];
  logic [5:0]  fewest_zeros;
  logic [5:0]  gram_exponent;
  logic        capture_clk;
  logic        boundary_clk;
  logic [3:0]  antenna_weak;

  // Gram lower triangle, packed by rows, one clock gate per entry
  for (genvar row = 0; row < 4; row++) begin : g_gram_row
    for (genvar column = 0; column <= row; column++) begin : g_gram_column
      logic entry_write;
      logic entry_clk;

      assign entry_write = write_g_valid && write_g_entry == 4'(4 * row + column);

      chest_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [31:0] value;

      always_ff @(posedge entry_clk) begin
        value <= write_g_data;
      end

      assign gram[row * (row + 1) / 2 + column] = value;
    end
  end

  // Factor matrix: V in the lower triangle, L in the upper
  for (genvar row = 0; row < 4; row++) begin : g_factor_row
    for (genvar column = 0; column < 4; column++) begin : g_factor_column
      localparam logic [3:0] ENTRY = 4'(4 * row + column);
      localparam bit LOWER = column <= row;
      localparam int PACKED = LOWER ? row * (row + 1) / 2 + column : column * (column + 1) / 2 + row;
      logic        copy;
      logic [31:0] copy_value;
      logic        entry_clk;

      // Mirror the Gram into the upper triangle as its conjugate
      // A reordered factorization reads Gn above the diagonal. Negating Q saturates, so -(-32768)
      // becomes 32767.
      if (LOWER) begin : g_lower
        assign copy_value = gram[PACKED];
      end else begin : g_upper
        logic [15:0] quadrature;

        assign quadrature = gram[PACKED][31:16];
        assign copy_value = {(quadrature == 16'h8000) ? 16'h7fff : 16'(-quadrature), gram[PACKED][15:0]};
      end

      // Copy the Gram at the slot boundary, then take V and L from the lanes
      assign copy = boundary;

      chest_clock_gate u_gate (
        .clk         (clk),
        .enable      (copy || (write_f_valid[0] && write_f_entry[0] == ENTRY)
                           || (write_f_valid[1] && write_f_entry[1] == ENTRY)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [31:0] value;

      always_ff @(posedge entry_clk) begin
        if (copy) begin
          value <= copy_value;
        end else if (write_f_valid[0] && write_f_entry[0] == ENTRY) begin
          value <= write_f_data[0];
        end else begin
          value <= write_f_data[1];
        end
      end

      assign factor[ENTRY] = value;
    end
  end

  // Read ports
  assign port_f0 = factor[address_f0];
  assign port_f1 = factor[address_f1];

  for (genvar index = 0; index < 4; index++) begin : g_diagonal
    assign gram_diagonal[index] = gram[index * (index + 1) / 2 + index];
    assign factor_diagonal[index] = factor[5 * index][15:0];
  end

  // Flag the weak transmit antennas, normalized diagonal below 1024
  // The key of the antenna order is 1024 for a strong antenna and the diagonal for a weak one.
  for (genvar index = 0; index < 4; index++) begin : g_weak
    assign antenna_weak[index] = gram_diagonal[index][15:10] == 6'd0;
    assign antenna_key[index] = antenna_weak[index] ? {1'b0, gram_diagonal[index][9:0]} : 11'd1024;
  end

  // Capture the Gram exponent, the leading zeros of the largest diagonal
  // The diagonal is never negative, so the fewest leading zeros belong to the largest entry and
  // four counts in parallel replace a compare tree in front of one count.
  always_comb begin
    fewest_zeros = leading_zeros32(gram_diagonal[0]);
    for (int index = 1; index < 4; index++) begin
      if (leading_zeros32(gram_diagonal[index]) < fewest_zeros) begin
        fewest_zeros = leading_zeros32(gram_diagonal[index]);
      end
    end
  end

  chest_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_exponent),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    gram_exponent <= fewest_zeros;
  end

  assign gram_shift = 6'sd17 - $signed(gram_exponent);

  // Hand the exponent to the factor side at the slot boundary
  chest_clock_gate u_boundary_gate (
    .clk         (clk),
    .enable      (boundary),
    .test_enable (scan_en),
    .gated_clk   (boundary_clk)
  );

  always_ff @(posedge boundary_clk) begin
    factor_exponent <= gram_exponent;
  end

  assign factor_channel_shift = solve_shift(factor_exponent);

endmodule

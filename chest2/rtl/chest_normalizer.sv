// Weight normalizer and write buffer

module chest_normalizer
  import chest_arith_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start_early,
  input  logic         start,
  input  logic         boundary,
  input  logic         write_valid,
  input  logic [3:0]   write_entry,
  input  logic [63:0]  write_data,
  input  logic [6:0]   bin,
  input  logic [5:0]   gram_exponent,
  input  logic [3:0]   lz_max,
  input  logic         wr_done,
  output logic         wr_valid,
  output logic [6:0]   wr_bin,
  output logic [3:0]   wr_exponent,
  output logic [511:0] wr_data,
  output logic         busy
);

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    ROUND
  } state_t;

  logic        normalizer_gate;
  logic        magnitude_clk;
  logic        normalizer_clk;
  logic [63:0] buffer [16];
  logic [30:0] magnitude;
  logic [30:0] magnitude_next;

  state_t      state;
  logic [4:0]  count;
  logic [3:0]  rounded_index;
  logic [3:0]  written;
  logic        writing;
  logic [30:0] magnitude_held;
  logic [5:0]  exponent_held;
  logic [3:0]  lz_max_held;
  logic [6:0]  bin_held;
  logic [5:0]  width;
  logic signed [7:0] offset;
  logic signed [7:0] exponent_free;
  logic [3:0]  exponent_next;
  logic signed [5:0] shift_next;
  logic [5:0]  shift;
  logic [3:0]  exponent;
  logic [63:0] entry;
  logic [31:0] rounded;
  logic [31:0] rounded_held;
  logic        offer_clk;

  // Gate the normalizer, open during reset as in the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalizer_gate <= 1'b1;
    end else begin
      normalizer_gate <= start_early | start | (state == SETUP) | (state == ROUND && count != 5'd17);
    end
  end

  chest_clock_gate u_normalizer_gate (
    .clk         (clk),
    .enable      (normalizer_gate),
    .test_enable (scan_en),
    .gated_clk   (normalizer_clk)
  );

  // Hold back-substitution results at accumulator width, one clock gate per entry
  for (genvar index = 0; index < 16; index++) begin : g_buffer
    logic entry_clk;

    chest_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_valid && write_entry == 4'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] value;

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign buffer[index] = value;
  end

  // Collect the widest magnitude of the bin as its results arrive
  assign magnitude_next = (write_data[30:0] ^ {31{write_data[31]}}) | (write_data[62:32] ^ {31{write_data[63]}});

  // Clear it at every slot boundary, so that the first bin of a pass starts from zero as well
  chest_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (boundary || write_valid),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
    end else if (boundary) begin
      magnitude <= '0;
    end else begin
      magnitude <= magnitude | magnitude_next;
    end
  end

  // Latch the bin at the slot boundary
  always_ff @(posedge normalizer_clk) begin
    if (start) begin
      magnitude_held <= magnitude;
      exponent_held <= gram_exponent;
      lz_max_held <= lz_max;
      bin_held <= bin;
    end
  end

  // Derive the shared exponent and the rounding shift
  always_comb begin
    width = 6'd1;
    for (int bit_index = 0; bit_index < 31; bit_index++) begin
      if (magnitude_held[bit_index]) begin
        width = 6'(bit_index + 2);
      end
    end
    offset = 8'(lz_max_held) + 8'(exponent_held) - 8'(solve_shift(exponent_held)) - 8'sd11;
    exponent_free = ((width > 6'd16) ? 8'(width - 6'd16) : 8'sd0) + offset;
    if (exponent_free < 8'sd0) begin
      exponent_next = 4'd0;
    end else if (exponent_free > 8'sd15) begin
      exponent_next = 4'd15;
    end else begin
      exponent_next = exponent_free[3:0];
    end
    shift_next = 6'($signed({4'd0, exponent_next}) - offset);
  end

  // Read one entry a cycle, round it in the next, and write it in the one after
  assign writing = state == ROUND && count >= 5'd2;

  always_ff @(posedge normalizer_clk) begin
    entry <= buffer[count[3:0]];
    rounded_index <= count[3:0];
    rounded_held <= rounded;
    written <= rounded_index;
  end

  always_ff @(posedge normalizer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
          end
        end
        SETUP: begin
          state <= ROUND;
          count <= '0;
        end
        default: begin
          count <= count + 5'd1;
          if (count == 5'd17) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge normalizer_clk) begin
    if (state == SETUP) begin
      shift <= biased(shift_next);
      exponent <= exponent_next;
    end
  end

  assign rounded = {round_saturate(entry[63:32], shift), round_saturate(entry[31:0], shift)};

  for (genvar index = 0; index < 16; index++) begin : g_weight
    logic weight_clk;

    chest_clock_gate u_gate (
      .clk         (clk),
      .enable      (writing && written == 4'(index)),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    logic [31:0] weight;

    always_ff @(posedge weight_clk) begin
      weight <= rounded_held;
    end

    assign wr_data[32 * index +: 32] = weight;
  end

  // Offer the write until the periphery completes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else if (state == ROUND && count == 5'd17) begin
      wr_valid <= 1'b1;
    end else if (wr_done) begin
      wr_valid <= 1'b0;
    end
  end

  chest_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (state == ROUND && count == 5'd17),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_bin <= '0;
      wr_exponent <= '0;
    end else begin
      wr_bin <= bin_held;
      wr_exponent <= exponent;
    end
  end

  assign busy = state != IDLE;

endmodule

// Pilot ingest

module chest_ingest (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // FFT port
  input  logic             fft_valid,
  input  logic             fft_block_start,
  input  logic [95:0]      fft_data,
  input  logic [7:0]       fft_bin,
  input  logic [1:0]       fft_symbol,

  input  logic [2:0]       cfg_alpha,
  input  logic             clear_busy,
  input  logic             pass_active,

  // block state toward the sequencer
  output logic             block_done,
  output logic             banks_whole,
  output logic             block_open,
  output logic [15:0]      drop_count,

  // correlation bank port, shared by the four banks
  output logic             bank_enable,
  output logic             bank_write,
  output logic [7:0]       bank_address,
  output logic [3:0][63:0] bank_write_data,
  input  logic [3:0][63:0] bank_read_data
);

  logic        valid_q;
  logic        start_q;
  logic [7:0]  bin_q;
  logic [1:0]  symbol_q;
  logic [95:0] data_q;
  logic        data_clk;
  logic        start_at_pins;
  logic        pilot;
  logic        spaced;
  logic        start_beat;
  logic        in_sequence;
  logic        take_start;
  logic        take_next;
  logic        take;
  logic        final_beat;
  logic [2:0]  gap_count;
  logic        in_block;
  logic [6:0]  expect_pilot;
  logic [1:0]  expect_symbol;
  logic [2:0]  block_alpha;
  logic [6:0]  beat_pilot;
  logic [1:0]  beat_symbol;
  logic        beat_last;
  logic [5:1]  beat_stage;
  logic        block_active;
  logic        block_active_next;
  logic        block_finish;
  logic        clear_busy_q;
  logic        drop_clk;

  // Register the FFT control ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q  <= 1'b0;
      start_q  <= 1'b0;
      bin_q    <= 8'd0;
      symbol_q <= 2'd0;
    end else begin
      valid_q  <= fft_valid;
      start_q  <= fft_block_start;
      bin_q    <= fft_bin;
      symbol_q <= fft_symbol;
    end
  end

  // Register the FFT data behind the valid gate
  chest_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (fft_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= fft_data;
  end

  // Classify the pilot beat in the port registers
  assign pilot       = valid_q & ~bin_q[0];
  assign spaced      = gap_count == 3'd0;
  assign start_beat  = start_q & (bin_q == 8'd0) & (symbol_q == 2'd0);
  assign in_sequence = in_block & ~start_q & (bin_q[7:1] == expect_pilot) & (symbol_q == expect_symbol);
  assign take_start  = pilot & spaced & ~clear_busy & ~pass_active & start_beat;
  assign take_next   = pilot & spaced & ~clear_busy & in_sequence;
  assign take        = take_start | take_next;
  assign final_beat  = (expect_pilot == 7'd127) & (expect_symbol == 2'd3);

  // Space accepted beats at least 8 edges apart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_count <= 3'd0;
    end else if (take) begin
      gap_count <= 3'd7;
    end else if (gap_count != 3'd0) begin
      gap_count <= gap_count - 3'd1;
    end
  end

  // Follow the expected sequence
  // A start beat that finds a block still open restarts it with a = 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block      <= 1'b0;
      expect_pilot  <= 7'd0;
      expect_symbol <= 2'd0;
      block_alpha   <= 3'd0;
    end else if (take_start) begin
      in_block      <= 1'b1;
      expect_pilot  <= 7'd1;
      expect_symbol <= 2'd0;
      block_alpha   <= in_block ? 3'd0 : cfg_alpha;
    end else if (take_next) begin
      expect_pilot <= expect_pilot + 7'd1;
      if (expect_pilot == 7'd127) begin
        expect_symbol <= expect_symbol + 2'd1;
      end
      if (final_beat) begin
        in_block <= 1'b0;
      end
    end
  end

  // Count dropped pilot beats
  chest_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (pilot & ~take & (drop_count != 16'hffff)),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 16'd0;
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

  // Keep the accepted beat for its read-modify-write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_pilot  <= 7'd0;
      beat_symbol <= 2'd0;
      beat_last   <= 1'b0;
      beat_stage  <= 5'd0;
    end else begin
      beat_stage <= {beat_stage[4:1], take};
      if (take) begin
        beat_pilot  <= bin_q[7:1];
        beat_symbol <= symbol_q;
        beat_last   <= take_next & final_beat;
      end
    end
  end

  // Drive the bank port
  // The first read goes out for any pilot beat, before the beat is judged,
  // because a read changes nothing and the pass or the clearing owns the
  // banks whenever such a beat would be dropped for them.
  assign bank_write  = beat_stage[3] | beat_stage[4];
  assign bank_enable = beat_stage[3] | beat_stage[4] | beat_stage[1] | pilot;

  always_comb begin
    if (beat_stage[3]) begin
      bank_address = {beat_pilot, 1'b0};
    end else if (beat_stage[4] | beat_stage[1]) begin
      bank_address = {beat_pilot, 1'b1};
    end else begin
      bank_address = {bin_q[7:1], 1'b0};
    end
  end

  // Update one receive antenna in each slice
  // Each slice holds its sample from the accepting edge, because the next FFT
  // beat may replace the port register one cycle later.
  for (genvar antenna = 0; antenna < 4; antenna++) begin : g_slice
    chest_ingest_slice u_slice (
      .clk        (clk),
      .scan_en    (scan_en),
      .take       (take),
      .load       (beat_stage[1]),
      .sample     (data_q[24*antenna +: 24]),
      .alpha      (block_alpha),
      .symbol     (beat_symbol),
      .high_word  (beat_stage[4]),
      .read_data  (bank_read_data[antenna]),
      .write_data (bank_write_data[antenna])
    );
  end

  // Open and close the block
  // A start beat at the pins raises block_open one edge early, so that a
  // pass can never start on the edge where ingest accepts that beat.
  assign start_at_pins     = fft_valid & fft_block_start & (fft_bin == 8'd0) & (fft_symbol == 2'd0);
  assign block_finish      = beat_stage[5] & beat_last;
  assign block_active_next = take_start | (block_active & ~block_finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_active <= 1'b0;
      block_open   <= 1'b0;
      block_done   <= 1'b0;
      banks_whole  <= 1'b0;
      clear_busy_q <= 1'b1;
    end else begin
      block_active <= block_active_next;
      block_open   <= block_active_next | start_at_pins;
      block_done   <= block_finish;
      clear_busy_q <= clear_busy;
      if (take_start) begin
        banks_whole <= 1'b0;
      end else if (block_finish | (clear_busy_q & ~clear_busy)) begin
        banks_whole <= 1'b1;
      end
    end
  end

endmodule

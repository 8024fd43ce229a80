// Detector port and weight writes

module chest_detector (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             clear_busy,

  // detector port
  input  logic             det_req_valid,
  input  logic [6:0]       det_req_bin,
  output logic             det_req_ready,
  output logic             det_rsp_valid,
  output logic             det_rsp_last,
  output logic [63:0]      det_rsp_data,
  output logic [3:0]       det_rsp_exponent,
  output logic             det_pass_done,

  // sequencer
  input  logic             pass_done,
  input  logic             wr_valid,
  input  logic [6:0]       wr_bin,
  output logic             wr_done,

  // weight banks
  output logic [3:0]       bank_enable,
  output logic [3:0]       bank_write,
  output logic [3:0]       bank_high,
  output logic [3:0][7:0]  bank_address,
  input  logic [3:0][63:0] bank_read_data,

  // exponent store
  output logic [6:0]       exponent_read_bin,
  input  logic [3:0]       exponent_read,
  output logic             exponent_write
);

  logic             request_taken;
  logic [6:0]       request_bin;
  logic             held;
  logic [6:0]       held_bin;
  logic             issue;
  logic [2:0]       lock_count;
  logic             ready_next;
  logic             read_valid;
  logic [2:0]       read_beat;
  logic [6:0]       read_bin;
  logic [3:0]       burst_exponent;
  logic [2:0]       beat_valid;
  logic [2:0][2:0]  beat_index;
  logic             output_clk;
  logic             request_clk;
  logic             issue_clk;
  logic             words_clk;
  logic             write_busy;
  logic [7:0]       words_left;
  logic [7:0]       words_taken;
  logic             wr_done_late;
  logic             write_offered;
  logic             write_pending;
  logic             write_start;
  logic             write_finishing;
  logic [3:0]       read_here;
  logic [3:0]       write_low_here;
  logic [3:0]       write_high_here;

  // Register the request port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_taken <= 1'b0;
      request_bin   <= 7'd0;
    end else begin
      request_taken <= det_req_valid & det_req_ready;
      request_bin   <= det_req_bin;
    end
  end

  // Track the sequencer's weight write
  // wr_valid is ignored for two cycles after wr_done, while the sequencer
  // takes it down, so that one write is never done twice.
  assign write_offered = wr_valid & ~wr_done & ~wr_done_late;
  assign write_pending = write_offered | write_busy | exponent_write;

  // Hold the request until it may issue
  // A request for the bin being written waits for the whole write, so that
  // its burst reads the new words and the new exponent.
  assign issue = held & ~(write_pending & (held_bin == wr_bin));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (request_taken) begin
      held <= 1'b1;
    end else if (issue) begin
      held <= 1'b0;
    end
  end

  chest_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_taken),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_bin <= 7'd0;
    end else begin
      held_bin <= request_bin;
    end
  end

  // Lock the port until the burst's read stage is nearly through
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_count <= 3'd0;
    end else if (issue) begin
      lock_count <= 3'd4;
    end else if (lock_count != 3'd0) begin
      lock_count <= lock_count - 3'd1;
    end
  end

  // Compute the registered ready
  assign ready_next = ~clear_busy
                    & ~write_pending
                    & ~(det_req_valid & det_req_ready)
                    & ~request_taken
                    & ~held
                    & (lock_count == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_req_ready <= 1'b0;
    end else begin
      det_req_ready <= ready_next;
    end
  end

  // Step through the burst's eight reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_beat  <= 3'd0;
    end else if (issue) begin
      read_valid <= 1'b1;
      read_beat  <= 3'd0;
    end else if (read_valid) begin
      read_beat <= read_beat + 3'd1;
      if (read_beat == 3'd7) begin
        read_valid <= 1'b0;
      end
    end
  end

  // Take the bin and read the exponent when the burst issues
  assign exponent_read_bin = held_bin;

  chest_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= 7'd0;
    end else begin
      read_bin <= held_bin;
    end
  end

  always_ff @(posedge issue_clk) begin
    burst_exponent <= exponent_read;
  end

  // Give each bank to the burst first, then to the write
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_here[bank]       = read_valid & (read_beat[1:0] == 2'(bank));
      write_low_here[bank]  = write_busy & ~read_here[bank] & words_left[bank];
      write_high_here[bank] = write_busy & ~read_here[bank] & ~words_left[bank] & words_left[bank+4];
      bank_enable[bank]     = read_here[bank] | write_low_here[bank] | write_high_here[bank];
      bank_write[bank]      = write_low_here[bank] | write_high_here[bank];
      bank_high[bank]       = read_here[bank] ? read_beat[2] : write_high_here[bank];
      bank_address[bank]    = read_here[bank] ? {read_bin, read_beat[2]} : {wr_bin, write_high_here[bank]};
    end
  end

  assign words_taken     = {write_high_here, write_low_here};
  assign write_finishing = write_busy & ((words_left & ~words_taken) == 8'd0);

  // Start a write once no burst reads its bin
  assign write_start = write_offered
                     & ~write_busy
                     & ~exponent_write
                     & ~clear_busy
                     & ~(read_valid & (read_bin == wr_bin));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_busy <= 1'b0;
    end else if (write_start) begin
      write_busy <= 1'b1;
    end else if (write_finishing) begin
      write_busy <= 1'b0;
    end
  end

  // Words are taken only while the write is busy
  chest_clock_gate u_words_gate (
    .clk         (clk),
    .enable      (write_start | write_busy),
    .test_enable (scan_en),
    .gated_clk   (words_clk)
  );

  always_ff @(posedge words_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= 8'd0;
    end else if (write_start) begin
      words_left <= 8'hff;
    end else begin
      words_left <= words_left & ~words_taken;
    end
  end

  // Change the exponent together with the last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_write <= 1'b0;
      wr_done        <= 1'b0;
      wr_done_late   <= 1'b0;
    end else begin
      exponent_write <= write_finishing;
      wr_done        <= exponent_write;
      wr_done_late   <= wr_done;
    end
  end

  // Follow each beat from the pins to the output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 3'd0;
      beat_index <= '0;
    end else begin
      beat_valid <= {beat_valid[1:0], read_valid};
      beat_index <= {beat_index[1:0], read_beat};
    end
  end

  // Register the response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_rsp_valid <= 1'b0;
      det_rsp_last  <= 1'b0;
      det_pass_done <= 1'b0;
    end else begin
      det_rsp_valid <= beat_valid[2];
      det_rsp_last  <= beat_valid[2] & (beat_index[2] == 3'd7);
      det_pass_done <= pass_done;
    end
  end

  chest_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (beat_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    det_rsp_data <= bank_read_data[beat_index[2][1:0]];
    if (beat_index[2] == 3'd0) begin
      det_rsp_exponent <= burst_exponent;
    end
  end

endmodule

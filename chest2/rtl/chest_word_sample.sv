// Word taken across a crossing

module chest_word_sample #(
  parameter int WIDTH   = 8,
  parameter int SPACING = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] word,
  output logic [WIDTH-1:0] sample,
  output logic             agreed
);

  logic [1:0]       sample_count;
  logic             sample_now;
  logic             sampled;
  logic [WIDTH-1:0] latest;
  logic [WIDTH-1:0] earlier;
  logic             sample_clk;

  // Space the samples SPACING edges apart
  // After a reset of the sender the word's bits settle over the spread of its reset
  // tree and of the crossing paths, up to the 7.14 ns bound of a crossing. Two samples
  // that agree must lie further apart than that spread, or both could hold the same mix.
  if (SPACING > 1) begin : g_spaced
    logic [1:0] gap_count;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gap_count <= 2'd0;
      end else if (!enable || gap_count == 2'(SPACING - 1)) begin
        gap_count <= 2'd0;
      end else begin
        gap_count <= gap_count + 2'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sampled <= 1'b0;
      end else begin
        sampled <= sample_now;
      end
    end

    assign sample_now = enable & (gap_count == 2'd0);
  end else begin : g_every_edge
    assign sample_now = enable;
    assign sampled    = 1'b1;
  end

  // Count the samples taken since the enable rose
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 2'd0;
    end else if (!enable) begin
      sample_count <= 2'd0;
    end else if (sample_now && sample_count != 2'd2) begin
      sample_count <= sample_count + 2'd1;
    end
  end

  // Sample the word
  // The sender's reset can change the word at any time, so one sample may be mixed.
  // The samples have no reset because the count restarts with this domain's reset,
  // and two new samples are then taken before they are used.
  chest_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_now),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    latest  <= word;
    earlier <= latest;
  end

  // Pass the word on only when both samples agree
  assign sample = earlier;
  assign agreed = enable & sampled & (sample_count == 2'd2) & (latest == earlier);

  // A word passed on was on the input at the last two sample edges
  assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    agreed |-> $past(sample_now) && $past(sample_now, 1 + SPACING) && latest == $past(word)
      && earlier == $past(word, 1 + SPACING));

endmodule

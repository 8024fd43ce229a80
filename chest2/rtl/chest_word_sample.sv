// Word taken across a crossing

module chest_word_sample #(
  parameter int WIDTH = 8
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
  logic [WIDTH-1:0] latest;
  logic [WIDTH-1:0] earlier;
  logic             sample_clk;

  // Count the edges sampled since the enable rose
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 2'd0;
    end else if (!enable) begin
      sample_count <= 2'd0;
    end else if (sample_count != 2'd2) begin
      sample_count <= sample_count + 2'd1;
    end
  end

  // Sample the word at successive edges
  // The sender's reset can change the word at any time, so one sample may be mixed.
  // The samples have no reset because the count restarts with this domain's reset,
  // and two new samples are then taken before they are used.
  chest_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    latest  <= word;
    earlier <= latest;
  end

  // Pass the word on only when both samples agree
  assign sample = earlier;
  assign agreed = enable & (sample_count == 2'd2) & (latest == earlier);

  // A word passed on was on the input at the last two edges
  assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    agreed |-> $past(enable) && $past(enable, 2) && latest == $past(word) && earlier == $past(word, 2));

endmodule

// Clock gate wrapper

module chest_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Use the kit's latch-based gate so synthesis and the tree builder see an integrated gate
  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule

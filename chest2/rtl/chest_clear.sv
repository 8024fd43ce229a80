// Bank clearing after core reset

module chest_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  output logic       clear_busy,
  output logic [7:0] clear_address
);

  logic address_clk;

  // Step through every word once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy <= 1'b1;
    end else if (clear_busy && clear_address == 8'd255) begin
      clear_busy <= 1'b0;
    end
  end

  chest_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (clear_busy),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= 8'd0;
    end else begin
      clear_address <= clear_address + 8'd1;
    end
  end

endmodule

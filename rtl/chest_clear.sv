// Bank clearing after core reset

module chest_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clear_busy,
  output logic [7:0] clear_address
);

  // Step through every word once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy    <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_busy) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clear_busy <= 1'b0;
      end
    end
  end

endmodule

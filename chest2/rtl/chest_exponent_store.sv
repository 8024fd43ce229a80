// Weight exponent store

module chest_exponent_store (
  input  logic       clk,
  input  logic       scan_en,
  input  logic       clear_busy,
  input  logic       write_enable,
  input  logic [6:0] write_bin,
  input  logic [3:0] write_exponent,
  input  logic [6:0] read_bin,
  output logic [3:0] read_exponent
);

  logic [3:0] exponent [128];
  logic       store_clk;

  // Gate the store on the registered write strobe and during clearing
  chest_clock_gate u_gate (
    .clk         (clk),
    .enable      (write_enable | clear_busy),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // Clear all while the banks are cleared, else write one entry
  // The store has no reset of its own, so the clearing walk sets it whatever the start state.
  always_ff @(posedge store_clk) begin
    if (clear_busy) begin
      for (int index = 0; index < 128; index++) begin
        exponent[index] <= 4'd0;
      end
    end else begin
      for (int index = 0; index < 128; index++) begin
        if (write_bin == 7'(index)) begin
          exponent[index] <= write_exponent;
        end
      end
    end
  end

  assign read_exponent = exponent[read_bin];

endmodule

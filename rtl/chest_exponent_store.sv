// Weight exponent store

module chest_exponent_store (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       write_enable,
  input  logic [6:0] write_bin,
  input  logic [3:0] write_exponent,
  input  logic [6:0] read_bin,
  output logic [3:0] read_exponent
);

  logic [3:0] exponent [128];
  logic       store_clk;

  // Gate the store on the registered write strobe
  chest_clock_gate u_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // Write one entry, clear all on reset
  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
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

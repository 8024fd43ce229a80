// Channel store and solve registers

module chest_channel_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              gate_channel_early,
  input  logic              gate_solve_early,
  input  logic              load,
  input  logic              load_word,
  input  logic [255:0]      corr_rd_data,
  input  logic              boundary,
  input  logic [1:0]        write_s_valid,
  input  logic [1:0][3:0]   write_s_entry,
  input  logic [1:0][31:0]  write_s_data,
  input  logic [3:0][31:0]  gram_diagonal,
  input  logic [4:0]        address_ga,
  input  logic [3:0]        address_gb,
  input  logic [3:0]        address_s0,
  input  logic [3:0]        address_s1,
  input  logic [3:0]        address_s2,
  output logic [31:0]       port_ga,
  output logic [31:0]       port_gb,
  output logic [31:0]       port_s0,
  output logic [31:0]       port_s1,
  output logic [31:0]       port_s2
);

  logic        channel_gate;
  logic        solve_gate;
  logic        channel_clk;
  logic        solve_clk;
  logic [31:0] channel [16];
  logic [31:0] solution [16];

  // Gate the second register stage and the solve registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_gate <= 1'b0;
      solve_gate <= 1'b0;
    end else begin
      channel_gate <= gate_channel_early;
      solve_gate <= gate_solve_early;
    end
  end

  chest_clock_gate u_channel_gate (
    .clk         (clk),
    .enable      (channel_gate),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  chest_clock_gate u_solve_gate (
    .clk         (clk),
    .enable      (solve_gate),
    .test_enable (scan_en),
    .gated_clk   (solve_clk)
  );

  // Register bank words on arrival; entry 4r+t holds H[r][t]
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar column = 0; column < 4; column++) begin : g_column
      always_ff @(posedge channel_clk) begin
        if (load && load_word == 1'(column >> 1)) begin
          channel[4 * bank + column] <= corr_rd_data[64 * bank + 32 * (column & 1) +: 32];
        end
      end
    end
  end

  // Copy the channel at the slot boundary, then hold y, z and x
  for (genvar entry = 0; entry < 16; entry++) begin : g_solve
    always_ff @(posedge solve_clk) begin
      if (boundary) begin
        solution[entry] <= channel[entry];
      end else if (write_s_valid[0] && write_s_entry[0] == 4'(entry)) begin
        solution[entry] <= write_s_data[0];
      end else if (write_s_valid[1] && write_s_entry[1] == 4'(entry)) begin
        solution[entry] <= write_s_data[1];
      end
    end
  end

  // Read ports
  assign port_ga = address_ga[4] ? gram_diagonal[address_ga[1:0]] : channel[address_ga[3:0]];
  assign port_gb = channel[address_gb];
  assign port_s0 = solution[address_s0];
  assign port_s1 = solution[address_s1];
  assign port_s2 = solution[address_s2];

endmodule

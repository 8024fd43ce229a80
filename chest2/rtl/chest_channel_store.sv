// Channel store and solve registers

module chest_channel_store (
  input  logic              clk,
  input  logic              scan_en,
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

  logic [31:0] channel [16];
  logic [31:0] solution [16];

  // Second register stage, one clock gate per bank word; entry 4r+t holds H[r][t]
  for (genvar word = 0; word < 2; word++) begin : g_word
    logic word_clk;

    chest_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && load_word == 1'(word)),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      for (genvar half = 0; half < 2; half++) begin : g_half
        logic [31:0] value;

        always_ff @(posedge word_clk) begin
          value <= corr_rd_data[64 * bank + 32 * half +: 32];
        end

        assign channel[4 * bank + 2 * word + half] = value;
      end
    end
  end

  // Solve registers: the channel copied at the slot boundary, then y, z and x
  for (genvar entry = 0; entry < 16; entry++) begin : g_solve
    logic write0;
    logic write1;
    logic entry_clk;

    assign write0 = write_s_valid[0] && write_s_entry[0] == 4'(entry);
    assign write1 = write_s_valid[1] && write_s_entry[1] == 4'(entry);

    chest_clock_gate u_gate (
      .clk         (clk),
      .enable      (boundary || write0 || write1),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [31:0] value;

    always_ff @(posedge entry_clk) begin
      if (boundary) begin
        value <= channel[entry];
      end else if (write0) begin
        value <= write_s_data[0];
      end else begin
        value <= write_s_data[1];
      end
    end

    assign solution[entry] = value;
  end

  // Read ports
  assign port_ga = address_ga[4] ? gram_diagonal[address_ga[1:0]] : channel[address_ga[3:0]];
  assign port_gb = channel[address_gb];
  assign port_s0 = solution[address_s0];
  assign port_s1 = solution[address_s1];
  assign port_s2 = solution[address_s2];

endmodule

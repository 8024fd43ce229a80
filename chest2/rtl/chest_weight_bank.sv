// Weight bank

module chest_weight_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // clearing
  input  logic        clear_busy,
  input  logic [7:0]  clear_address,

  // detector reads and weight writes
  input  logic        access_enable,
  input  logic        access_write,
  input  logic        access_high,
  input  logic [7:0]  access_address,
  input  logic [63:0] word_low,
  input  logic [63:0] word_high,

  output logic [63:0] read_data
);

  logic        enable_next;
  logic        write_next;
  logic [7:0]  address_next;
  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [63:0] sram_write_data;
  logic [63:0] sram_read_data;
  logic        read_arriving;
  logic        bank_clk;
  logic        write_clk;
  logic        read_clk;

  // Select the port owner
  always_comb begin
    if (clear_busy) begin
      enable_next  = 1'b1;
      write_next   = 1'b1;
      address_next = clear_address;
    end else begin
      enable_next  = access_enable;
      write_next   = access_write;
      address_next = access_address;
    end
  end

  // Stop the bank's clock while it is idle
  // The pin control registers, the SRAM and both data gates run from this clock. It also
  // ticks on the edges after an access, so that sram_enable and read_arriving fall again.
  chest_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (enable_next | write_next | sram_enable | read_arriving),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Register the macro's control and address pins
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable   <= 1'b0;
      sram_write    <= 1'b0;
      sram_address  <= 8'd0;
      read_arriving <= 1'b0;
    end else begin
      sram_enable   <= enable_next;
      sram_write    <= write_next;
      sram_address  <= address_next;
      read_arriving <= sram_enable & ~sram_write;
    end
  end

  // Register the write data behind the write path gate
  // Clearing writes zeros through the data register rather than its reset value, because a register
  // behind a closed gate need not see the reset at power-up in simulation.
  chest_clock_gate u_write_gate (
    .clk         (bank_clk),
    .enable      (write_next),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write_data <= '0;
    end else if (clear_busy) begin
      sram_write_data <= '0;
    end else begin
      sram_write_data <= access_high ? word_high : word_low;
    end
  end

  chest_sram u_sram (
    .clk        (bank_clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // Register the read data at the macro pins
  chest_clock_gate u_read_gate (
    .clk         (bank_clk),
    .enable      (read_arriving),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= sram_read_data;
  end

endmodule

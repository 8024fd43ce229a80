// Scan shift check of the chest netlist

`timescale 1ns/1ps

module scan_flush_tb;

  localparam real HALF_PERIOD_NS = 20.0;
  localparam int  CHAINS = 9;
  localparam int  PATTERN_BITS = 256;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        ring_out;
  logic        det_req_ready;
  logic        det_rsp_valid;
  logic        det_rsp_last;
  logic [63:0] det_rsp_data;
  logic [3:0]  det_rsp_exponent;
  logic        det_pass_done;

  chest dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in          (1'b0),
    .ring_shift       (1'b0),
    .ring_update      (1'b0),
    .ring_out         (ring_out),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .fft_valid        (1'b0),
    .fft_block_start  (1'b0),
    .fft_data         (96'd0),
    .fft_bin          (8'd0),
    .fft_symbol       (2'd0),
    .det_req_valid    (1'b0),
    .det_req_bin      (7'd0),
    .det_req_ready    (det_req_ready),
    .det_rsp_valid    (det_rsp_valid),
    .det_rsp_last     (det_rsp_last),
    .det_rsp_data     (det_rsp_data),
    .det_rsp_exponent (det_rsp_exponent),
    .det_pass_done    (det_pass_done)
  );

  // Both clocks at the shift period, in phase
  always #(HALF_PERIOD_NS) core_clk = ~core_clk;
  always #(HALF_PERIOD_NS) ring_clk = ~ring_clk;

  int  length [CHAINS];
  bit  pattern [CHAINS][$];
  int  matched [CHAINS];
  int  wrong [CHAINS];
  int  unknown [CHAINS];
  int  faults = 0;

  // Read the chain lengths
  task automatic read_chains();
    string path;
    string line;
    string clock_name;
    string first;
    string last;
    int    file;
    int    chain;
    int    flops;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL scan: no +chains=FILE given");
      $fatal(1, "no chain list");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL scan: cannot open %s", path);
      $fatal(1, "no chain list");
    end
    for (int index = 0; index < CHAINS; index++) length[index] = 0;
    void'($fgets(line, file));
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %s %d %s %s", chain, clock_name, flops, first, last) == 5 && chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        $display("scan: chain %0d on %s, %0d flops", chain, clock_name, flops);
      end
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] <= 0) begin
        $display("FAIL scan: chain %0d is not in %s", index, path);
        $fatal(1, "incomplete chain list");
      end
    end
  endtask

  initial begin
    int longest;
    int cycles;
    int lfsr;

    read_chains();
    longest = 0;
    foreach (length[index]) if (length[index] > longest) longest = length[index];
    cycles = longest + PATTERN_BITS + 2;

    // Draw one pattern a chain, longer than the chain and the checked window
    lfsr = 32'h1d872b41;
    for (int index = 0; index < CHAINS; index++) begin
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[index].push_back(lfsr[0]);
      end
      matched[index] = 0;
      wrong[index] = 0;
      unknown[index] = 0;
    end
    $display("scan: shifting %0d cycles with scan_mode = 1 and scan_en = 1", cycles);

    // Shift, driving on the falling edge and looking after each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int index = 0; index < CHAINS; index++) begin
        int source;
        source = cycle - length[index];
        if (source >= 0 && source < PATTERN_BITS) begin
          if ($isunknown(scan_out[index])) begin
            unknown[index]++;
          end else if (scan_out[index] === pattern[index][source]) begin
            matched[index]++;
          end else begin
            wrong[index]++;
          end
        end
        scan_in[index] = pattern[index][cycle];
      end
      if (cycle % 200 == 0) $display("scan: cycle %0d of %0d", cycle, cycles);
    end

    // Judge each chain
    for (int index = 0; index < CHAINS; index++) begin
      bit good;
      good = matched[index] == PATTERN_BITS;
      $display("scan: chain %0d: %0d of %0d bits out after %0d cycles, %0d wrong, %0d unknown%s",
               index, matched[index], PATTERN_BITS, length[index], wrong[index], unknown[index], good ? "" : "  <- fails");
      if (!good) faults++;
    end
    if (faults == 0) begin
      $display("PASS scan: 9 of 9 chains shift %0d bits through their full length (longest %0d)", PATTERN_BITS, longest);
    end else begin
      $display("FAIL scan: %0d of 9 chains do not shift through their length", faults);
      $error("scan chains broken");
    end
    $finish;
  end

endmodule

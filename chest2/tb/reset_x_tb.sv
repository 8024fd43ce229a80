// Reset x check of chest

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_NS = 3.57;
  localparam real RING_HALF_NS = 20.0;
  localparam int  RESET_RING_CYCLES = 8;
  localparam int  SETTLE_RING_CYCLES = 3;
  localparam int  RUN_CORE_CYCLES = 3000;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        ring_in = 1'b0;
  logic        ring_shift = 1'b0;
  logic        ring_update = 1'b0;
  logic        ring_out;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;
  logic        fft_valid = 1'b0;
  logic        fft_block_start = 1'b0;
  logic [95:0] fft_data = '0;
  logic [7:0]  fft_bin = '0;
  logic [1:0]  fft_symbol = '0;
  logic        det_req_valid = 1'b0;
  logic [6:0]  det_req_bin = '0;
  logic        det_req_ready;
  logic        det_rsp_valid;
  logic        det_rsp_last;
  logic [63:0] det_rsp_data;
  logic [3:0]  det_rsp_exponent;
  logic        det_pass_done;

  chest dut (.*);

  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // Control outputs under watch
  // On a netlist with stitched chains scan_out shows the last flop of each
  // chain, which may hold data without a reset, so +chains_stitched leaves it out.
  bit          chains_stitched;
  int          control_bits;
  logic [13:0] controls;

  initial begin
    chains_stitched = $test$plusargs("chains_stitched");
    control_bits = chains_stitched ? 5 : 14;
  end

  assign controls = {det_req_ready, det_rsp_valid, det_rsp_last, det_pass_done, ring_out,
                     chains_stitched ? 9'd0 : scan_out};

  bit   watching = 1'b0;
  int   samples = 0;
  int   unknowns = 0;
  int   faults = 0;
  real  watch_start_ns;

  // Report an unknown control output
  task automatic report_unknown(string where);
    unknowns++;
    if (unknowns <= 10) begin
      $display("reset x: at %0t %s, unknown control: det_req_ready=%b det_rsp_valid=%b det_rsp_last=%b det_pass_done=%b ring_out=%b scan_out=%b",
               $realtime, where, det_req_ready, det_rsp_valid, det_rsp_last, det_pass_done, ring_out, scan_out);
    end
  endtask

  // Sample between edges of both clocks
  always @(negedge core_clk) begin
    if (watching) begin
      samples++;
      if ($isunknown(controls)) report_unknown("on core_clk");
    end
  end

  always @(negedge ring_clk) begin
    if (watching) begin
      samples++;
      if ($isunknown(controls)) report_unknown("on ring_clk");
    end
  end

  // Catch a change to x between the samples
  always @(controls) begin
    if (watching && $isunknown(controls)) report_unknown("between edges");
  end

  initial begin
    // Start from the power-up state with both resets released
    $timeformat(-9, 1, " ns", 12);
    $display("reset x: clocks running, resets released, inputs quiet");
    repeat (4) @(posedge ring_clk);

    // Assert both resets
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    $display("reset x: both resets asserted at %0t", $realtime);

    // Watch from a few cycles of the slower clock after the assertion
    repeat (SETTLE_RING_CYCLES) @(posedge ring_clk);
    #1;
    watching = 1'b1;
    watch_start_ns = $realtime;
    $display("reset x: watching the control outputs from %0t", $realtime);
    repeat (RESET_RING_CYCLES - SETTLE_RING_CYCLES) @(posedge ring_clk);

    // Release both resets away from the clock edges
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset x: both resets released at %0t", $realtime);

    // Run through clearing and the ring's first transfer
    repeat (RUN_CORE_CYCLES) @(posedge core_clk);
    $display("reset x: %0d samples from %0.1f ns to %0t, det_req_ready=%b after clearing",
             samples, watch_start_ns, $realtime, det_req_ready);

    if (det_req_ready !== 1'b1) begin
      $display("reset x: det_req_ready is not high after clearing");
      faults++;
    end
    if (unknowns == 0 && faults == 0) begin
      $display("PASS reset x: 0 unknown in %0d samples of %0d control bits", samples, control_bits);
    end else begin
      $display("FAIL reset x: %0d unknown in %0d samples of %0d control bits", unknowns, samples, control_bits);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule

// Ring crossings, core side

module chest_ring_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_busy,

  // held configuration from the ring
  input  logic [2:0]  held_alpha,
  input  logic        held_auto_pass,
  input  logic [15:0] held_sigma2,
  input  logic        config_toggle,
  input  logic        pass_toggle,
  output logic        pass_seen,

  // status toward the ring
  input  logic [15:0] drop_count,
  input  logic [7:0]  pass_count,
  output logic        status_toggle,
  output logic [15:0] status_drop_count,
  output logic [7:0]  status_pass_count,
  input  logic        status_ack,

  // captured configuration
  output logic [2:0]  cfg_alpha,
  output logic        cfg_auto_pass,
  output logic [15:0] cfg_sigma2,
  output logic        pass_request
);

  logic [2:0] ring_sync;
  logic       config_seen;
  logic [1:0] settle_count;
  logic       first_load;
  logic       config_arrived;
  logic       pass_arrived;
  logic       status_free;
  logic [2:0] alpha_limited;
  logic       status_clk;

  // Synchronize the ring's toggles
  chest_sync #(
    .WIDTH (3)
  ) u_ring_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in ({status_ack, pass_toggle, config_toggle}),
    .sync_out (ring_sync)
  );

  // Count the synchronizer's settling edges after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
    end else if (settle_count != 2'd3) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign first_load     = settle_count == 2'd2;
  assign config_arrived = ring_sync[0] != config_seen;
  assign alpha_limited  = (held_alpha > 3'd4) ? 3'd4 : held_alpha;

  // Take the configuration
  // The word is loaded once after reset whatever the toggle parity, and
  // again on every toggle edge. Both happen only while the word is settled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_seen   <= 1'b0;
      cfg_alpha     <= 3'd2;
      cfg_auto_pass <= 1'b1;
      cfg_sigma2    <= 16'h0040;
    end else begin
      if (config_arrived) begin
        config_seen <= ring_sync[0];
      end
      if (config_arrived | first_load) begin
        cfg_alpha     <= alpha_limited;
        cfg_auto_pass <= held_auto_pass;
        cfg_sigma2    <= held_sigma2;
      end
    end
  end

  // Turn a pass toggle edge into a request
  // Edges seen during clearing only move the reference.
  assign pass_arrived = ring_sync[1] != pass_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_seen    <= 1'b0;
      pass_request <= 1'b0;
    end else begin
      pass_request <= 1'b0;
      if (pass_arrived) begin
        pass_seen    <= ring_sync[1];
        pass_request <= ~clear_busy;
      end
    end
  end

  // Send the status whenever the ring has taken the last one
  assign status_free = ring_sync[2] == status_toggle;

  chest_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_free),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status_toggle     <= 1'b0;
      status_drop_count <= '0;
      status_pass_count <= '0;
    end else begin
      status_toggle     <= ~status_toggle;
      status_drop_count <= drop_count;
      status_pass_count <= pass_count;
    end
  end

endmodule

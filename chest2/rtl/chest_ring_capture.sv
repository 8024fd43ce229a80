// Ring crossings, core side

module chest_ring_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear_busy,
  input  logic [7:0]  clear_address,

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

  logic [2:0]  ring_sync;
  logic        config_seen;
  logic [1:0]  settle_count;
  logic        sync_ready;
  logic        reload_pending;
  logic        config_arrived;
  logic        config_wanted;
  logic [19:0] config_sample;
  logic        config_agreed;
  logic        pass_arrived;
  logic        pass_waiting;
  logic        clear_tail;
  logic        status_free;
  logic [2:0]  alpha_limited;
  logic        status_clk;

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
    end else if (!settle_count[1]) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign sync_ready     = settle_count[1];
  assign config_arrived = ring_sync[0] != config_seen;
  assign config_wanted  = sync_ready & (config_arrived | reload_pending);
  assign alpha_limited  = (config_sample[2:0] > 3'd4) ? 3'd4 : config_sample[2:0];

  // Sample the held word once the toggle has passed the synchronizer
  // A ring reset sets the word to the defaults at any time, so it is taken only
  // when two samples agree.
  chest_word_sample #(
    .WIDTH (20)
  ) u_config_sample (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (config_wanted),
    .word    ({held_sigma2, held_auto_pass, held_alpha}),
    .sample  (config_sample),
    .agreed  (config_agreed)
  );

  // Take the configuration
  // The word is taken once after reset whatever the toggle parity, and again
  // after every toggle edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_pending <= 1'b1;
      config_seen    <= 1'b0;
      cfg_alpha      <= 3'd2;
      cfg_auto_pass  <= 1'b1;
      cfg_sigma2     <= 16'h0040;
    end else if (config_agreed) begin
      reload_pending <= 1'b0;
      config_seen    <= ring_sync[0];
      cfg_alpha      <= alpha_limited;
      cfg_auto_pass  <= config_sample[3];
      cfg_sigma2     <= config_sample[19:4];
    end
  end

  // Turn a pass toggle edge into a request
  // During clearing the reference keeps its reset value, then follows the toggle
  // without a request over the last 64 cycles. The ring's default transfer reloads
  // the toggle from its copy of this reference, which can lag by three ring_clk
  // edges. Any reload that this lag makes stale lands early enough in those 64 cycles
  // to be followed before clearing ends, so the two agree whatever the order of the
  // resets. Until the tail the reference also keeps the toggle's unknown power-up
  // value away from the ring's first reload.
  assign pass_arrived = ring_sync[1] != pass_seen;
  assign clear_tail   = clear_busy & (clear_address[7:6] == 2'b11);

  // Wait for the configuration sent with the request
  // Every pass toggle edge comes with a configuration toggle edge, which can pass its
  // synchronizer one edge later. The request waits one edge, and then until the word
  // is taken, so that the pass starts on the configuration of its own update.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_seen    <= 1'b0;
      pass_waiting <= 1'b0;
      pass_request <= 1'b0;
    end else begin
      pass_request <= 1'b0;
      pass_waiting <= pass_arrived & ~clear_busy;
      if (clear_busy) begin
        if (clear_tail) begin
          pass_seen <= ring_sync[1];
        end
      end else if (pass_arrived & pass_waiting & ~config_wanted) begin
        pass_seen    <= ring_sync[1];
        pass_request <= 1'b1;
      end
    end
  end

  // Send the status whenever the ring has taken the last one
  // The core reset clears the word and the toggle, and the ring takes the word
  // only when two of its samples agree. No new word is sent during clearing.
  assign status_free = (ring_sync[2] == status_toggle) & ~clear_busy;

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

  // Outside reset the word changes only after the acknowledge of the last word has passed
  // the synchronizer, and that acknowledge is the one that the ring gave before the
  // synchronizer's first stage took it, three edges before the change shows here.
  // A ring reset can clear the ring's acknowledge after that edge, so the ring's
  // present value is not checked.
  assert property (@(posedge clk) disable iff (!rst_n || scan_en)
    (status_drop_count != $past(status_drop_count) || status_pass_count != $past(status_pass_count))
      |-> $past(ring_sync[2] == status_toggle) && $past(status_ack, 3) == $past(status_toggle));

endmodule

// Control ring

module chest_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,

  // held configuration toward the core
  output logic [2:0]  held_alpha,
  output logic        held_auto_pass,
  output logic [15:0] held_sigma2,
  output logic        config_toggle,
  output logic        pass_toggle,
  input  logic        pass_seen,

  // status from the core
  input  logic        status_toggle,
  input  logic [15:0] status_drop_count,
  input  logic [7:0]  status_pass_count,
  output logic        status_ack
);

  localparam logic [2:0]  DEFAULT_ALPHA     = 3'd2;
  localparam logic        DEFAULT_AUTO_PASS = 1'b1;
  localparam logic [15:0] DEFAULT_SIGMA2    = 16'h0040;

  logic        in_q;
  logic        shift_q;
  logic        update_q;
  logic [47:0] frame;
  logic [47:0] readback;
  logic        defaults_pending;
  logic        defaults_send;
  logic        update_now;
  logic [1:0]  core_sync;
  logic        status_arrived;
  logic [15:0] drop_count_copy;
  logic [7:0]  pass_count_copy;
  logic [23:0] status_sample;
  logic        status_agreed;

  // Register the ring ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_q     <= 1'b0;
      shift_q  <= 1'b0;
      update_q <= 1'b0;
    end else begin
      in_q     <= ring_in;
      shift_q  <= ring_shift;
      update_q <= ring_update;
    end
  end

  assign update_now = update_q & ~shift_q;

  // Assemble the readback frame
  assign readback = {pass_count_copy, drop_count_copy, frame[23:8], 4'b0000, frame[3:0]};

  // Shift or update the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
    end else if (shift_q) begin
      frame <= {in_q, frame[47:1]};
    end else if (update_q) begin
      frame <= readback;
    end
  end

  assign ring_out = frame[0];

  // Send the defaults on the second edge after release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      defaults_pending <= 1'b1;
      defaults_send    <= 1'b0;
    end else begin
      defaults_pending <= 1'b0;
      defaults_send    <= defaults_pending;
    end
  end

  // Synchronize the core's toggles
  // These stay off the ring reset, so that the pass toggle can be reloaded
  // from a settled acknowledge right after the release.
  chest_sync #(
    .WIDTH (2)
  ) u_core_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in ({status_toggle, pass_seen}),
    .sync_out (core_sync)
  );

  // Hold the configuration
  // The ring reset restores the defaults at once. The core takes the word only when
  // two of its samples agree, so it never takes a word that the reset is changing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_alpha     <= DEFAULT_ALPHA;
      held_auto_pass <= DEFAULT_AUTO_PASS;
      held_sigma2    <= DEFAULT_SIGMA2;
    end else if (update_now) begin
      held_alpha     <= frame[2:0];
      held_auto_pass <= frame[3];
      held_sigma2    <= frame[23:8];
    end else if (defaults_send) begin
      held_alpha     <= DEFAULT_ALPHA;
      held_auto_pass <= DEFAULT_AUTO_PASS;
      held_sigma2    <= DEFAULT_SIGMA2;
    end
  end

  // Toggle the configuration on every transfer
  // The reset clears it, which the core takes as a transfer of the defaults,
  // and the default transfer after the release flips it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_toggle <= 1'b0;
    end else if (update_now | defaults_send) begin
      config_toggle <= ~config_toggle;
    end
  end

  // Toggle the pass request
  // The default transfer reloads it from the core's acknowledge, which
  // starts no pass and gives the toggle a known value after power-up.
  // It stays off the reset, which would start a pass. An update at the edge
  // where the reset asserts flips this one bit or leaves it, so its request
  // is either sent or lost.
  always_ff @(posedge clk) begin
    if (update_now & frame[4]) begin
      pass_toggle <= defaults_send ? ~core_sync[0] : ~pass_toggle;
    end else if (defaults_send) begin
      pass_toggle <= core_sync[0];
    end
  end

  // Take the status and acknowledge it
  // A core reset clears the word at any time, so it is copied only when two
  // samples agree, and acknowledged with the copy.
  assign status_arrived = core_sync[1] != status_ack;

  chest_word_sample #(
    .WIDTH (24)
  ) u_status_sample (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (status_arrived),
    .word    ({status_pass_count, status_drop_count}),
    .sample  (status_sample),
    .agreed  (status_agreed)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack      <= 1'b0;
      drop_count_copy <= '0;
      pass_count_copy <= '0;
    end else if (status_agreed) begin
      status_ack      <= core_sync[1];
      drop_count_copy <= status_sample[15:0];
      pass_count_copy <= status_sample[23:16];
    end
  end

endmodule

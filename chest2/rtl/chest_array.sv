// Inversion array

module chest_array
  import chest_arith_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  // The bank read fields are used by the sequencer alone
  /* verilator lint_off UNUSEDSIGNAL */
  input  schedule_row_t control,
  /* verilator lint_on UNUSEDSIGNAL */
  input  gate_row_t     gate_early,
  input  logic [1:0]    recip_column,
  input  logic          boundary,
  input  logic          normalize_start,
  input  logic          normalize_start_early,
  input  logic [6:0]    normalize_bin,
  input  logic [15:0]   sigma2,
  input  logic [255:0]  corr_rd_data,
  input  logic          wr_done,
  output logic          wr_valid,
  output logic [6:0]    wr_bin,
  output logic [3:0]    wr_exponent,
  output logic [511:0]  wr_data,
  output logic          normalizer_busy,
  output logic [3:0][10:0] antenna_key
);

  logic [31:0]        port_ga;
  logic [31:0]        port_gb;
  logic [31:0]        port_f0;
  logic [31:0]        port_f1;
  logic [31:0]        port_s0;
  logic [31:0]        port_s1;
  logic [31:0]        port_s2;
  logic [14:0]        port_rp;
  logic [3:0][31:0]   gram_diagonal;
  logic [3:0][15:0]   factor_diagonal;
  logic signed [5:0]  gram_shift;
  logic [5:0]         factor_exponent;
  logic [3:0]         channel_shift;
  logic [3:0][4:0]    recip_shift;
  logic [3:0]         lz_max;
  logic [31:0]        result [MAX_LANES];
  logic [63:0]        raw [MAX_LANES];

  logic               write_g_valid;
  logic [31:0]        write_g_data;
  logic [1:0]         write_f_valid;
  logic [1:0][3:0]    write_f_entry;
  logic [1:0][31:0]   write_f_data;
  logic [1:0]         write_s_valid;
  logic [1:0][3:0]    write_s_entry;
  logic [1:0][31:0]   write_s_data;
  logic [63:0]        write_buffer_data;

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    chest_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .gate_early    (gate_early.lane[lane]),
      .control       (control.lane[lane]),
      .port_ga       (port_ga),
      .port_f0       (port_f0),
      .port_s0       (port_s0),
      .port_s1       (port_s1),
      .port_gb       (port_gb),
      .port_f1       (port_f1),
      .port_s2       (port_s2),
      .port_rp       (port_rp),
      .sigma2        (sigma2),
      .channel_shift (channel_shift),
      .gram_shift    (gram_shift),
      .recip_shift   (recip_shift),
      .result        (result[lane]),
      .raw           (raw[lane])
    );
  end

  for (genvar lane = LANES; lane < MAX_LANES; lane++) begin : g_absent
    assign result[lane] = '0;
    assign raw[lane] = '0;
  end

  // Route lane results to the write ports
  assign write_g_valid = control.write_g.valid;
  assign write_g_data = control.write_g.raw ? raw[control.write_g.lane][31:0] : result[control.write_g.lane];

  for (genvar port = 0; port < 2; port++) begin : g_write_port
    assign write_f_valid[port] = control.write_f[port].valid;
    assign write_f_entry[port] = control.write_f[port].entry;
    assign write_f_data[port] = result[control.write_f[port].lane];
    assign write_s_valid[port] = control.write_s[port].valid;
    assign write_s_entry[port] = control.write_s[port].entry;
    assign write_s_data[port] = result[control.write_s[port].lane];
  end

  assign write_buffer_data = raw[control.write_buffer.lane];

  // Register file
  chest_regfile u_regfile (
    .clk                  (clk),
    .scan_en              (scan_en),
    .boundary             (boundary),
    .write_g_valid        (write_g_valid),
    .write_g_entry        (control.write_g.entry),
    .write_g_data         (write_g_data),
    .write_f_valid        (write_f_valid),
    .write_f_entry        (write_f_entry),
    .write_f_data         (write_f_data),
    .capture_exponent     (control.gram_exponent),
    .address_f0           (control.address_f0),
    .address_f1           (control.address_f1),
    .port_f0              (port_f0),
    .port_f1              (port_f1),
    .gram_diagonal        (gram_diagonal),
    .factor_diagonal      (factor_diagonal),
    .antenna_key          (antenna_key),
    .gram_shift           (gram_shift),
    .factor_exponent      (factor_exponent),
    .factor_channel_shift (channel_shift)
  );

  // Channel and solve registers
  chest_channel_store u_channel_store (
    .clk                (clk),
    .scan_en            (scan_en),
    .load               (control.h_load),
    .load_word          (control.h_word),
    .corr_rd_data       (corr_rd_data),
    .boundary           (boundary),
    .write_s_valid      (write_s_valid),
    .write_s_entry      (write_s_entry),
    .write_s_data       (write_s_data),
    .gram_diagonal      (gram_diagonal),
    .address_ga         (control.address_ga),
    .address_gb         (control.address_gb),
    .address_s0         (control.address_s0),
    .address_s1         (control.address_s1),
    .address_s2         (control.address_s2),
    .port_ga            (port_ga),
    .port_gb            (port_gb),
    .port_s0            (port_s0),
    .port_s1            (port_s1),
    .port_s2            (port_s2)
  );

  // Reciprocal
  chest_reciprocal u_reciprocal (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .gate_early      (gate_early.recip),
    .issue           (control.recip_issue),
    .index           (control.recip_index),
    .issue_column    (recip_column),
    .factor_diagonal (factor_diagonal),
    .scale           (control.recip_scale),
    .address_rp      (control.address_rp),
    .port_rp         (port_rp),
    .recip_shift     (recip_shift),
    .lz_max          (lz_max)
  );

  // Normalize and write
  chest_normalizer u_normalizer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start_early       (normalize_start_early),
    .start             (normalize_start),
    .boundary          (boundary),
    .write_valid       (control.write_buffer.valid),
    .write_entry       (control.write_buffer.entry),
    .write_data        (write_buffer_data),
    .bin               (normalize_bin),
    .gram_exponent     (factor_exponent),
    .lz_max            (lz_max),
    .wr_done           (wr_done),
    .wr_valid          (wr_valid),
    .wr_bin            (wr_bin),
    .wr_exponent       (wr_exponent),
    .wr_data           (wr_data),
    .busy              (normalizer_busy)
  );

endmodule

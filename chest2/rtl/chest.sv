// frogmouth-chest channel estimator

module chest #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,
  input  logic        fft_valid,
  input  logic        fft_block_start,
  input  logic [95:0] fft_data,
  input  logic [7:0]  fft_bin,
  input  logic [1:0]  fft_symbol,
  input  logic        det_req_valid,
  input  logic [6:0]  det_req_bin,
  output logic        det_req_ready,
  output logic        det_rsp_valid,
  output logic        det_rsp_last,
  output logic [63:0] det_rsp_data,
  output logic [3:0]  det_rsp_exponent,
  output logic        det_pass_done
);

  logic             core_reset_n;
  logic             ring_reset_n;

  logic [2:0]       held_alpha;
  logic             held_auto_pass;
  logic [15:0]      held_sigma2;
  logic             config_toggle;
  logic             pass_toggle;
  logic             pass_seen;
  logic             status_toggle;
  logic [15:0]      status_drop_count;
  logic [7:0]       status_pass_count;
  logic             status_ack;

  logic [2:0]       cfg_alpha;
  logic             cfg_auto_pass;
  logic [15:0]      cfg_sigma2;
  logic             pass_request;

  logic             clear_busy;
  logic [7:0]       clear_address;

  logic             block_done;
  logic             banks_whole;
  logic             block_open;
  logic [15:0]      drop_count;
  logic             ingest_enable;
  logic             ingest_write;
  logic [7:0]       ingest_address;
  logic [3:0][63:0] ingest_data;
  logic [3:0][63:0] corr_read_data;

  logic             pass_active;
  logic             corr_rd_en;
  logic [7:0]       corr_rd_addr;
  logic             wr_valid;
  logic [6:0]       wr_bin;
  logic [3:0]       wr_exponent;
  logic [511:0]     wr_data;
  logic             wr_done;
  logic             pass_done;
  logic [7:0]       pass_count;

  logic [3:0]       weight_enable;
  logic [3:0]       weight_write;
  logic [3:0]       weight_high;
  logic [3:0][7:0]  weight_address;
  logic [3:0][63:0] weight_read_data;
  logic [6:0]       exponent_read_bin;
  logic [3:0]       exponent_read;
  logic             exponent_write;

  // Chains are stitched after placement
  assign scan_out = 9'd0;

  // Synchronize the resets
  chest_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  chest_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_reset_n)
  );

  // Ring and its crossings
  chest_ring u_ring (
    .clk               (ring_clk),
    .rst_n             (ring_reset_n),
    .scan_en           (scan_en),
    .ring_in           (ring_in),
    .ring_shift        (ring_shift),
    .ring_update       (ring_update),
    .ring_out          (ring_out),
    .held_alpha        (held_alpha),
    .held_auto_pass    (held_auto_pass),
    .held_sigma2       (held_sigma2),
    .config_toggle     (config_toggle),
    .pass_toggle       (pass_toggle),
    .pass_seen         (pass_seen),
    .status_toggle     (status_toggle),
    .status_drop_count (status_drop_count),
    .status_pass_count (status_pass_count),
    .status_ack        (status_ack)
  );

  chest_ring_capture u_ring_capture (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .clear_busy        (clear_busy),
    .clear_address     (clear_address),
    .held_alpha        (held_alpha),
    .held_auto_pass    (held_auto_pass),
    .held_sigma2       (held_sigma2),
    .config_toggle     (config_toggle),
    .pass_toggle       (pass_toggle),
    .pass_seen         (pass_seen),
    .drop_count        (drop_count),
    .pass_count        (pass_count),
    .status_toggle     (status_toggle),
    .status_drop_count (status_drop_count),
    .status_pass_count (status_pass_count),
    .status_ack        (status_ack),
    .cfg_alpha         (cfg_alpha),
    .cfg_auto_pass     (cfg_auto_pass),
    .cfg_sigma2        (cfg_sigma2),
    .pass_request      (pass_request)
  );

  // Clearing after core reset
  chest_clear u_clear (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .clear_busy    (clear_busy),
    .clear_address (clear_address)
  );

  // Ingest
  chest_ingest u_ingest (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .fft_valid       (fft_valid),
    .fft_block_start (fft_block_start),
    .fft_data        (fft_data),
    .fft_bin         (fft_bin),
    .fft_symbol      (fft_symbol),
    .cfg_alpha       (cfg_alpha),
    .clear_busy      (clear_busy),
    .pass_active     (pass_active),
    .block_done      (block_done),
    .banks_whole     (banks_whole),
    .block_open      (block_open),
    .drop_count      (drop_count),
    .bank_enable     (ingest_enable),
    .bank_write      (ingest_write),
    .bank_address    (ingest_address),
    .bank_write_data (ingest_data),
    .bank_read_data  (corr_read_data)
  );

  // Correlation banks
  chest_corr_bank u_corr_bank0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .clear_busy     (clear_busy),
    .clear_address  (clear_address),
    .pass_active    (pass_active),
    .pass_read      (corr_rd_en),
    .pass_address   (corr_rd_addr),
    .ingest_enable  (ingest_enable),
    .ingest_write   (ingest_write),
    .ingest_address (ingest_address),
    .ingest_data    (ingest_data[0]),
    .read_data      (corr_read_data[0])
  );

  chest_corr_bank u_corr_bank1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .clear_busy     (clear_busy),
    .clear_address  (clear_address),
    .pass_active    (pass_active),
    .pass_read      (corr_rd_en),
    .pass_address   (corr_rd_addr),
    .ingest_enable  (ingest_enable),
    .ingest_write   (ingest_write),
    .ingest_address (ingest_address),
    .ingest_data    (ingest_data[1]),
    .read_data      (corr_read_data[1])
  );

  chest_corr_bank u_corr_bank2 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .clear_busy     (clear_busy),
    .clear_address  (clear_address),
    .pass_active    (pass_active),
    .pass_read      (corr_rd_en),
    .pass_address   (corr_rd_addr),
    .ingest_enable  (ingest_enable),
    .ingest_write   (ingest_write),
    .ingest_address (ingest_address),
    .ingest_data    (ingest_data[2]),
    .read_data      (corr_read_data[2])
  );

  chest_corr_bank u_corr_bank3 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .clear_busy     (clear_busy),
    .clear_address  (clear_address),
    .pass_active    (pass_active),
    .pass_read      (corr_rd_en),
    .pass_address   (corr_rd_addr),
    .ingest_enable  (ingest_enable),
    .ingest_write   (ingest_write),
    .ingest_address (ingest_address),
    .ingest_data    (ingest_data[3]),
    .read_data      (corr_read_data[3])
  );

  // Inversion pass
  chest_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .cfg_sigma2    (cfg_sigma2),
    .cfg_auto_pass (cfg_auto_pass),
    .pass_request  (pass_request),
    .clear_busy    (clear_busy),
    .block_done    (block_done),
    .banks_whole   (banks_whole),
    .block_open    (block_open),
    .corr_rd_data  (corr_read_data),
    .wr_done       (wr_done),
    .pass_active   (pass_active),
    .corr_rd_en    (corr_rd_en),
    .corr_rd_addr  (corr_rd_addr),
    .wr_valid      (wr_valid),
    .wr_bin        (wr_bin),
    .wr_exponent   (wr_exponent),
    .wr_data       (wr_data),
    .pass_done     (pass_done),
    .pass_count    (pass_count)
  );

  // Weight banks
  chest_weight_bank u_weight_bank0 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .clear_busy     (clear_busy),
    .clear_address  (clear_address),
    .access_enable  (weight_enable[0]),
    .access_write   (weight_write[0]),
    .access_high    (weight_high[0]),
    .access_address (weight_address[0]),
    .word_low       (wr_data[0*64 +: 64]),
    .word_high      (wr_data[4*64 +: 64]),
    .read_data      (weight_read_data[0])
  );

  chest_weight_bank u_weight_bank1 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .clear_busy     (clear_busy),
    .clear_address  (clear_address),
    .access_enable  (weight_enable[1]),
    .access_write   (weight_write[1]),
    .access_high    (weight_high[1]),
    .access_address (weight_address[1]),
    .word_low       (wr_data[1*64 +: 64]),
    .word_high      (wr_data[5*64 +: 64]),
    .read_data      (weight_read_data[1])
  );

  chest_weight_bank u_weight_bank2 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .clear_busy     (clear_busy),
    .clear_address  (clear_address),
    .access_enable  (weight_enable[2]),
    .access_write   (weight_write[2]),
    .access_high    (weight_high[2]),
    .access_address (weight_address[2]),
    .word_low       (wr_data[2*64 +: 64]),
    .word_high      (wr_data[6*64 +: 64]),
    .read_data      (weight_read_data[2])
  );

  chest_weight_bank u_weight_bank3 (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .clear_busy     (clear_busy),
    .clear_address  (clear_address),
    .access_enable  (weight_enable[3]),
    .access_write   (weight_write[3]),
    .access_high    (weight_high[3]),
    .access_address (weight_address[3]),
    .word_low       (wr_data[3*64 +: 64]),
    .word_high      (wr_data[7*64 +: 64]),
    .read_data      (weight_read_data[3])
  );

  // Exponent store
  chest_exponent_store u_exponent_store (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .clear_busy     (clear_busy),
    .write_enable   (exponent_write),
    .write_bin      (wr_bin),
    .write_exponent (wr_exponent),
    .read_bin       (exponent_read_bin),
    .read_exponent  (exponent_read)
  );

  // Detector port
  chest_detector u_detector (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .clear_busy        (clear_busy),
    .det_req_valid     (det_req_valid),
    .det_req_bin       (det_req_bin),
    .det_req_ready     (det_req_ready),
    .det_rsp_valid     (det_rsp_valid),
    .det_rsp_last      (det_rsp_last),
    .det_rsp_data      (det_rsp_data),
    .det_rsp_exponent  (det_rsp_exponent),
    .det_pass_done     (det_pass_done),
    .pass_done         (pass_done),
    .wr_valid          (wr_valid),
    .wr_bin            (wr_bin),
    .wr_done           (wr_done),
    .bank_enable       (weight_enable),
    .bank_write        (weight_write),
    .bank_high         (weight_high),
    .bank_address      (weight_address),
    .bank_read_data    (weight_read_data),
    .exponent_read_bin (exponent_read_bin),
    .exponent_read     (exponent_read),
    .exponent_write    (exponent_write)
  );

endmodule

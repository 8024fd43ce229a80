// frogmouth-chest testbench

`timescale 1ns / 1ps

module chest_tb;

  parameter int LANES = 2;

  localparam int BINS = 128;
  localparam int BLOCKS = 9;
  localparam int SETS = 15;
  localparam int STREAM_MAX = 1024;
  localparam int PASS_LIMIT = BINS * 288 / LANES;
  localparam int CLEAR_MIN = 256;
  localparam int CLEAR_MAX = 300;
  localparam int WAIT_MAX = 30;
  localparam int SLOT_CYCLES = 288 / LANES - 1;

  // Core reset in the antenna_order run, at about row 40 of the slot that factors RESET_BIN
  // At 2 lanes the fill before the first slot (the Gram of bin 0) takes 53 cycles, and the factor and solve
  // of a bin take rows 0 to 93 of its slot. Bins 64 and 66 are reordered too, so a drift of a few cycles
  // still cuts a reordered bin.
  localparam int RESET_BIN = 65;
  localparam int RESET_CYCLE = 53 + RESET_BIN * SLOT_CYCLES + 40;
  localparam realtime STATUS_SETTLE_NS = 10_000.0;

  // Weight sets, in the order of chest2/tests/cases/weights.hex; 0 is the cleared state
  localparam int SET_ZERO = 0;
  localparam int SET_WORKLOAD_1 = 1;
  localparam int SET_WORKLOAD_2 = 2;
  localparam int SET_CONFIG_C = 3;
  localparam int SET_CONFIG_C2 = 4;
  localparam int SET_DEFAULTS = 5;
  localparam int SET_RESTART = 6;
  localparam int SET_RING_RESET_1 = 7;
  localparam int SET_RING_RESET_2 = 8;
  localparam int SET_WEAK_ANTENNA = 9;
  localparam int SET_STRONG_ANTENNA = 10;
  localparam int SET_SILENT_ANTENNA = 11;
  localparam int SET_ANTENNA_ORDER = 12;
  localparam int SET_ANTENNA_ORDER_SIGMA2_0 = 13;
  localparam int SET_WEAK_PAIRS = 14;
  localparam int SET_WEAK_PAIRS_SIGMA2_0 = 15;

  // Blocks of the antenna runs in chest2/tests/cases/blocks.hex
  localparam int BLOCK_WEAK_ANTENNA = 4;
  localparam int BLOCK_STRONG_ANTENNA = 5;
  localparam int BLOCK_SILENT_ANTENNA = 6;
  localparam int BLOCK_ANTENNA_ORDER = 7;
  localparam int BLOCK_WEAK_PAIRS = 8;

  // Entries of chest2/tests/cases/table.hex
  localparam int CFG_DEFAULTS = 0;
  localparam int CFG_C = 1;
  localparam int CFG_C2 = 2;
  localparam int CFG_TRAIN_0 = 3;
  localparam int CFG_TRAIN_1 = 4;
  localparam int CFG_FULL = 5;
  localparam int CFG_LOW_SIGMA2 = 6;
  localparam int CFG_C_MANUAL = 7;
  localparam int DROPS_WORKLOAD = 8;
  localparam int PASSES_WORKLOAD = 9;
  localparam int DROPS_INGEST = 10;
  localparam int PASSES_INGEST = 11;
  localparam int DROPS_RESETS_CORE = 12;
  localparam int PASSES_RESETS_RING = 13;
  localparam int DROPS_RESETS_BOTH = 14;
  localparam int PASSES_RESETS_BOTH = 15;
  localparam int STREAM_LENGTH = 16;
  localparam int CFG_WEAK_ANTENNA = 17;
  localparam int CFG_STRONG_ANTENNA = 18;
  localparam int CFG_SILENT_ANTENNA = 19;
  localparam int CFG_ANTENNA_ORDER = 20;
  localparam int CFG_ANTENNA_ORDER_SIGMA2_0 = 21;
  localparam int CFG_WEAK_PAIRS = 22;
  localparam int CFG_WEAK_PAIRS_SIGMA2_0 = 23;

  localparam logic [23:0] PASS_REQUEST = 24'h10;

  // Ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  wire ring_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;
  logic fft_valid = 1'b0;
  logic fft_block_start = 1'b0;
  logic [95:0] fft_data = '0;
  logic [7:0] fft_bin = '0;
  logic [1:0] fft_symbol = '0;
  logic det_req_valid = 1'b0;
  logic [6:0] det_req_bin = '0;
  wire det_req_ready;
  wire det_rsp_valid;
  wire det_rsp_last;
  wire [63:0] det_rsp_data;
  wire [3:0] det_rsp_exponent;
  wire det_pass_done;

  chest dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .fft_valid(fft_valid),
    .fft_block_start(fft_block_start),
    .fft_data(fft_data),
    .fft_bin(fft_bin),
    .fft_symbol(fft_symbol),
    .det_req_valid(det_req_valid),
    .det_req_bin(det_req_bin),
    .det_req_ready(det_req_ready),
    .det_rsp_valid(det_rsp_valid),
    .det_rsp_last(det_rsp_last),
    .det_rsp_data(det_rsp_data),
    .det_rsp_exponent(det_rsp_exponent),
    .det_pass_done(det_pass_done)
  );

  // Vectors
  logic [95:0] block_table [BLOCKS * 512];
  logic [63:0] weight_table [SETS * BINS * 8];
  logic [3:0] exponent_table [SETS * BINS];
  logic [19:0] order_table [SETS * BINS];
  logic [127:0] stream_table [STREAM_MAX];
  logic [31:0] table_entry [32];

  initial begin
    $readmemh("chest2/tests/cases/blocks.hex", block_table);
    $readmemh("chest2/tests/cases/weights.hex", weight_table);
    $readmemh("chest2/tests/cases/exponents.hex", exponent_table);
    $readmemh("chest2/tests/cases/orders.hex", order_table);
    $readmemh("chest2/tests/cases/stream.hex", stream_table);
    $readmemh("chest2/tests/cases/table.hex", table_entry);
  end

  // Clocks
  real core_period = 7.14;
  real ring_period = 40.0;
  longint cycle = 0;
  longint ring_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.14;
    $display("bench: core_clk %0.2f ns, ring_clk %0.2f ns, LANES %0d", core_period, ring_period, LANES);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(3.3);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  realtime last_fall_time = 0;

  always @(posedge core_clk)
    cycle = cycle + 1;

  always @(negedge core_clk)
    last_fall_time = $realtime;

  always @(posedge ring_clk)
    ring_cycle = ring_cycle + 1;

  // Error reporting
  int errors = 0;
  string test_name = "workload";

  // Print the first 40 errors, and every verdict on counts, which a flood of port errors would hide
  function automatic void fail(string message, bit verdict = 0);
    errors++;
    if (errors <= 40 || verdict)
      $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(string message);
    $display("bench %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic longint now_ns();
    return longint'($realtime);
  endfunction

  // Core reset tracking
  typedef enum int {IN_RESET, CLEARING, RUNNING} core_state_t;
  core_state_t core_state = IN_RESET;
  longint reset_check_cycle = 3;
  longint reset_release_cycle = 0;

  // Detector scoreboard
  typedef struct {
    int bin;
    longint accept_edge;
    bit during_pass;
  } request_t;

  request_t requests[$];
  request_t burst_request;
  bit in_burst = 0;
  int burst_beat = 0;
  logic [63:0] burst_data [8];
  logic [3:0] burst_exponent;
  longint last_accept_edge = -100;

  int bin_old [BINS];
  int bin_new [BINS];
  bit bin_new_seen [BINS];
  bit bin_read_after_done [BINS];
  int pass_sets[$];
  longint pass_starts[$];
  int passes_done = 0;
  int pass_done_pulses = 0;
  int max_inversion_cycles = 0;
  int last_inversion_cycles = 0;
  bit pass_done_seen = 0;

  int bursts_checked = 0;
  int bursts_old = 0;
  int bursts_new = 0;
  int bursts_waited = 0;
  int max_latency = 0;

  function automatic logic [63:0] expected_word(int set, int bin, int beat);
    if (set == SET_ZERO)
      return '0;
    return weight_table[((set - 1) * BINS + bin) * 8 + beat];
  endfunction

  function automatic logic [3:0] expected_exponent(int set, int bin);
    if (set == SET_ZERO)
      return '0;
    return exponent_table[(set - 1) * BINS + bin];
  endfunction

  function automatic bit burst_matches(int set, int bin);
    if (burst_exponent !== expected_exponent(set, bin))
      return 0;
    for (int beat = 0; beat < 8; beat++)
      if (burst_data[beat] !== expected_word(set, bin, beat))
        return 0;
    return 1;
  endfunction

  function automatic void set_all_bins(int set);
    for (int bin = 0; bin < BINS; bin++) begin
      bin_old[bin] = set;
      bin_new[bin] = set;
      bin_new_seen[bin] = 0;
      bin_read_after_done[bin] = 0;
    end
  endfunction

  function automatic void expect_pass(int set, longint start_cycle);
    if (pass_sets.size() == 0)
      for (int bin = 0; bin < BINS; bin++) begin
        bin_new[bin] = set;
        bin_new_seen[bin] = 0;
        bin_read_after_done[bin] = 0;
      end
    pass_sets.push_back(set);
    pass_starts.push_back(start_cycle);
  endfunction

  function automatic string burst_text();
    string text;
    text = $sformatf("exponent %h data", burst_exponent);
    for (int beat = 0; beat < 8; beat++)
      text = {text, $sformatf(" %h", burst_data[beat])};
    return text;
  endfunction

  function automatic string set_text(int set, int bin);
    string text;
    text = $sformatf("set %0d exponent %h data", set, expected_exponent(set, bin));
    for (int beat = 0; beat < 8; beat++)
      text = {text, $sformatf(" %h", expected_word(set, bin, beat))};
    return text;
  endfunction

  // Factor order coverage
  // Each line of orders.hex holds a bin's weak mask and then t_0 to t_3, one hex digit each. A bin counts
  // for its order only when its burst matched the weights bit-exactly. The netlist has no sequencer
  // hierarchy to sample.
  localparam int ORDER_CODES = 256;

  int order_hits [ORDER_CODES];
  bit order_due [ORDER_CODES];

  // Orders as 2 bits an antenna, t_0 in bits 1:0
  function automatic logic [7:0] factor_order(int set, int bin);
    logic [19:0] line;
    line = order_table[(set - 1) * BINS + bin];
    return {line[1:0], line[5:4], line[9:8], line[13:12]};
  endfunction

  function automatic string order_text(logic [7:0] order);
    return $sformatf("%0d%0d%0d%0d", order[1:0], order[3:2], order[5:4], order[7:6]);
  endfunction

  function automatic bit is_permutation(logic [7:0] order);
    logic [3:0] seen;
    seen = '0;
    for (int position = 0; position < 4; position++)
      seen[order[2 * position +: 2]] = 1'b1;
    return seen == 4'hf;
  endfunction

  // Check that every order in the vectors is a permutation that puts the strong antennas first in index order
  function automatic void check_order_table();
    int bad;
    bad = 0;
    for (int set = 1; set <= SETS; set++)
      for (int bin = 0; bin < BINS; bin++) begin
        logic [19:0] line;
        logic [7:0] order;
        logic [3:0] weak_mask;
        int position;
        bit ok;
        line = order_table[(set - 1) * BINS + bin];
        order = factor_order(set, bin);
        weak_mask = line[19:16];
        ok = line[3:2] == 2'b00 && line[7:6] == 2'b00 && line[11:10] == 2'b00 && line[15:14] == 2'b00;
        ok &= is_permutation(order);
        position = 0;
        for (int antenna = 0; antenna < 4; antenna++)
          if (!weak_mask[antenna]) begin
            ok &= int'(order[2 * position +: 2]) == antenna;
            position++;
          end
        if (!ok) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("orders.hex: set %0d bin %0d holds %h", set, bin, line));
        end
      end
  endfunction

  function automatic void sample_order(int set, int bin);
    if (set != SET_ZERO)
      order_hits[factor_order(set, bin)]++;
  endfunction

  // Mark the orders of a set whose bins were all read after its pass
  function automatic void orders_due(int set);
    if (set != SET_ZERO)
      for (int bin = 0; bin < BINS; bin++)
        order_due[factor_order(set, bin)] = 1;
  endfunction

  // Fail if an order of a set read in full, or any order where all are required, was never hit
  function automatic void check_orders(bit all_required);
    string text;
    int reached;
    int total;
    reached = 0;
    total = 0;
    text = "";
    for (int order = 0; order < ORDER_CODES; order++) begin
      if (!is_permutation(8'(order)))
        continue;
      total++;
      text = {text, $sformatf(" %s:%0d", order_text(8'(order)), order_hits[order])};
      if (order_hits[order] != 0)
        reached++;
      else if (all_required || order_due[order])
        fail($sformatf("factor order %s never hit", order_text(8'(order))));
    end
    note($sformatf("%0d of %0d factor orders hit (order:bursts)%s", reached, total, text));
  endfunction

  // Follow mode of the detector driver waits for this
  int follow_bin = 0;
  bit follow_hit = 0;

  function automatic void check_burst(int bin, int latency, bit during_pass);
    bit pass_open;
    bit ok;
    pass_open = pass_sets.size() != 0;
    bursts_checked++;
    if (latency > max_latency)
      max_latency = latency;

    // Check burst timing
    if (latency < 6)
      fail($sformatf("bin %0d burst %0d cycles after acceptance, expected 6", bin, latency));
    else if (latency > 6 && !during_pass)
      fail($sformatf("bin %0d burst %0d cycles after acceptance with no pass running", bin, latency));
    else if (latency > WAIT_MAX)
      fail($sformatf("bin %0d burst %0d cycles after acceptance, at most %0d allowed", bin, latency, WAIT_MAX));
    if (latency > 6)
      bursts_waited++;

    // Check burst contents
    ok = 0;
    if (burst_matches(bin_new[bin], bin)) begin
      ok = 1;
      sample_order(bin_new[bin], bin);
      if (pass_open) begin
        bin_new_seen[bin] = 1;
        bursts_new++;
      end
    end else if (pass_open && latency == 6 && !bin_new_seen[bin] && burst_matches(bin_old[bin], bin)) begin
      ok = 1;
      sample_order(bin_old[bin], bin);
      bursts_old++;
    end
    if (!ok) begin
      if (pass_open)
        fail({$sformatf("bin %0d burst (latency %0d) is neither the old nor the new weight set", bin, latency),
              $sformatf("\n  seen     %s\n  old      %s", burst_text(), set_text(bin_old[bin], bin)),
              $sformatf("\n  new      %s", set_text(bin_new[bin], bin))});
      else
        fail($sformatf("bin %0d burst does not match the weights\n  seen     %s\n  expected %s",
                       bin, burst_text(), set_text(bin_old[bin], bin)));
    end
    if (ok && !pass_open)
      bin_read_after_done[bin] = 1;
    if (ok && pass_open && bin == follow_bin && burst_matches(bin_new[bin], bin) && bin_new[bin] != bin_old[bin])
      follow_hit = 1;
  endfunction

  function automatic void scoreboard_reset();
    requests.delete();
    in_burst = 0;
    burst_beat = 0;
    pass_sets.delete();
    pass_starts.delete();
    set_all_bins(SET_ZERO);
  endfunction

  // Detector driver
  typedef enum int {DETECTOR_IDLE, DETECTOR_CYCLIC, DETECTOR_FOLLOW} detector_mode_t;
  detector_mode_t detector_mode = DETECTOR_IDLE;
  int detector_bin = 0;
  int follow_last = BINS;
  int follow_gap = 0;
  longint follow_since = 0;
  bit accepted_last_edge = 0;

  // Called after the monitor at each falling edge
  function automatic void drive_detector();
    // Advance after an acceptance
    if (accepted_last_edge) begin
      accepted_last_edge = 0;
      if (detector_mode == DETECTOR_CYCLIC)
        detector_bin = (detector_bin + 1) % BINS;
    end

    // Move to the next bin once the new weights came back
    if (detector_mode == DETECTOR_FOLLOW && (follow_hit || cycle - follow_since > 400)) begin
      follow_hit = 0;
      follow_bin++;
      follow_since = cycle;
      follow_gap = follow_bin % 8;
      if (follow_bin >= follow_last)
        detector_mode = DETECTOR_IDLE;
    end
    if (detector_mode == DETECTOR_FOLLOW)
      detector_bin = follow_bin;

    // Drive the request
    if (detector_mode == DETECTOR_IDLE) begin
      det_req_valid = 1'b0;
    end else if (follow_gap != 0 && detector_mode == DETECTOR_FOLLOW) begin
      det_req_valid = 1'b0;
      follow_gap--;
    end else begin
      det_req_valid = 1'b1;
      det_req_bin = 7'(detector_bin);
    end

    // Record an acceptance at the coming edge
    if (det_req_valid && det_req_ready === 1'b1 && core_state == RUNNING) begin
      request_t request;
      request.bin = detector_bin;
      request.accept_edge = cycle + 1;
      request.during_pass = pass_sets.size() != 0;
      requests.push_back(request);
      last_accept_edge = cycle + 1;
      accepted_last_edge = 1;
    end
  endfunction

  // Monitor the detector port and the pass pulse, then drive the next request
  bit pass_done_last = 0;

  always @(negedge core_clk) begin
    // Check outputs while the core is held
    if (core_state == IN_RESET && cycle >= reset_check_cycle) begin
      if (det_req_ready !== 1'b0)
        fail($sformatf("det_req_ready is %b during core reset", det_req_ready));
      if (det_rsp_valid !== 1'b0)
        fail($sformatf("det_rsp_valid is %b during core reset", det_rsp_valid));
      if (det_pass_done !== 1'b0)
        fail($sformatf("det_pass_done is %b during core reset", det_pass_done));
    end

    // Check clearing length
    if (core_state == CLEARING) begin
      if (det_req_ready === 1'b1) begin
        if (cycle - reset_release_cycle < CLEAR_MIN)
          fail($sformatf("det_req_ready rose %0d cycles after core reset, clearing takes %0d",
                         cycle - reset_release_cycle, CLEAR_MIN));
        core_state = RUNNING;
        note($sformatf("clearing done %0d cycles after core reset release", cycle - reset_release_cycle));
      end else if (cycle - reset_release_cycle > CLEAR_MAX) begin
        fail($sformatf("det_req_ready still low %0d cycles after core reset release", CLEAR_MAX));
        core_state = RUNNING;
      end
      if (det_rsp_valid !== 1'b0)
        fail($sformatf("det_rsp_valid is %b during clearing", det_rsp_valid));
      if (det_pass_done !== 1'b0)
        fail($sformatf("det_pass_done is %b during clearing", det_pass_done));
    end

    if (core_state == RUNNING) begin
      // Check det_req_ready
      if (det_req_ready !== 1'b0 && det_req_ready !== 1'b1)
        fail("det_req_ready is unknown");
      if (cycle >= last_accept_edge && cycle <= last_accept_edge + 6 && det_req_ready !== 1'b0)
        fail($sformatf("det_req_ready high %0d cycles after an acceptance", cycle - last_accept_edge));
      if (cycle > last_accept_edge + 6 && requests.size() == 0 && pass_sets.size() == 0 && det_req_ready !== 1'b1)
        fail("det_req_ready low with no pass, reset or waiting request");

      // Collect response beats
      if (det_rsp_valid === 1'b1) begin
        if (!in_burst) begin
          if (requests.size() == 0) begin
            fail("det_rsp_valid without an accepted request");
          end else begin
            burst_request = requests.pop_front();
            in_burst = 1;
            burst_beat = 0;
            burst_exponent = det_rsp_exponent;
          end
        end
        if (in_burst) begin
          burst_data[burst_beat] = det_rsp_data;
          if (det_rsp_exponent !== burst_exponent)
            fail($sformatf("bin %0d exponent changed from %h to %h on beat %0d", burst_request.bin,
                           burst_exponent, det_rsp_exponent, burst_beat));
          if (det_rsp_last !== (burst_beat == 7))
            fail($sformatf("bin %0d det_rsp_last is %b on beat %0d", burst_request.bin, det_rsp_last, burst_beat));
          burst_beat++;
          if (burst_beat == 8) begin
            in_burst = 0;
            check_burst(burst_request.bin, int'(cycle - 7 - burst_request.accept_edge), burst_request.during_pass);
          end
        end
      end else begin
        if (det_rsp_valid !== 1'b0)
          fail("det_rsp_valid is unknown");
        if (in_burst) begin
          fail($sformatf("bin %0d burst broken after %0d beats", burst_request.bin, burst_beat));
          in_burst = 0;
        end
        if (det_rsp_last !== 1'b0)
          fail("det_rsp_last outside a burst");
      end
      if (!in_burst && requests.size() != 0 && cycle - requests[0].accept_edge > WAIT_MAX) begin
        fail($sformatf("bin %0d request not answered within %0d cycles", requests[0].bin, WAIT_MAX));
        void'(requests.pop_front());
      end

      // Track passes
      if (det_pass_done === 1'b1) begin
        if (!pass_done_last)
          pass_done_pulses++;
        if (pass_done_last)
          fail("det_pass_done high for more than one cycle");
        else if (pass_sets.size() == 0)
          fail("det_pass_done with no pass requested", 1);
        else begin
          int set;
          longint start;
          set = pass_sets.pop_front();
          start = pass_starts.pop_front();
          last_inversion_cycles = int'(cycle - start);
          if (last_inversion_cycles > max_inversion_cycles)
            max_inversion_cycles = last_inversion_cycles;
          if (last_inversion_cycles > PASS_LIMIT)
            fail($sformatf("pass took %0d cycles, limit %0d", last_inversion_cycles, PASS_LIMIT));
          passes_done++;
          pass_done_seen = 1;
          for (int bin = 0; bin < BINS; bin++) begin
            bin_old[bin] = set;
            bin_new[bin] = pass_sets.size() != 0 ? pass_sets[0] : set;
            bin_new_seen[bin] = 0;
            bin_read_after_done[bin] = 0;
          end
          note($sformatf("det_pass_done, weight set %0d, %0d cycles from the pass start", set, last_inversion_cycles));
        end
      end else if (det_pass_done !== 1'b0) begin
        fail("det_pass_done is unknown");
      end
      pass_done_last = det_pass_done === 1'b1;
    end else begin
      pass_done_last = 0;
    end
    drive_detector();
  end

  task automatic detector_follow(int first, int last);
    follow_bin = first;
    follow_last = last;
    follow_hit = 0;
    follow_gap = 0;
    follow_since = cycle;
    detector_mode = DETECTOR_FOLLOW;
  endtask

  // FFT driver
  logic [31:0] noise_state = 32'h1234_5678;
  longint last_pilot_edge = 0;

  function automatic logic [31:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic logic [95:0] noise_word();
    return {noise(), noise(), noise()};
  endfunction

  // Drive one beat for the coming edge; called just after a falling edge
  task automatic fft_beat(logic [7:0] bin, logic [1:0] symbol, logic start, logic [95:0] data);
    fft_valid = 1'b1;
    fft_bin = bin;
    fft_symbol = symbol;
    fft_block_start = start;
    fft_data = data;
    if (!bin[0])
      last_pilot_edge = cycle + 1;
    @(negedge core_clk);
    fft_valid = 1'b0;
    fft_block_start = 1'b0;
  endtask

  task automatic core_idle(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Align to a falling edge so that a beat driven after a ring task still spans a rising edge
  task automatic fft_align();
    if (core_clk !== 1'b0 || $realtime - last_fall_time > 0.001)
      @(negedge core_clk);
  endtask

  // Send a block at one bin per 4 cycles, stopping before (stop_symbol, stop_pilot)
  task automatic send_block(int index, int stop_symbol = 4, int stop_pilot = 0);
    fft_align();
    for (int symbol = 0; symbol < 4; symbol++)
      for (int bin = 0; bin < 256; bin++) begin
        if (symbol == stop_symbol && bin / 2 == stop_pilot)
          return;
        if (bin[0])
          fft_beat(8'(bin), 2'(symbol), 1'b0, noise_word());
        else
          fft_beat(8'(bin), 2'(symbol), symbol == 0 && bin == 0, block_table[index * 512 + symbol * 128 + bin / 2]);
        core_idle(3);
      end
  endtask

  // Play the fault stream; gaps count from the previous beat
  task automatic play_stream();
    fft_align();
    for (int entry = 0; entry < int'(table_entry[STREAM_LENGTH]); entry++) begin
      logic [127:0] line;
      line = stream_table[entry];
      if (entry != 0)
        core_idle(int'(line[127:120]) - 1);
      fft_beat(line[103:96], line[105:104], line[112], line[95:0]);
    end
  endtask

  // Ring driver
  bit ring_expect_zero = 0;

  // Shift a frame in, reading the previous readback out, then update unless told not to
  event ring_update_driven;

  task automatic ring_transfer(logic [23:0] config_word, output logic [47:0] readback, input bit update = 1,
                               input bit now = 0);
    logic [47:0] frame;
    frame = {24'h0, config_word};
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if (bit_index != 0 || !now)
        @(negedge ring_clk);
      if (ring_rst_n !== 1'b1) begin
        ring_shift = 1'b0;
        return;
      end
      if (bit_index > 0)
        readback[bit_index - 1] = ring_out;
      ring_shift = 1'b1;
      ring_in = frame[bit_index];
    end
    @(negedge ring_clk);
    readback[47] = ring_out;
    ring_shift = 1'b0;
    ring_in = 1'b0;
    if (ring_expect_zero && readback !== '0)
      fail($sformatf("ring readback after ring reset is %h, expected zero", readback));
    ring_expect_zero = 0;
    if (!update || ring_rst_n !== 1'b1)
      return;
    ring_update = 1'b1;
    ->ring_update_driven;
    @(negedge ring_clk);
    ring_update = 1'b0;
    repeat (8) @(negedge ring_clk);
  endtask

  task automatic ring_write(logic [23:0] config_word);
    logic [47:0] readback;
    ring_transfer(config_word, readback);
  endtask

  // Read the status once it has settled, keeping the configuration
  task automatic ring_check_status(logic [23:0] config_word, int drops, int passes);
    logic [47:0] readback;
    #(STATUS_SETTLE_NS - 49.0 * ring_period);
    ring_transfer(config_word, readback);
    ring_transfer(config_word, readback);
    note($sformatf("ring readback %h: drop_count %0d, pass_count %0d", readback, readback[39:24], readback[47:40]));
    if (readback[23:0] !== {16'(config_word[23:8]), 3'b000, 1'b0, config_word[3:0]})
      fail($sformatf("ring readback configuration %h, expected %h", readback[23:0], config_word & ~PASS_REQUEST));
    if (readback[39:24] !== 16'(drops))
      fail($sformatf("drop_count %0d, expected %0d", readback[39:24], drops), 1);
    if (readback[47:40] !== 8'(passes))
      fail($sformatf("pass_count %0d, expected %0d", readback[47:40], passes), 1);
  endtask

  // Resets, each at its minimum length; the core reset ends with a beat in the first cycle after it
  // Assert the core reset and see the detector outputs fall before the next core_clk edge
  int core_resets_cutting_one = 0;
  realtime last_core_rise_time = -1.0;

  always @(posedge core_clk)
    last_core_rise_time = $realtime;

  task automatic core_reset_check(logic was_high, realtime asserted);
    #(0.5);
    if (last_core_rise_time >= asserted - 0.001)
      return;
    if ({det_req_ready, det_rsp_valid, det_rsp_last, det_pass_done} !== 4'b0000)
      fail($sformatf("detector outputs %b 0.5 ns after core_rst_n fell, before any core_clk edge",
                     {det_req_ready, det_rsp_valid, det_rsp_last, det_pass_done}));
    if (was_high === 1'b1)
      core_resets_cutting_one++;
  endtask

  task automatic core_reset_begin();
    logic was_high;
    realtime asserted;
    was_high = det_req_ready | det_rsp_valid;
    asserted = $realtime;
    core_rst_n = 1'b0;
    fork
      core_reset_check(was_high, asserted);
    join_none
    core_state = IN_RESET;
    reset_check_cycle = cycle + 1;
    scoreboard_reset();
  endtask

  task automatic core_reset_end();
    core_rst_n = 1'b1;
    core_state = CLEARING;
    reset_release_cycle = cycle;
  endtask

  task automatic core_reset(bit beat_after = 1);
    @(negedge core_clk);
    core_reset_begin();
    core_idle(4);
    core_reset_end();
    if (beat_after)
      fft_beat(8'd0, 2'd0, 1'b1, noise_word());
  endtask

  // Assert the ring reset and see ring_out fall before the next ring_clk edge
  int ring_resets_cutting_one = 0;
  realtime last_ring_rise_time = -1.0;

  always @(posedge ring_clk)
    last_ring_rise_time = $realtime;

  task automatic ring_reset_assert();
    logic was_high;
    realtime asserted;
    was_high = ring_out;
    asserted = $realtime;
    ring_rst_n = 1'b0;
    #(0.5);
    if (last_ring_rise_time >= asserted - 0.001)
      return;
    if (ring_out !== 1'b0)
      fail($sformatf("ring_out is %b 0.5 ns after ring_rst_n fell, before any ring_clk edge", ring_out));
    if (was_high === 1'b1)
      ring_resets_cutting_one++;
  endtask

  task automatic ring_reset(realtime extra = 0.0);
    realtime asserted;
    asserted = $realtime;
    ring_reset_assert();
    #(4.0 * ring_period + extra - ($realtime - asserted));
    if (ring_out !== 1'b0)
      fail($sformatf("ring_out is %b during ring reset", ring_out));
    ring_rst_n = 1'b1;
    ring_expect_zero = 1;
  endtask

  task automatic wait_clearing();
    while (core_state != RUNNING)
      @(negedge core_clk);
  endtask

  // Power up with both resets held for eight ring cycles
  task automatic power_up();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    core_reset_begin();
    $asserton;
    reset_check_cycle = cycle + 5;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_reset_end();
    wait_clearing();
  endtask

  task automatic wait_pass_done(string what);
    int waited;
    waited = 0;
    pass_done_seen = 0;
    while (!pass_done_seen) begin
      @(negedge core_clk);
      waited++;
      if (waited > PASS_LIMIT + 4 * 4096 + 2000) begin
        fail($sformatf("no det_pass_done for %s", what));
        return;
      end
    end
  endtask

  task automatic wait_all_bins_read();
    int waited;
    bit all;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
      all = 1;
      for (int bin = 0; bin < BINS; bin++)
        all &= bin_read_after_done[bin];
    end while (!all && waited < 3000);
    if (!all)
      fail("not every bin was read after det_pass_done");
    else
      orders_due(bin_new[0]);
  endtask

  task automatic wait_follow_done();
    int waited;
    waited = 0;
    while (detector_mode == DETECTOR_FOLLOW && waited < PASS_LIMIT + 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (detector_mode == DETECTOR_FOLLOW)
      fail("detector follow mode did not finish");
  endtask

  // Send a block that triggers a pass and announce the weights it must give
  task automatic send_pass_block(int index, int set);
    send_block(index, 3, 127);
    fft_beat(8'd254, 2'd3, 1'b0, block_table[index * 512 + 3 * 128 + 127]);
    expect_pass(set, last_pilot_edge + 1);
    core_idle(3);
    fft_beat(8'd255, 2'd3, 1'b0, noise_word());
    core_idle(3);
  endtask

  // Runs
  task automatic run_workload();
    power_up();
    ring_write(table_entry[CFG_TRAIN_0][23:0]);
    core_idle(40);

    // Idle window
    $display("FIGURE idle_start_ns %0d", now_ns());
    core_idle(1000);
    $display("FIGURE idle_end_ns %0d", now_ns());

    // Training window, with a written during the first block
    $display("FIGURE training_start_ns %0d", now_ns());
    fork
      begin
        send_block(0);
        send_block(1);
      end
      begin
        core_idle(1200);
        ring_write(table_entry[CFG_TRAIN_1][23:0]);
      end
    join
    $display("FIGURE training_end_ns %0d", now_ns());

    // Full load window, with sigma2 written during the first pass
    ring_write(table_entry[CFG_FULL][23:0]);
    core_idle(40);
    $display("FIGURE full_start_ns %0d", now_ns());
    detector_mode = DETECTOR_CYCLIC;
    send_pass_block(2, SET_WORKLOAD_1);
    fork
      begin
        send_block(0);
        send_block(1);
      end
      begin
        core_idle(500);
        ring_write(table_entry[CFG_LOW_SIGMA2][23:0]);
      end
    join
    wait_pass_done("the first workload pass");
    send_pass_block(3, SET_WORKLOAD_2);
    send_block(2);
    send_block(0);
    wait_pass_done("the second workload pass");
    wait_all_bins_read();
    $display("FIGURE full_end_ns %0d", now_ns());
    detector_mode = DETECTOR_IDLE;

    ring_check_status(table_entry[CFG_LOW_SIGMA2][23:0],
                          int'(table_entry[DROPS_WORKLOAD]), int'(table_entry[PASSES_WORKLOAD]));
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE inversion_cycles %0d", max_inversion_cycles);
    if (max_inversion_cycles * LANES > 36864)
      fail($sformatf("inversion_cycles * lanes = %0d, over 36864", max_inversion_cycles * LANES));
  endtask

  task automatic run_ingest();
    power_up();
    ring_write(table_entry[CFG_C][23:0]);
    core_idle(40);

    // Close, skipped, out-of-order and mislabelled beats around block 0
    detector_mode = DETECTOR_CYCLIC;
    play_stream();
    expect_pass(SET_CONFIG_C, last_pilot_edge + 1);
    wait_pass_done("the fault stream");
    wait_all_bins_read();
    ring_check_status(table_entry[CFG_C][23:0], int'(table_entry[DROPS_INGEST]), 1);

    // Abandon block 1 with a pass requested, then restart with block 2
    ring_write(table_entry[CFG_C_MANUAL][23:0]);
    fork
      send_block(1, 2, 64);
      begin
        core_idle(1200);
        expect_pass(SET_RESTART, 0);
        ring_write(table_entry[CFG_C_MANUAL][23:0] | PASS_REQUEST);
      end
    join
    send_block(2);
    pass_starts[0] = last_pilot_edge + 1;
    wait_pass_done("the restarted block");
    wait_all_bins_read();
    ring_check_status(table_entry[CFG_C_MANUAL][23:0],
                          int'(table_entry[DROPS_INGEST]), int'(table_entry[PASSES_INGEST]));
  endtask

  task automatic run_detector();
    power_up();
    ring_write(table_entry[CFG_C][23:0]);
    core_idle(40);

    // Follow the bin being written with back-to-back requests
    detector_mode = DETECTOR_CYCLIC;
    send_pass_block(0, SET_CONFIG_C);
    detector_follow(0, BINS);
    wait_pass_done("the pass under follow requests");
    wait_follow_done();
    note($sformatf("%0d bursts waited for a weight write, longest latency %0d", bursts_waited, max_latency));
    if (bursts_waited == 0)
      fail("no request met a pending weight write of its bin");
    detector_mode = DETECTOR_CYCLIC;
    wait_all_bins_read();
  endtask

  task automatic run_resets();
    logic [47:0] readback;
    power_up();
    ring_write(table_entry[CFG_C][23:0]);
    core_idle(40);

    // Core reset in mid-pass after one pass request over the ring
    detector_mode = DETECTOR_CYCLIC;
    send_pass_block(0, SET_CONFIG_C);
    fork
      send_block(1, 1, 20);
      begin
        core_idle(300);
        expect_pass(SET_CONFIG_C, 0);
        ring_write(table_entry[CFG_C][23:0] | PASS_REQUEST);
      end
    join
    note("core reset in mid-pass");
    core_reset();
    wait_clearing();

    // Wait out a whole pass, so that one started without a request ends with a det_pass_done here
    core_idle(PASS_LIMIT + 400);
    ring_check_status(table_entry[CFG_C][23:0], int'(table_entry[DROPS_RESETS_CORE]), 0);

    // Ring reset in mid-block while a frame is shifting
    send_pass_block(0, SET_CONFIG_C);
    wait_pass_done("the pass after the core reset");
    fork
      begin
        send_block(1, 3, 127);
        fft_beat(8'd254, 2'd3, 1'b0, block_table[1 * 512 + 3 * 128 + 127]);
        expect_pass(SET_RING_RESET_1, last_pilot_edge + 1);
        core_idle(3);
      end
      ring_write(table_entry[CFG_C2][23:0]);
      begin
        repeat (20) @(negedge ring_clk);
        note("ring reset in mid-block");
        ring_reset();
        ring_transfer(table_entry[CFG_C2][23:0], readback, 0, 1);
      end
    join
    wait_pass_done("the pass after the ring reset");
    send_pass_block(2, SET_RING_RESET_2);
    wait_pass_done("the pass on ring defaults");
    wait_all_bins_read();
    ring_check_status(table_entry[CFG_DEFAULTS][23:0],
                          int'(table_entry[DROPS_RESETS_CORE]), int'(table_entry[PASSES_RESETS_RING]));

    // Run a pass whose request was taken just before a ring reset
    fork
      ring_write(table_entry[CFG_DEFAULTS][23:0] | PASS_REQUEST);
      begin
        @(ring_update_driven);
        #(update_edge_delay() + 2.0 * ring_period);
        note("ring reset after a pass request");
        expect_pass(SET_RING_RESET_2, cycle);
        ring_reset();
      end
    join
    wait_pass_done("the pass requested before the ring reset");

    // Both resets in mid-block while a frame is shifting
    fork
      send_block(3, 2, 10);
      begin
        core_idle(1900);
        ring_write(table_entry[CFG_C][23:0]);
      end
    join
    note("both resets in mid-block");
    @(negedge ring_clk);
    core_reset_begin();
    ring_reset_assert();
    #(4.0 * ring_period - 0.5);
    ring_rst_n = 1'b1;
    ring_expect_zero = 1;
    fork
      ring_transfer(table_entry[CFG_C][23:0], readback, 0, 1);
      begin
        @(negedge core_clk);
        core_reset_end();
        fft_beat(8'd0, 2'd0, 1'b1, noise_word());
      end
    join
    wait_clearing();
    send_pass_block(0, SET_DEFAULTS);
    wait_pass_done("the pass after both resets");
    wait_all_bins_read();
    ring_check_status(table_entry[CFG_DEFAULTS][23:0],
                          int'(table_entry[DROPS_RESETS_BOTH]), int'(table_entry[PASSES_RESETS_BOTH]));
    expect_resets_cut_one(1, 1);

    // Release a ring reset late after a core reset in a requested pass
    detector_mode = DETECTOR_IDLE;
    core_idle(20);
    late_ring_reset_sweep();

    // Reset the core near readbacks while status transfers run
    status_reset_sweep();

    // Reset the ring alone at many phases of the status transfers
    status_ring_reset_sweep();
  endtask

  // Fail a run whose resets never met a 1 on the outputs that they must clear at once
  function automatic void expect_resets_cut_one(bit core, bit ring);
    note($sformatf("%0d core and %0d ring resets cleared a 1 at once", core_resets_cutting_one,
                   ring_resets_cutting_one));
    if (core && core_resets_cutting_one == 0)
      fail("no core reset was asserted while det_req_ready or det_rsp_valid was 1");
    if (ring && ring_resets_cutting_one == 0)
      fail("no ring reset was asserted while ring_out was 1");
  endfunction

  // Ring reset releases after a core reset, from LATE_RING_FIRST_NS to LATE_RING_LAST_NS
  localparam realtime LATE_RING_FIRST_NS = 1400.0;
  localparam realtime LATE_RING_LAST_NS = 2000.0;
  localparam realtime LATE_RING_STEP_NS = 10.0;
  localparam realtime LATE_RING_EXTRA_NS = 3.0;
  localparam int LATE_RING_WATCH = 600;

  // Sweep the release of a ring reset over the end of the clearing that follows a core reset
  task automatic late_ring_reset_sweep();
    int trials;
    int passes;
    string started;
    trials = 0;
    passes = 0;
    started = "";
    for (realtime delay = LATE_RING_FIRST_NS; delay <= LATE_RING_LAST_NS + 0.001; delay += LATE_RING_STEP_NS) begin
      longint start_cycle;
      int waited;
      bit ready_fell;
      trials++;

      // Clear the pass toggle and the core's reference, then set both with one requested pass
      power_up();
      request_pass(CFG_DEFAULTS, SET_ZERO, "to set the pass toggle", start_cycle);
      waited = 0;
      while (det_req_ready !== 1'b0 && waited < 2000) begin
        @(negedge core_clk);
        waited++;
      end
      if (det_req_ready !== 1'b0)
        fail("the requested pass wrote no weights within 2000 cycles");

      // Reset the core in that pass, then release a ring reset the delay after it
      @(negedge core_clk);
      core_reset_begin();
      core_idle(4);
      core_reset_end();
      fork
        begin
          #(delay - 4.0 * ring_period - LATE_RING_EXTRA_NS);
          ring_reset(LATE_RING_EXTRA_NS);
        end
        wait_clearing();
      join

      // Watch det_req_ready, which the first weight write of any pass takes low
      ready_fell = 0;
      repeat (LATE_RING_WATCH) begin
        @(negedge core_clk);
        if (det_req_ready !== 1'b1)
          ready_fell = 1;
      end
      if (ready_fell) begin
        passes++;
        started = {started, $sformatf(" %0.0f", delay)};
        note($sformatf("ring reset released %0.0f ns after the core reset: a pass started", delay));
      end else begin
        note($sformatf("ring reset released %0.0f ns after the core reset: no pass", delay));
      end
    end

    if (started != "") begin
      note($sformatf("passes started with no request after ring reset releases at (ns)%s", started));
      fail($sformatf("%0d of %0d ring reset releases started a pass with no request", passes, trials));
    end
    note($sformatf("%0d ring reset releases from %0.0f to %0.0f ns after the core reset", trials,
                   LATE_RING_FIRST_NS, LATE_RING_LAST_NS));
    ring_check_status(table_entry[CFG_DEFAULTS][23:0], 0, 0);
  endtask

  // Core resets near the load of a readback, from STATUS_FIRST_NS before it in steps of STATUS_STEP_NS
  localparam int STATUS_TRIALS = 16;
  localparam realtime STATUS_FIRST_NS = -130.0;
  localparam realtime STATUS_STEP_NS = 11.0;

  // Assert the core reset while status transfers carry a count of dropped beats
  task automatic status_reset_sweep();
    logic [47:0] readback;
    logic [23:0] config_word;
    config_word = table_entry[CFG_C][23:0];
    power_up();
    ring_write(config_word);
    core_idle(40);

    for (int trial = 0; trial < STATUS_TRIALS; trial++) begin
      int drops;
      realtime offset;
      drops = 37 * trial + 21;
      offset = STATUS_FIRST_NS + trial * STATUS_STEP_NS;

      // Drop pilot beats with no block open
      fft_align();
      for (int beat = 0; beat < drops; beat++)
        fft_beat(8'd2, 2'd0, 1'b0, noise_word());

      // Shift a frame in while the count crosses, then load the readback near the reset
      ring_transfer(config_word, readback, 0);
      fork
        begin
          repeat (4) @(negedge ring_clk);
          ring_update = 1'b1;
          @(negedge ring_clk);
          ring_update = 1'b0;
        end
        begin
          // The readback is loaded 5.5 ring_clk periods after this falling edge
          #(5.5 * ring_period + offset);
          core_reset_begin();
          core_idle(4);
          core_reset_end();
        end
      join

      // Shift the readback out
      repeat (8) @(negedge ring_clk);
      ring_transfer(config_word, readback);
      note($sformatf("core reset %0.0f ns from the readback load, %0d beats dropped: drop_count %0d, pass_count %0d",
                     offset, drops, readback[39:24], readback[47:40]));
      if (readback[23:0] !== {16'(config_word[23:8]), 3'b000, 1'b0, config_word[3:0]})
        fail($sformatf("ring readback configuration %h, expected %h", readback[23:0], config_word));
      if (readback[39:24] !== 16'(drops) && readback[39:24] !== 16'd0)
        fail($sformatf("drop_count %0d read near a core reset, expected %0d or 0", readback[39:24], drops));
      if (readback[47:40] !== 8'd0)
        fail($sformatf("pass_count %0d read near a core reset, expected 0", readback[47:40]));
      wait_clearing();
    end

    ring_check_status(config_word, 0, 0);
  endtask

  // Ring resets alone at STATUS_RING_TRIALS phases of the status transfers
  // Status transfers follow one another while both clocks run. Each reset is asserted
  // STATUS_RING_GAP ring_clk falling edges after the last release plus a pseudo-random
  // 0 to 400 ns in 0.1 ns steps, which places resets at every phase of a transfer, between
  // an acknowledge of the ring and the core's next word among them.
  localparam int STATUS_RING_TRIALS = 400;
  localparam int STATUS_RING_GAP = 2;
  localparam int STATUS_RING_SPAN_TENTHS = 4000;

  logic [31:0] phase_state = 32'h2545_f491;

  function automatic int phase_tenths();
    phase_state = phase_state * 32'd1664525 + 32'd1013904223;
    return int'(phase_state[31:8] % STATUS_RING_SPAN_TENTHS);
  endfunction

  // Drop pilot beats outside a block throughout, so that each status word differs from the last
  task automatic status_ring_reset_sweep();
    logic [47:0] readback;
    int drops;
    bit sweeping;
    power_up();
    core_idle(40);
    drops = 0;
    sweeping = 1;
    fork
      begin
        fft_align();
        while (sweeping) begin
          fft_beat(8'd2, 2'd0, 1'b0, noise_word());
          drops++;
          core_idle(3);
        end
      end
      begin
        for (int trial = 0; trial < STATUS_RING_TRIALS; trial++) begin
          repeat (STATUS_RING_GAP) @(negedge ring_clk);
          #(0.1 * phase_tenths());
          ring_reset();
        end
        sweeping = 0;
      end
    join

    // The first readback after the last release shows zero counts, and the counts are exact
    // once they have settled
    ring_transfer(table_entry[CFG_DEFAULTS][23:0], readback, 0);
    note($sformatf("%0d ring resets alone while status transfers ran, %0d beats dropped", STATUS_RING_TRIALS, drops));
    ring_check_status(table_entry[CFG_DEFAULTS][23:0], drops, 0);
  endtask

  // Time from driving ring_update to the edge that loads the configuration
  function automatic realtime update_edge_delay();
    return 1.5 * ring_period;
  endfunction

  // Sweep a core reset over the cycles of a configuration transfer
  task automatic run_transfer_core();
    power_up();
    detector_mode = DETECTOR_IDLE;
    for (int offset = -6; offset <= 7; offset++) begin
      int set;
      logic [23:0] config_word;
      config_word = offset[0] ? table_entry[CFG_C2][23:0] : table_entry[CFG_C][23:0];
      set = offset[0] ? SET_CONFIG_C2 : SET_CONFIG_C;
      fork
        ring_write(config_word);
        begin
          @(ring_update_driven);
          #(update_edge_delay() + offset * core_period);
          core_reset_begin();
          #(4.0 * core_period);
          core_reset_end();
        end
      join
      wait_clearing();
      note($sformatf("core reset %0d core cycles after the ring update", offset));
      send_pass_block(0, set);
      detector_follow(0, 4);
      wait_follow_done();
    end

    // Abandon the last pass
    core_reset(0);
    wait_clearing();
    expect_resets_cut_one(1, 0);
  endtask

  // Sweep a ring reset over the cycles of a configuration transfer
  task automatic run_transfer_ring();
    power_up();
    detector_mode = DETECTOR_IDLE;
    for (int offset = -6; offset <= 7; offset++) begin
      logic [47:0] readback;
      core_reset(0);
      wait_clearing();
      fork
        ring_write(table_entry[CFG_C][23:0]);
        begin
          @(ring_update_driven);
          #(update_edge_delay() + offset * core_period);
          ring_reset();
        end
      join
      note($sformatf("ring reset %0d core cycles after the ring update", offset));
      ring_transfer(table_entry[CFG_C][23:0], readback, 0);
      send_pass_block(0, SET_DEFAULTS);
      detector_follow(0, 4);
      wait_follow_done();
    end

    // Abandon the last pass
    core_reset(0);
    wait_clearing();
    expect_resets_cut_one(0, 1);

    // Complete a block with a requested pass pending, on the cleared banks
    pending_at_completion();
  endtask

  // Request a pass while a block with auto_pass 1 is open, so that the completion meets the pending pass
  task automatic pending_at_completion();
    logic [23:0] config_word;
    longint block_start;
    int pulses_before;
    int pulses;
    config_word = table_entry[CFG_DEFAULTS][23:0];
    ring_write(config_word);
    core_idle(40);

    // Send the request in mid-block
    detector_mode = DETECTOR_CYCLIC;
    block_start = cycle + 1;
    fork
      send_pass_block(0, SET_DEFAULTS);
      begin
        core_idle(1000);
        pulses_before = pass_done_pulses;
        fork
          ring_write(config_word | PASS_REQUEST);
          begin
            @(ring_update_driven);
            #(update_edge_delay());
            note($sformatf("pass request taken by the ring %0d cycles after the block start, auto_pass 1",
                           cycle - block_start));
          end
        join
      end
    join
    wait_pass_done("the pass of the completed block");

    // Start a block at once, which must be accepted
    note("block start after det_pass_done");
    fork
      send_block(1, 1, 20);
      wait_all_bins_read();
    join
    detector_mode = DETECTOR_IDLE;

    // Wait out a whole pass, so that a second pass ends with a det_pass_done here
    core_idle(PASS_LIMIT + 400);
    pulses = pass_done_pulses - pulses_before;
    note($sformatf("%0d det_pass_done since the pass request", pulses));
    if (pulses != 1)
      fail($sformatf("%0d det_pass_done after a pass request met a completion with auto_pass 1, expected exactly 1",
                     pulses), 1);
    ring_check_status(config_word, 0, 1);
  endtask

  // Power up, then complete a block with a requested pass pending
  task automatic run_completion();
    power_up();
    pending_at_completion();
  endtask

  // Power up after odd and even numbers of ring updates
  task automatic run_powerup();
    for (int updates = 1; updates <= 2; updates++) begin
      int set;
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      core_reset_begin();
      $asserton;
      reset_check_cycle = cycle + 5;
      repeat (8) @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (4) @(negedge ring_clk);
      ring_write(table_entry[CFG_C][23:0]);
      if (updates == 2)
        ring_write(table_entry[CFG_C2][23:0]);
      set = updates == 2 ? SET_CONFIG_C2 : SET_CONFIG_C;
      repeat (4) @(negedge ring_clk);
      @(negedge core_clk);
      core_reset_end();
      wait_clearing();
      note($sformatf("power-up after %0d ring updates", updates));
      detector_mode = DETECTOR_CYCLIC;
      send_pass_block(0, set);
      wait_pass_done("the pass after power-up");
      wait_all_bins_read();
      detector_mode = DETECTOR_IDLE;
    end
  endtask

  // Train one block with a = 0 from cleared banks and read every bin of its pass
  task automatic run_antenna(string what, int index, int set, int config_entry);
    power_up();
    ring_write(table_entry[config_entry][23:0]);
    core_idle(40);
    detector_mode = DETECTOR_CYCLIC;
    note($sformatf("%s block, pass to weight set %0d", what, set));
    send_pass_block(index, set);
    wait_pass_done({"the ", what, " pass"});
    wait_all_bins_read();
    detector_mode = DETECTOR_IDLE;
    note($sformatf("every %s bin read after det_pass_done", what));
    ring_check_status(table_entry[config_entry][23:0], 0, 1);
  endtask

  // Request a pass over the ring, expected from the edge that takes the update
  task automatic request_pass(int config_entry, int set, string what, output longint start_cycle);
    fork
      ring_write(table_entry[config_entry][23:0] | PASS_REQUEST);
      begin
        @(ring_update_driven);
        #(update_edge_delay());
        note($sformatf("pass requested %s", what));
        start_cycle = cycle;
        expect_pass(set, start_cycle);
      end
    join
  endtask

  // Pass on the default sigma2, then one requested over the ring with sigma2 0 on the same banks, then a
  // core reset in a third pass and a pass on the block trained again
  task automatic run_antenna_order();
    longint start_cycle;
    logic [7:0] reset_order;
    run_antenna("antenna order", BLOCK_ANTENNA_ORDER, SET_ANTENNA_ORDER, CFG_ANTENNA_ORDER);
    detector_mode = DETECTOR_CYCLIC;
    request_pass(CFG_ANTENNA_ORDER_SIGMA2_0, SET_ANTENNA_ORDER_SIGMA2_0, "with sigma2 0", start_cycle);
    wait_pass_done("the antenna order pass with sigma2 0");
    wait_all_bins_read();
    detector_mode = DETECTOR_IDLE;
    note("every antenna order bin read after det_pass_done");
    ring_check_status(table_entry[CFG_ANTENNA_ORDER_SIGMA2_0][23:0], 0, 2);

    // Reset the core while a bin is factored in an order of its own
    reset_order = factor_order(SET_ANTENNA_ORDER, RESET_BIN);
    if (reset_order == 8'b11_10_01_00)
      fail($sformatf("bin %0d of weight set %0d is factored in natural order", RESET_BIN, SET_ANTENNA_ORDER));
    detector_mode = DETECTOR_CYCLIC;
    request_pass(CFG_ANTENNA_ORDER, SET_ANTENNA_ORDER, "with sigma2 64", start_cycle);
    core_idle(int'(start_cycle + RESET_CYCLE - cycle));
    if (pass_sets.size() == 0)
      fail("the pass with sigma2 64 ended before the core reset");
    note($sformatf("core reset %0d cycles into the pass, bin %0d factored in order %s", cycle - start_cycle,
                   RESET_BIN, order_text(reset_order)));
    core_reset();
    wait_clearing();

    // Retrain on the cleared banks, with the configuration still held by the ring
    note($sformatf("antenna order block after the core reset, pass to weight set %0d", SET_ANTENNA_ORDER));
    send_pass_block(BLOCK_ANTENNA_ORDER, SET_ANTENNA_ORDER);
    wait_pass_done("the antenna order pass after the core reset");
    wait_all_bins_read();
    detector_mode = DETECTOR_IDLE;
    note("every antenna order bin read after the core reset");
    ring_check_status(table_entry[CFG_ANTENNA_ORDER][23:0], 0, 1);
  endtask

  // Two weak antennas at every ordered pair of positions and three at every strength order: a pass on the
  // default sigma2, then one requested over the ring with sigma2 0 on the same banks
  task automatic run_weak_pairs();
    longint start_cycle;
    run_antenna("weak pairs", BLOCK_WEAK_PAIRS, SET_WEAK_PAIRS, CFG_WEAK_PAIRS);
    detector_mode = DETECTOR_CYCLIC;
    request_pass(CFG_WEAK_PAIRS_SIGMA2_0, SET_WEAK_PAIRS_SIGMA2_0, "with sigma2 0", start_cycle);
    wait_pass_done("the weak pairs pass with sigma2 0");
    wait_all_bins_read();
    detector_mode = DETECTOR_IDLE;
    note("every weak pairs bin read after det_pass_done");
    ring_check_status(table_entry[CFG_WEAK_PAIRS_SIGMA2_0][23:0], 0, 2);
  endtask

  // Watchdog
  initial begin
    #(4_000_000.0);
    $display("ERROR watchdog expired in test %s at %0.1f ns", test_name, $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // Sequence
  initial begin
    // Hold the design's assertions off until the first reset is asserted
    // From a random start state they would judge the state before any reset.
    $assertoff;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    set_all_bins(SET_ZERO);
    for (int order = 0; order < ORDER_CODES; order++) begin
      order_hits[order] = 0;
      order_due[order] = 0;
    end
    #(0.1);
    note($sformatf("test %s", test_name));
    check_order_table();
    case (test_name)
      "workload": run_workload();
      "ingest": run_ingest();
      "detector": run_detector();
      "resets": run_resets();
      "transfer_core": run_transfer_core();
      "transfer_ring": run_transfer_ring();
      "powerup": run_powerup();
      "completion": run_completion();
      "weak_antenna": run_antenna("weak antenna", BLOCK_WEAK_ANTENNA, SET_WEAK_ANTENNA, CFG_WEAK_ANTENNA);
      "strong_antenna": run_antenna("strong antenna", BLOCK_STRONG_ANTENNA, SET_STRONG_ANTENNA, CFG_STRONG_ANTENNA);
      "silent_antenna": run_antenna("silent antenna", BLOCK_SILENT_ANTENNA, SET_SILENT_ANTENNA, CFG_SILENT_ANTENNA);
      "antenna_order": run_antenna_order();
      "weak_pairs": run_weak_pairs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    core_idle(20);
    if (pass_sets.size() != 0)
      fail($sformatf("%0d expected passes never finished", pass_sets.size()));
    note($sformatf("%0d bursts checked (%0d old and %0d new during passes, %0d waited), %0d passes",
                   bursts_checked, bursts_old, bursts_new, bursts_waited, passes_done));
    check_orders(test_name == "weak_pairs");
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// Crossing x check of chest

`timescale 1ns/1ps

module crossing_x_tb;

  localparam real CORE_HALF_NS = 3.57;
  localparam real RING_HALF_NS = 20.0;
  localparam real WINDOW_NS = 0.2;
  localparam int  POWER_UP_RING_CYCLES = 8;
  localparam int  CORE_RESET_CYCLES = 6;
  localparam int  RING_RESET_CYCLES = 5;
  localparam int  RING_RESTART_CYCLES = 4;
  localparam int  RING_IDLE_CYCLES = 4;
  localparam int  CLEAR_LIMIT_CYCLES = 400;
  localparam real CONFIG_LIMIT_NS = 200.0;
  localparam real DEFAULTS_AFTER_NS = 1000.0;
  localparam real SETTLE_NS = 10200.0;
  localparam real QUIET_NS = 16000.0;
  localparam real PASS_LIMIT_NS = 300000.0;
  localparam int  SEARCH_CORE_CYCLES = 2000;
  localparam int  SEARCH_RING_CYCLES = 300;
  localparam int  LOAD_TRIALS = 3;          // for each value of the status toggle
  localparam int  ARRIVAL_TRIALS = 6;
  localparam int  ARRIVAL_RUNS = 8;
  localparam int  UPDATE_TRIALS = 2;
  localparam int  TAKE_TRIALS = 6;
  localparam int  TAKE_RUNS = 3;
  localparam int  TAKE_SEARCH_CORE_CYCLES = 10000;
  localparam real CORE_PERIOD_NS = 2.0 * CORE_HALF_NS;
  localparam real RING_PERIOD_NS = 2.0 * RING_HALF_NS;
  localparam real CORE_RESET_MIN_NS = 4.0 * CORE_PERIOD_NS;
  localparam real RING_RESET_MIN_NS = 4.0 * RING_PERIOD_NS;
  localparam real RELEASE_MARGIN_NS = 0.5;
  localparam real EDGE_GAP_NS = 0.3;
  localparam int  SPAN_SAMPLES = 12;
  localparam int  SPAN_POINTS_MAX = 40;
  localparam int  SPAN_TRIES = 4;           // transfers tried for each point before the sweep ends
  localparam int  PASS_CORE_CYCLES = 20;
  localparam int  PASS_RING_EDGES = 2;      // on each side of the edge where the frame acts
  localparam real PASS_WATCH_NS = 135000.0;
  localparam real PASS_START_NS = 2000.0;
  localparam real RUN_LIMIT_NS = 40.0e6;
  localparam int  REPORT_LIMIT = 20;

  typedef struct packed {
    logic [15:0] sigma2;
    logic        auto_pass;
    logic [2:0]  alpha;
  } config_t;

  localparam config_t DEFAULTS = '{sigma2: 16'h0040, auto_pass: 1'b1, alpha: 3'd2};
  localparam logic [23:0] UNUSED_BITS = 24'hC3A596;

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

  // Faults
  int    faults = 0;
  string first_fault = "";

  function automatic void fail(string message);
    faults++;
    if (first_fault == "") first_fault = message;
    if (faults <= REPORT_LIMIT) begin
      $display("crossing x: fault at %0t: %s", $realtime, message);
      $error("crossing x: %s", message);
    end else if (faults == REPORT_LIMIT + 1) begin
      $display("crossing x: more faults are counted but not shown");
    end
  endfunction

  function automatic string config_text(config_t value);
    return $sformatf("alpha=%0d auto_pass=%b sigma2=%h", value.alpha, value.auto_pass, value.sigma2);
  endfunction

  // Injected groups
  // A reset changes every register that it clears at the assertion, so a register that samples
  // such a value at an edge within WINDOW_NS of it takes an unknown value unless a reset holds it.
  // Each trial puts an assertion on an edge where a word crosses, and the bench forces the values
  // in change to x around it. +inject=LIST (comma separated, default all, or none) picks them:
  // core_load (the core's counts as its status word loads them), ring_copy (the status word as the
  // ring copies it), ring_hold (the frame as the held configuration takes it) and core_take (the
  // held configuration as the core takes it).
  bit inject_core_load = 1'b0;
  bit inject_ring_copy = 1'b0;
  bit inject_ring_hold = 1'b0;
  bit inject_core_take = 1'b0;

  task automatic take_inject_name(string name);
    case (name)
      "all": begin
        inject_core_load = 1'b1;
        inject_ring_copy = 1'b1;
        inject_ring_hold = 1'b1;
        inject_core_take = 1'b1;
      end
      "none": ;
      "core_load": inject_core_load = 1'b1;
      "ring_copy": inject_ring_copy = 1'b1;
      "ring_hold": inject_ring_hold = 1'b1;
      "core_take": inject_core_take = 1'b1;
      default: fail($sformatf("+inject names '%s', not one of all, none, core_load, ring_copy, ring_hold, core_take", name));
    endcase
  endtask

  task automatic take_inject_list();
    string list;
    string name = "";
    if (!$value$plusargs("inject=%s", list)) list = "all";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name != "") take_inject_name(name);
        name = "";
      end else begin
        name = {name, string'(list[i])};
      end
    end
    $display("crossing x: injections core_load=%b ring_copy=%b ring_hold=%b core_take=%b, window %0.1f ns on each side of an assertion",
             inject_core_load, inject_ring_copy, inject_ring_hold, inject_core_take, WINDOW_NS);
  endtask

  // What the bench knows of the counts
  // Beats are counted when driven, passes at det_pass_done, so the bench is never behind the core.
  int  ref_drop = 0;
  int  ref_pass = 0;
  int  before_drop = 0;
  int  before_pass = 0;
  int  passes = 0;
  real last_change_ns = 0.0;
  bit  core_in_reset = 1'b0;
  int  core_resets = 0;
  int  ring_resets = 0;
  real core_asserted_ns = 0.0;
  real ring_asserted_ns = 0.0;

  // Passes and their requests
  // A request counts as open from the update that carries it until its det_pass_done or until a
  // trial settles it, so a det_pass_done with none open is a pass that nobody asked for.
  int          requests_open = 0;
  logic [15:0] pass_sigma2 = 'x;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && det_pass_done === 1'b1) begin
      ref_pass = (ref_pass + 1) % 256;
      passes++;
      last_change_ns = $realtime;
      pass_sigma2 = dut.u_sequencer.sigma2;
      if (requests_open == 0) fail("det_pass_done with no pass request open");
      else requests_open--;
    end
  end

  // Configuration in force in the core
  wire [19:0] core_config = {dut.u_ring_capture.cfg_sigma2, dut.u_ring_capture.cfg_auto_pass,
                             dut.u_ring_capture.cfg_alpha};
  bit config_watch = 1'b0;
  bit config_unknown = 1'b0;

  always @(core_config or config_watch) begin
    if (config_watch && $isunknown(core_config) && !config_unknown) begin
      config_unknown = 1'b1;
      fail($sformatf("the configuration in force in the core is unknown: %s", config_text(core_config)));
    end else if (config_unknown && !$isunknown(core_config)) begin
      config_unknown = 1'b0;
      $display("crossing x: at %0t the configuration in force is known again: %s", $realtime, config_text(core_config));
    end
  end

  // Ring driver
  // Each operation shifts in a frame, 48 bits LSB first, and gives one update. The bits that leave
  // on ring_out meanwhile are the readback loaded by the previous update. A pass request goes out
  // in one operation only, and a ring reset that stops that operation loses it.
  config_t ring_config = DEFAULTS;
  bit      pass_wanted = 1'b0;
  event    pass_frame_started;
  real     pass_frame_ns = 0.0;
  bit      ring_running = 1'b0;
  config_t held_ref = DEFAULTS;
  int      updates = 0;
  real     update_taken_ns = 0.0;

  bit      frame_is_readback = 1'b0;
  config_t load_config;
  int      load_before_drop;
  int      load_max_drop;
  int      load_before_pass;
  int      load_max_pass;
  bit      load_settled;
  real     load_ns;
  int      readbacks = 0;
  int      settled_readbacks = 0;
  int      zero_frames = 0;
  bit      counts_fixed = 1'b0;
  int      fixed_drop;
  int      fixed_pass;
  int      fixed_zero = 0;
  int      fixed_exact = 0;

  task automatic judge_readback(logic [47:0] seen);
    logic [15:0] drop = seen[39:24];
    logic [7:0]  pass = seen[47:40];
    string       what = $sformatf("the readback loaded at %0t", load_ns);
    string       fields = $sformatf("alpha=%b auto_pass=%b bits 7:4=%b sigma2=%h drop_count=%h pass_count=%h",
                                    seen[2:0], seen[3], seen[7:4], seen[23:8], drop, pass);
    readbacks++;
    if ($isunknown(seen)) begin
      fail($sformatf("%s has unknown bits: %s", what, fields));
      return;
    end
    if (seen[2:0] !== load_config.alpha || seen[3] !== load_config.auto_pass || seen[7:4] !== 4'd0 ||
        seen[23:8] !== load_config.sigma2) begin
      fail($sformatf("%s shows written fields %s, not the update's %s with bits 7:4 at 0", what, fields,
                     config_text(load_config)));
    end
    // The counts come in one word, so both must be from before the last core reset or both since
    if (!(drop == load_before_drop && pass == load_before_pass) && !(drop <= load_max_drop && pass <= load_max_pass)) begin
      fail($sformatf("%s shows drop_count %0d and pass_count %0d, not the %0d and %0d before the last core reset nor counts up to %0d and %0d reached since",
                     what, drop, pass, load_before_drop, load_before_pass, load_max_drop, load_max_pass));
    end
    if (counts_fixed && drop == 0 && pass == 0) fixed_zero++;
    if (counts_fixed && drop == fixed_drop && pass == fixed_pass) fixed_exact++;
    if (counts_fixed && !(drop == 0 && pass == 0) && !(drop == fixed_drop && pass == fixed_pass)) begin
      fail($sformatf("%s, after a ring reset with the counts still, shows drop_count %0d and pass_count %0d, neither zero nor %0d and %0d",
                     what, drop, pass, fixed_drop, fixed_pass));
    end
    if (load_settled) begin
      settled_readbacks++;
      if (drop != load_max_drop || pass != load_max_pass) begin
        fail($sformatf("%s, 10 us after the last change, shows drop_count %0d and pass_count %0d, not %0d and %0d",
                       what, drop, pass, load_max_drop, load_max_pass));
      end
    end
  endtask

  task automatic judge_frame(logic [47:0] seen);
    if (frame_is_readback) begin
      judge_readback(seen);
    end else begin
      zero_frames++;
      if (seen !== 48'd0) fail($sformatf("the frame after a ring reset shifts out %h, not zero", seen));
    end
  endtask

  task automatic ring_operation(output bit aborted);
    config_t     value = ring_config;
    bit          pass = pass_wanted;
    logic [47:0] word = {UNUSED_BITS, value.sigma2, 3'b000, pass, value.auto_pass, value.alpha};
    logic [47:0] seen;
    aborted = 1'b0;
    // Shift the word in and the readback out, then give the update
    for (int j = 0; j <= 49; j++) begin
      @(negedge ring_clk);
      if (ring_rst_n !== 1'b1) begin
        if (pass && j <= 48) pass_wanted = 1'b0;
        aborted = 1'b1;
        return;
      end
      if (j == 0 && pass) begin
        pass_frame_ns = $realtime;
        -> pass_frame_started;
      end
      if (j >= 1 && j <= 48) seen[j - 1] = ring_out;
      ring_shift = (j < 48);
      ring_in = (j < 48) ? word[j] : 1'b0;
      ring_update = (j == 48);
      if (j == 48 && pass) begin
        pass_wanted = 1'b0;
        requests_open++;
      end
    end
    judge_frame(seen);
    // The port registers took the update at the last edge, and the frame acts on it at this one
    @(posedge ring_clk);
    #(1.0);
    if (ring_rst_n !== 1'b1) begin
      aborted = 1'b1;
      return;
    end
    update_taken_ns = $realtime - 1.0 - 2.0 * RING_HALF_NS;
    held_ref = value;
    updates++;
    frame_is_readback = 1'b1;
    load_config = value;
    load_before_drop = before_drop;
    load_max_drop = ref_drop;
    load_before_pass = before_pass;
    load_max_pass = ref_pass;
    load_ns = $realtime - 1.0;
    load_settled = !core_in_reset && ($realtime - last_change_ns >= SETTLE_NS);
    repeat (RING_IDLE_CYCLES) begin
      @(negedge ring_clk);
      if (ring_rst_n !== 1'b1) begin
        aborted = 1'b1;
        return;
      end
    end
  endtask

  initial begin : ring_driver
    bit aborted;
    wait (ring_running);
    repeat (RING_RESTART_CYCLES) @(posedge ring_clk);
    forever begin
      ring_operation(aborted);
      if (aborted) begin
        // A ring reset: the frame is zero, and shifting starts again four cycles after the release
        ring_shift = 1'b0;
        ring_in = 1'b0;
        ring_update = 1'b0;
        frame_is_readback = 1'b0;
        wait (ring_rst_n === 1'b1);
        repeat (RING_RESTART_CYCLES) @(posedge ring_clk);
      end
    end
  end

  // Stimulus
  function automatic config_t trial_config(int n);
    config_t value;
    value.alpha = (n % 4 < 2) ? 3'(n % 4) : 3'(n % 4 + 1);
    value.auto_pass = n[0];
    value.sigma2 = 16'h1357 + 16'(n) * 16'h0f1d;
    return value;
  endfunction

  // Write a configuration through the ring and see it in force in the core
  task automatic set_ring_config(config_t value, string trial);
    int cycles = 0;
    ring_config = value;
    while (!(held_ref === value && updates > 0) && cycles < SEARCH_RING_CYCLES) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (held_ref !== value) begin
      fail($sformatf("%s: the ring took no update of %s within %0d ring_clk cycles", trial, config_text(value), cycles));
      return;
    end
    if (update_taken_ns + CONFIG_LIMIT_NS > $realtime) #(update_taken_ns + CONFIG_LIMIT_NS - $realtime);
    if (core_config !== value) begin
      fail($sformatf("%s: %0.1f ns after the update the core runs on %s, not the written %s", trial,
                     CONFIG_LIMIT_NS, config_text(core_config), config_text(value)));
    end
  endtask

  // Drop pilot beats: even bins, not block starts, with no block open
  task automatic drop_beats(int count, int tail = 8);
    for (int i = 0; i < count; i++) begin
      @(negedge core_clk);
      fft_valid = 1'b1;
      fft_block_start = 1'b0;
      fft_symbol = 2'(i % 4);
      fft_bin = 8'(2 * (i % 127) + 2);
      fft_data = {$urandom, $urandom, $urandom};
      ref_drop = (ref_drop < 65535) ? ref_drop + 1 : ref_drop;
      last_change_ns = $realtime;
      @(negedge core_clk);
      fft_valid = 1'b0;
      repeat (2) @(negedge core_clk);
    end
    repeat (tail) @(negedge core_clk);
  endtask

  // Request one pass through the ring and wait for its det_pass_done
  task automatic run_pass(string trial);
    int  seen = passes;
    real start_ns = $realtime;
    pass_wanted = 1'b1;
    while (passes == seen && $realtime - start_ns < PASS_LIMIT_NS) #(100.0);
    if (passes == seen) begin
      fail($sformatf("%s: no det_pass_done within %0.0f ns of a pass request", trial, PASS_LIMIT_NS));
    end else if (pass_sigma2 !== ring_config.sigma2) begin
      fail($sformatf("%s: the pass ran on sigma2 %h, not the %h in force", trial, pass_sigma2, ring_config.sigma2));
    end
  endtask

  // Release time of a reset held at its minimum length, kept off the edges of its own clock
  function automatic real release_time(real asserted, real length, real half);
    real at = asserted + length + RELEASE_MARGIN_NS;
    real phase = at - 2.0 * half * $floor(at / (2.0 * half));
    if (phase > half - EDGE_GAP_NS && phase < half + EDGE_GAP_NS) at += 2.0 * EDGE_GAP_NS;
    return at;
  endfunction

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_asserted_ns = $realtime;
    before_drop = ref_drop;
    before_pass = ref_pass;
    ref_drop = 0;
    ref_pass = 0;
    last_change_ns = $realtime;
    core_resets++;
  endtask

  // Force the core reset's groups from WINDOW_NS before the edge, assert at the edge, release the
  // forces WINDOW_NS after it. Called WINDOW_NS before the edge.
  task automatic core_reset_at_edge();
    if (inject_core_load) begin
      force dut.u_ring_capture.drop_count = 'x;
      force dut.u_ring_capture.pass_count = 'x;
    end
    if (inject_ring_copy) begin
      force dut.u_ring.status_drop_count = 'x;
      force dut.u_ring.status_pass_count = 'x;
    end
    #(WINDOW_NS);
    assert_core_reset();
    #(WINDOW_NS);
    if (inject_core_load) begin
      release dut.u_ring_capture.drop_count;
      release dut.u_ring_capture.pass_count;
    end
    if (inject_ring_copy) begin
      release dut.u_ring.status_drop_count;
      release dut.u_ring.status_pass_count;
    end
  endtask

  // Hold the core reset, release it away from the edges, and see clearing end on the ring's
  // written configuration
  task automatic finish_core_reset(string trial);
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    release_core_reset(trial);
  endtask

  // Hold the core reset for its minimum length only
  task automatic finish_core_reset_min(string trial);
    #(release_time(core_asserted_ns, CORE_RESET_MIN_NS, CORE_HALF_NS) - $realtime);
    release_core_reset(trial);
  endtask

  task automatic release_core_reset(string trial);
    int cycles = 0;
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    last_change_ns = $realtime;
    while (det_req_ready !== 1'b1 && cycles < CLEAR_LIMIT_CYCLES) begin
      @(posedge core_clk);
      cycles++;
    end
    if (det_req_ready !== 1'b1) begin
      fail($sformatf("%s: det_req_ready is %b %0d core_clk cycles after the release", trial, det_req_ready, cycles));
      return;
    end
    @(negedge core_clk);
    if (core_config !== held_ref) begin
      fail($sformatf("%s: clearing ended on %s, not the ring's written %s", trial, config_text(core_config),
                     config_text(held_ref)));
    end
  endtask

  // The ring reset's groups, as for the core reset. Called WINDOW_NS before the edge.
  task automatic ring_reset_at_edge();
    if (inject_ring_hold) force dut.u_ring.frame = 'x;
    if (inject_core_take) begin
      force dut.u_ring_capture.held_alpha = 'x;
      force dut.u_ring_capture.held_auto_pass = 'x;
      force dut.u_ring_capture.held_sigma2 = 'x;
    end
    #(WINDOW_NS);
    ring_rst_n = 1'b0;
    ring_asserted_ns = $realtime;
    held_ref = DEFAULTS;
    ring_resets++;
    #(WINDOW_NS);
    // The frame is a variable: it keeps x until the next ring_clk edge, which the reset holds at zero
    if (inject_ring_hold) release dut.u_ring.frame;
    if (inject_core_take) begin
      release dut.u_ring_capture.held_alpha;
      release dut.u_ring_capture.held_auto_pass;
      release dut.u_ring_capture.held_sigma2;
    end
  endtask

  // Hold the ring reset, release it away from the edges, and see the defaults in force 1 us later
  task automatic finish_ring_reset(string trial);
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    release_ring_reset(trial);
  endtask

  // Hold the ring reset for its minimum length only
  task automatic finish_ring_reset_min(string trial);
    #(release_time(ring_asserted_ns, RING_RESET_MIN_NS, RING_HALF_NS) - $realtime);
    release_ring_reset(trial);
  endtask

  task automatic release_ring_reset(string trial);
    ring_rst_n = 1'b1;
    last_change_ns = $realtime;
    #(DEFAULTS_AFTER_NS);
    if (core_config !== DEFAULTS) begin
      fail($sformatf("%s: %0.0f ns after the ring reset's release the core runs on %s, not the defaults %s", trial,
                     DEFAULTS_AFTER_NS, config_text(core_config), config_text(DEFAULTS)));
    end
  endtask

  // Let the readback settle past its 10 us bound and see at least one settled readback. Before a
  // core reset this makes the ring hold the exact count, so that after it a readback may show
  // only that count, 0 or a count reached since.
  task automatic quiet(string trial);
    int  settled = settled_readbacks;
    real limit_ns;
    if ($realtime - last_change_ns < QUIET_NS) #(QUIET_NS - ($realtime - last_change_ns));
    limit_ns = $realtime + QUIET_NS;
    while (settled_readbacks == settled && $realtime < limit_ns) @(negedge ring_clk);
    if (settled_readbacks == settled) fail($sformatf("%s: no readback loaded 10 us after the last change was shifted out", trial));
    $display("crossing x: %s done at %0t, counts %0d dropped and %0d passes, %0d readbacks and %0d faults so far",
             trial, $realtime, ref_drop, ref_pass, readbacks, faults);
  endtask

  // Trial load: core reset at a core_clk edge where the core loads its status word
  task automatic trial_load(int n, bit toggle);
    string trial = $sformatf("load %0d (toggle %b)", n, toggle);
    bit    found = 1'b0;
    set_ring_config(trial_config(n), trial);
    run_pass(trial);
    drop_beats(7 + 2 * n);
    quiet($sformatf("%s before the reset", trial));
    for (int c = 0; c < SEARCH_CORE_CYCLES && !found; c++) begin
      @(negedge core_clk);
      #(CORE_HALF_NS - WINDOW_NS);
      found = dut.u_ring_capture.status_free === 1'b1 && dut.u_ring_capture.status_toggle === toggle &&
              dut.u_ring_capture.drop_count !== 16'd0;
    end
    if (!found) begin
      fail($sformatf("%s: no core_clk edge with status_free 1, status_toggle %b and drop_count not 0", trial, toggle));
      return;
    end
    $display("crossing x: %s: core reset at the core_clk edge at %0t, counts %0d dropped and %0d passes",
             trial, $realtime + WINDOW_NS, ref_drop, ref_pass);
    core_reset_at_edge();
    finish_core_reset(trial);
    drop_beats(3 + n);
    quiet(trial);
  endtask

  // Trial arrival: core reset at a ring_clk edge where the ring takes the status word
  // status_arrived may stay 1 for more than one edge. Trial n takes the (n % 3 + 1)th edge of a run
  // of it, or the first edge of a run if ARRIVAL_RUNS runs in a row are shorter.
  task automatic trial_arrival(int n);
    string trial = $sformatf("arrival %0d", n);
    bit    found = 1'b0;
    int    run = 0;
    int    runs = 0;
    int    target = n % 3 + 1;
    set_ring_config(trial_config(10 + n), trial);
    run_pass(trial);
    drop_beats(5 + 3 * n);
    quiet($sformatf("%s before the reset", trial));
    for (int c = 0; c < SEARCH_RING_CYCLES && !found; c++) begin
      @(negedge ring_clk);
      #(RING_HALF_NS - WINDOW_NS);
      if (dut.u_ring.status_arrived === 1'b1) begin
        run++;
      end else if (run > 0) begin
        run = 0;
        runs++;
        if (runs == ARRIVAL_RUNS && target > 1) begin
          $display("crossing x: %s: %0d runs of status_arrived were shorter than %0d edges, taking the first edge",
                   trial, runs, target);
          target = 1;
        end
      end
      found = run == target;
    end
    if (!found) begin
      fail($sformatf("%s: no ring_clk edge with status_arrived 1", trial));
      return;
    end
    $display("crossing x: %s: core reset at the ring_clk edge at %0t, edge %0d of a run of status_arrived, counts %0d dropped and %0d passes",
             trial, $realtime + WINDOW_NS, target, ref_drop, ref_pass);
    core_reset_at_edge();
    finish_core_reset(trial);
    drop_beats(4 + n);
    quiet(trial);
  endtask

  // Trial update: ring reset at a ring_clk edge where the ring takes an update
  task automatic trial_update(int n);
    string trial = $sformatf("update %0d", n);
    bit    found = 1'b0;
    set_ring_config(trial_config(20 + 2 * n), trial);
    ring_config = trial_config(21 + 2 * n);
    for (int c = 0; c < SEARCH_RING_CYCLES && !found; c++) begin
      @(negedge ring_clk);
      #(RING_HALF_NS - WINDOW_NS);
      found = dut.u_ring.update_now === 1'b1;
    end
    if (!found) begin
      fail($sformatf("%s: no ring_clk edge with update_now 1", trial));
      return;
    end
    $display("crossing x: %s: ring reset at the ring_clk edge at %0t", trial, $realtime + WINDOW_NS);
    ring_reset_at_edge();
    finish_ring_reset(trial);
    quiet(trial);
  endtask

  // Trial take: ring reset at a core_clk edge where the core takes the configuration
  // config_arrived may stay 1 for more than one edge, as for the arrival trial.
  task automatic trial_take(int n);
    string trial = $sformatf("take %0d", n);
    bit    found = 1'b0;
    int    run = 0;
    int    runs = 0;
    int    target = n % 3 + 1;
    set_ring_config(trial_config(30 + 2 * n), trial);
    ring_config = trial_config(31 + 2 * n);
    for (int c = 0; c < TAKE_SEARCH_CORE_CYCLES && !found; c++) begin
      @(negedge core_clk);
      #(CORE_HALF_NS - WINDOW_NS);
      if (dut.u_ring_capture.config_arrived === 1'b1) begin
        run++;
      end else if (run > 0) begin
        run = 0;
        runs++;
        if (runs == TAKE_RUNS && target > 1) begin
          $display("crossing x: %s: %0d runs of config_arrived were shorter than %0d edges, taking the first edge",
                   trial, runs, target);
          target = 1;
        end
      end
      found = run == target;
    end
    if (!found) begin
      fail($sformatf("%s: no core_clk edge with config_arrived 1", trial));
      return;
    end
    $display("crossing x: %s: ring reset at the core_clk edge at %0t, edge %0d of a run of config_arrived",
             trial, $realtime + WINDOW_NS, target);
    ring_reset_at_edge();
    finish_ring_reset(trial);
    quiet(trial);
  endtask

  // Core edges with the status word free, sampled as the trials sample them
  real free_edge_ns = 0.0;

  always begin
    @(negedge core_clk);
    #(CORE_HALF_NS - WINDOW_NS);
    if (dut.u_ring_capture.status_free === 1'b1) free_edge_ns = $realtime + WINDOW_NS;
  end

  // Level of ring_clk just after a time, from its phase
  function automatic bit ring_level_at(real at);
    return at - RING_PERIOD_NS * $floor(at / RING_PERIOD_NS) >= RING_HALF_NS;
  endfunction

  // Find a core_clk edge where the core loads its status word and return WINDOW_NS before it.
  // With counted set both counts must be above 0, with changed set the word must differ from the
  // one loaded before, and a ring_level of 0 or 1 is the level of ring_clk at the load.
  task automatic find_status_load(bit changed, bit counted, logic ring_level, int limit, output bit found);
    found = 1'b0;
    for (int c = 0; c < limit && !found; c++) begin
      @(negedge core_clk);
      #(CORE_HALF_NS - WINDOW_NS);
      found = dut.u_ring_capture.status_free === 1'b1 && (ring_level === 1'bx || ring_level_at($realtime + WINDOW_NS) === ring_level) &&
              (!counted || (dut.u_ring_capture.drop_count !== 16'd0 && dut.u_ring_capture.pass_count !== 8'd0)) &&
              (!changed || dut.u_ring_capture.drop_count !== dut.u_ring_capture.status_drop_count);
    end
  endtask

  // Measure the span of a few transfers, from the load to the next edge with the word free
  task automatic measure_status_spans(string sweep);
    real shortest = 1.0e9;
    real longest = 0.0;
    bit  found;
    for (int n = 0; n < SPAN_SAMPLES; n++) begin
      real  load_ns;
      logic toggle;
      find_status_load(1'b0, 1'b0, 1'bx, SEARCH_CORE_CYCLES, found);
      if (!found) begin
        fail($sformatf("%s: no status load to measure", sweep));
        return;
      end
      load_ns = $realtime + WINDOW_NS;
      toggle = dut.u_ring_capture.status_toggle;
      #(2.0 * WINDOW_NS);
      if (dut.u_ring_capture.status_toggle !== ~toggle) begin
        fail($sformatf("%s: status_free was 1 before the edge at %0t, but status_toggle went from %b to %b", sweep,
                       load_ns, toggle, dut.u_ring_capture.status_toggle));
      end
      wait (free_edge_ns > load_ns + 1.0);
      if (free_edge_ns - load_ns < shortest) shortest = free_edge_ns - load_ns;
      if (free_edge_ns - load_ns > longest) longest = free_edge_ns - load_ns;
    end
    $display("crossing x: %s: %0d status transfers span %0.2f to %0.2f ns from the load to the next free edge (%0.1f to %0.1f ring_clk cycles)",
             sweep, SPAN_SAMPLES, shortest, longest, shortest / RING_PERIOD_NS, longest / RING_PERIOD_NS);
  endtask

  // Sweep a reset over a status transfer
  // Point p is the p-th ring_clk transition after the load. Loads while ring_clk is 1 put the odd
  // points at the middle of a ring_clk cycle and loads while it is 0 put them on edges, so each
  // round takes one level. A round ends when SPAN_TRIES transfers in a row end before the point.
  task automatic status_sweep(bit ring_reset);
    string sweep = ring_reset ? "status ring" : "status core";
    int    trials = 0;
    measure_status_spans(sweep);
    for (int level = 1; level >= 0; level--) begin
      int point = 1;
      int misses = 0;
      bit prepared = 1'b0;
      while (point <= SPAN_POINTS_MAX && misses < SPAN_TRIES) begin
        string trial = $sformatf("%s %0d.%0d", sweep, level, point);
        bit    found;
        real   load_ns;
        real   point_ns;
        real   first_edge_ns;
        int    cycle;
        bit    on_edge;

        // Set up counts that are not 0
        if (!prepared) begin
          set_ring_config(trial_config((ring_reset ? 60 : 40) + point + 20 * level), trial);
          if (!ring_reset || ref_pass == 0) run_pass(trial);
          if (!ring_reset) begin
            drop_beats(4 + point % 5);
            quiet($sformatf("%s before the reset", trial));
          end
          prepared = 1'b1;
        end

        // Find the load. For the ring reset it must carry a new count, so a beat is dropped just
        // after a load at the right phase, in time for the next load a little earlier in phase.
        find_status_load(1'b0, 1'b1, level, TAKE_SEARCH_CORE_CYCLES, found);
        if (found && ring_reset) begin
          #(2.0 * WINDOW_NS);
          fork
            drop_beats(1, 0);
          join_none
          find_status_load(1'b1, 1'b1, 1'bx, SEARCH_CORE_CYCLES, found);
          if (found && ring_level_at($realtime + WINDOW_NS) != level) begin
            #(2.0 * WINDOW_NS);
            continue;
          end
        end
        if (!found) begin
          fail($sformatf("%s: no core_clk edge where the core loads a status word with counts not 0 and ring_clk at %0d",
                         trial, level));
          return;
        end
        load_ns = $realtime + WINDOW_NS;
        point_ns = RING_HALF_NS * ($floor(load_ns / RING_HALF_NS) + point);
        #(point_ns - WINDOW_NS - $realtime);
        if (free_edge_ns > load_ns + 1.0) begin
          misses++;
          continue;
        end
        misses = 0;

        // Assert the reset at the point, then the usual checks
        first_edge_ns = RING_HALF_NS + RING_PERIOD_NS * $ceil((load_ns - RING_HALF_NS) / RING_PERIOD_NS);
        cycle = int'($floor((point_ns - first_edge_ns) / RING_PERIOD_NS + 0.01)) + 1;
        on_edge = (int'($floor(point_ns / RING_HALF_NS + 0.5)) % 2 == 1);
        $display("crossing x: %s: %s reset at %0t, %s of ring_clk cycle %0d, %0.2f ns after the load at %0t, counts %0d dropped and %0d passes",
                 trial, ring_reset ? "ring" : "core", point_ns, on_edge ? "the edge" : "the middle", cycle,
                 point_ns - load_ns, load_ns, ref_drop, ref_pass);
        if (ring_reset) begin
          counts_fixed = 1'b1;
          fixed_drop = ref_drop;
          fixed_pass = ref_pass;
          fixed_zero = 0;
          fixed_exact = 0;
          ring_reset_at_edge();
          finish_ring_reset_min(trial);
          quiet(trial);
          counts_fixed = 1'b0;
          $display("crossing x: %s: after the reset %0d readbacks showed zero counts and %0d the counts", trial, fixed_zero,
                   fixed_exact);
        end else begin
          core_reset_at_edge();
          finish_core_reset_min(trial);
          drop_beats(3 + point % 4);
          quiet(trial);
        end
        trials++;
        point++;
        prepared = 1'b0;
      end
      $display("crossing x: %s: loads with ring_clk at %0d, points 1 to %0d tried, the span ended before point %0d in %0d transfers in a row",
               sweep, level, point - 1, point, misses);
      if (point <= 4) fail($sformatf("%s: only %0d points of the span were tried with ring_clk at %0d", sweep, point - 1, level));
    end
    $display("crossing x: %s: %0d trials", sweep, trials);
  endtask

  // Pass request trials
  // A trial sends one request with the configuration already in force and asserts one reset at a
  // ring_clk edge counted from the one where the frame acts, or at the middle of a core_clk cycle
  // after it. Ring reset trials at even points run on the defaults, so that sigma2 is fixed.
  int pass_trials = 0;
  int pass_trials_with_pass = 0;
  int pass_free_trials = 0;

  task automatic pass_trial(bit ring_reset, bit on_ring_edge, int point);
    string   kind = ring_reset ? "ring" : "core";
    string   trial = on_ring_edge ? $sformatf("pass %s, ring_clk edge %0d", kind, point) :
                                    $sformatf("pass %s, core_clk cycle %0d", kind, point);
    config_t value = (ring_reset && point % 2 == 0) ? DEFAULTS : trial_config(80 + point + (on_ring_edge ? 40 : 0));
    real     act_ns;
    real     take_ns;
    real     reset_ns;
    real     end_ns;
    int      seen;
    int      counted;
    int      got;
    int      low;
    int      high;
    string   rule;

    // Send the request and place the reset
    set_ring_config(value, trial);
    seen = passes;
    pass_wanted = 1'b1;
    @(pass_frame_started);
    act_ns = pass_frame_ns + 49.5 * RING_PERIOD_NS;
    take_ns = act_ns - RING_PERIOD_NS;
    if (on_ring_edge) begin
      reset_ns = act_ns + point * RING_PERIOD_NS;
    end else begin
      real first_edge = CORE_HALF_NS + CORE_PERIOD_NS * $ceil((act_ns - CORE_HALF_NS) / CORE_PERIOD_NS);
      reset_ns = first_edge + CORE_HALF_NS + (point - 1) * CORE_PERIOD_NS;
    end

    // Outcome that the interface allows
    if (!ring_reset) begin
      low = 0;
      high = 0;
      rule = "a core reset abandons the pass or loses the request";
    end else if (reset_ns < take_ns - 0.01) begin
      low = 0;
      high = 0;
      rule = "the update comes during the ring reset";
    end else if (reset_ns < take_ns + 0.01) begin
      low = 0;
      high = 1;
      rule = "the update is taken at the edge where the ring reset asserts (order free)";
    end else if (reset_ns < act_ns - 0.01) begin
      low = 0;
      high = 0;
      rule = "the update was taken at the last edge before the ring reset, so it is lost";
    end else if (reset_ns < act_ns + 0.01) begin
      low = 0;
      high = 1;
      rule = "the ring reset asserts at the edge where the frame acts (not fixed by the interface)";
    end else begin
      low = 1;
      high = 1;
      rule = "the update acted before the ring reset";
    end

    #(reset_ns - WINDOW_NS - $realtime);
    $display("crossing x: %s: %s reset at %0t, %0.2f ns after the edge at %0t where the frame acts, %s",
             trial, kind, reset_ns, reset_ns - act_ns, act_ns, config_text(value));
    if (ring_reset) begin
      ring_reset_at_edge();
      finish_ring_reset_min(trial);
    end else begin
      core_reset_at_edge();
      finish_core_reset_min(trial);
    end

    // Count the passes, and wait a whole pass after each one for another
    counted = seen;
    end_ns = $realtime + PASS_START_NS + PASS_WATCH_NS;
    while ($realtime < end_ns) begin
      #(1000.0);
      if (passes != counted) begin
        counted = passes;
        end_ns = $realtime + PASS_WATCH_NS;
      end
    end
    got = passes - seen;
    pass_trials++;
    if (got > 0) pass_trials_with_pass++;
    if (high > low) pass_free_trials++;
    if (got < low || got > high) begin
      fail($sformatf("%s: %0d det_pass_done, not %0d%s, because %s", trial, got, low, high > low ? " or 1" : "", rule));
    end else if (got > 0) begin
      $display("crossing x: %s: %0d det_pass_done on sigma2 %h, as %s", trial, got, pass_sigma2, rule);
    end else begin
      $display("crossing x: %s: no det_pass_done, as %s", trial, rule);
    end

    // Sigma2 of the pass: the trial's own or, after a ring reset, the defaults
    if (got > 0 && ring_reset && pass_sigma2 !== value.sigma2 && pass_sigma2 !== DEFAULTS.sigma2) begin
      fail($sformatf("%s: the pass ran on sigma2 %h, neither the update's %h nor the defaults' %h", trial, pass_sigma2,
                     value.sigma2, DEFAULTS.sigma2));
    end
    requests_open = 0;
    quiet(trial);
  endtask

  task automatic pass_sweep(bit ring_reset);
    int trials = pass_trials;
    int with_pass = pass_trials_with_pass;
    int free = pass_free_trials;
    for (int point = -PASS_RING_EDGES; point <= PASS_RING_EDGES; point++) pass_trial(ring_reset, 1'b1, point);
    for (int point = 1; point <= PASS_CORE_CYCLES; point++) pass_trial(ring_reset, 1'b0, point);
    $display("crossing x: pass %s: %0d trials, %0d with a pass, %0d where either outcome is allowed",
             ring_reset ? "ring" : "core", pass_trials - trials, pass_trials_with_pass - with_pass, pass_free_trials - free);
  endtask

  initial begin : watchdog
    #(RUN_LIMIT_NS);
    fail($sformatf("the run did not end within %0.0f ns", RUN_LIMIT_NS));
    $display("FAIL crossing x: %s", first_fault);
    $finish;
  end

  initial begin : main
    automatic int cycles = 0;
    $timeformat(-9, 2, " ns", 12);
    take_inject_list();

    // Power up with both resets, as at power-up
    repeat (4) @(posedge ring_clk);
    #1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_in_reset = 1'b1;
    repeat (POWER_UP_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_in_reset = 1'b0;
    last_change_ns = $realtime;
    ring_running = 1'b1;
    while (det_req_ready !== 1'b1 && cycles < CLEAR_LIMIT_CYCLES) begin
      @(posedge core_clk);
      cycles++;
    end
    @(negedge core_clk);
    config_watch = 1'b1;
    if (det_req_ready !== 1'b1) fail("det_req_ready did not rise after the power-up reset");
    if (core_config !== DEFAULTS) begin
      fail($sformatf("after the power-up reset the core runs on %s, not the defaults %s", config_text(core_config),
                     config_text(DEFAULTS)));
    end
    $display("crossing x: powered up, clearing ended at %0t, watching the configuration in force", $realtime);

    for (int n = 0; n < 2 * LOAD_TRIALS; n++) trial_load(n, n[0] ? 1'b0 : 1'b1);
    for (int n = 0; n < ARRIVAL_TRIALS; n++) trial_arrival(n);
    for (int n = 0; n < UPDATE_TRIALS; n++) trial_update(n);
    for (int n = 0; n < TAKE_TRIALS; n++) trial_take(n);
    status_sweep(1'b0);
    status_sweep(1'b1);
    pass_sweep(1'b0);
    pass_sweep(1'b1);

    $display("crossing x: %0d core resets, %0d ring resets, %0d passes, %0d readbacks (%0d settled), %0d zero frames, %0t",
             core_resets, ring_resets, passes, readbacks, settled_readbacks, zero_frames, $realtime);
    if (faults == 0) begin
      $display("PASS crossing x");
    end else begin
      $error("crossing x: %0d faults", faults);
      $display("FAIL crossing x: %s (%0d faults)", first_fault, faults);
    end
    $finish;
  end

endmodule

// Inversion pass sequencer

module chest_sequencer
  import chest_arith_pkg::*;
  import chest_schedule_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  cfg_sigma2,
  input  logic         cfg_auto_pass,
  input  logic         pass_request,
  input  logic         clear_busy,
  input  logic         block_done,
  input  logic         banks_whole,
  input  logic         block_open,
  input  logic [255:0] corr_rd_data,
  input  logic         wr_done,
  output logic         pass_active,
  output logic         corr_rd_en,
  output logic [7:0]   corr_rd_addr,
  output logic         wr_valid,
  output logic [6:0]   wr_bin,
  output logic [3:0]   wr_exponent,
  output logic [511:0] wr_data,
  output logic         pass_done,
  output logic [7:0]   pass_count
);

  localparam int SLOT_CYCLES = slot_cycles(LANES);
  localparam int GRAM_CYCLES = gram_cycles(LANES);
  localparam int SOLVE_CYCLES = solve_cycles(LANES);
  localparam int LAST_SLOT = 128;

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    STALL,
    DRAIN
  } state_t;

  state_t        state;
  state_t        state_next;
  logic          pending;
  logic          start;
  logic [15:0]   sigma2;
  logic          pass_gate;
  logic          pass_clk;
  logic          sigma2_clk;
  logic          count_clk;

  logic [7:0]    row;
  logic [7:0]    slot;
  logic [7:0]    slot_length;
  logic          gram_on;
  logic          solve_on;
  logic          last_row;
  logic          go;
  logic          advance;
  schedule_row_t fetched;
  schedule_row_t masked;
  schedule_row_t control;
  gate_row_t     gram_gate_row;
  gate_row_t     solve_gate_row;
  gate_row_t     gate_early;
  logic          last_read;
  logic          boundary;
  logic          boundary_solve;
  logic [6:0]    boundary_bin;
  logic          normalizer_busy;
  logic [3:0][10:0] antenna_key;
  logic [3:0][1:0] order_held;
  logic [3:0][1:0] running_order;
  schedule_row_t steered;
  logic [1:0]    recip_column;
  logic          fetched_solve;

  initial begin
    if (!lanes_supported(LANES)) begin
      $fatal(1, "chest_sequencer: no schedule fits LANES = %0d", LANES);
    end
  end

  // Hold one pending pass request
  // A block completes in the cycle in which its banks become whole, so a pass already
  // pending starts in that cycle. The completion's own request is folded in before the
  // start clears it, so that the two make one pass.
  assign start = (state == IDLE) && pending && banks_whole && !block_open && !clear_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= ((pending || (block_done && cfg_auto_pass)) && !start) || pass_request;
    end
  end

  // Latch sigma2 at pass start
  chest_clock_gate u_sigma2_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (sigma2_clk)
  );

  always_ff @(posedge sigma2_clk) begin
    sigma2 <= cfg_sigma2;
  end

  // Pass state
  assign slot_length = (slot == 8'd0) ? 8'(GRAM_CYCLES) : (slot == 8'(LAST_SLOT)) ? 8'(SOLVE_CYCLES) : 8'(SLOT_CYCLES);
  assign gram_on = slot < 8'(LAST_SLOT);
  assign solve_on = slot != 8'd0;
  assign last_row = row == slot_length - 8'd1;
  assign go = !solve_on || (!normalizer_busy && !wr_valid);
  assign advance = ((state == RUN && last_row) || state == STALL) && go;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (last_row) begin
          if (!go) begin
            state_next = STALL;
          end else if (slot == 8'(LAST_SLOT)) begin
            state_next = DRAIN;
          end
        end
      end
      STALL: begin
        if (go) begin
          state_next = (slot == 8'(LAST_SLOT)) ? DRAIN : RUN;
        end
      end
      default: begin
        if (wr_done) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_gate <= 1'b1;
      pass_done <= 1'b0;
      pass_active <= 1'b0;
    end else begin
      state <= state_next;
      pass_gate <= state_next != IDLE;
      pass_done <= state == DRAIN && wr_done;
      if (start) begin
        pass_active <= 1'b1;
      end else if (last_read) begin
        pass_active <= 1'b0;
      end
    end
  end

  // Count the completed passes
  chest_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (state == DRAIN && wr_done),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
    end else begin
      pass_count <= pass_count + 8'd1;
    end
  end

  // Gate the pass logic; its gate is open during reset as in the lanes
  chest_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (pass_gate),
    .test_enable (scan_en),
    .gated_clk   (pass_clk)
  );

  // Fetch the schedule row for the next cycle
  assign fetched = schedule_row(LANES, row);
  assign gram_gate_row = gram_gates(LANES, row);
  assign solve_gate_row = solve_gates(LANES, row);

  always_comb begin
    masked = fetched;
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      if (masked.lane[lane].gram ? !gram_on : !solve_on) begin
        masked.lane[lane].opcode = OP_NONE;
      end
    end
    if (masked.write_g.gram ? !gram_on : !solve_on) begin
      masked.write_g.valid = 1'b0;
    end
    for (int port = 0; port < 2; port++) begin
      if (masked.write_f[port].gram ? !gram_on : !solve_on) begin
        masked.write_f[port].valid = 1'b0;
      end
      if (masked.write_s[port].gram ? !gram_on : !solve_on) begin
        masked.write_s[port].valid = 1'b0;
      end
    end
    if (masked.write_buffer.gram ? !gram_on : !solve_on) begin
      masked.write_buffer.valid = 1'b0;
    end
    masked.bank_read = fetched.bank_read && gram_on;
    masked.h_load = fetched.h_load && gram_on;
    masked.gram_exponent = fetched.gram_exponent && gram_on;
    masked.recip_issue = fetched.recip_issue && solve_on;
    masked.recip_scale = fetched.recip_scale && solve_on;

    if (state != RUN) begin
      masked = '0;
    end
  end

  // Steer the factor and solve entries to the antennas in factor order
  // Rows from row 1 on take the order held at the boundary; row 0, fetched in the boundary cycle,
  // has no steered field. The order is all zero outside RUN, so a masked row stays all zero.
  always_comb begin
    running_order = (state == RUN) ? order_held : '0;
    steered = masked;
    steered.address_f0 = {running_order[masked.address_f0[3:2]], running_order[masked.address_f0[1:0]]};
    steered.address_f1 = {running_order[masked.address_f1[3:2]], running_order[masked.address_f1[1:0]]};
    steered.address_s0 = {masked.address_s0[3:2], running_order[masked.address_s0[1:0]]};
    steered.address_s1 = {masked.address_s1[3:2], running_order[masked.address_s1[1:0]]};
    steered.address_s2 = {masked.address_s2[3:2], running_order[masked.address_s2[1:0]]};
    for (int port = 0; port < 2; port++) begin
      steered.write_f[port].entry = {running_order[masked.write_f[port].entry[3:2]],
                                     running_order[masked.write_f[port].entry[1:0]]};
      steered.write_s[port].entry = {masked.write_s[port].entry[3:2], running_order[masked.write_s[port].entry[1:0]]};
    end
    steered.write_buffer.entry = {running_order[masked.write_buffer.entry[3:2]], masked.write_buffer.entry[1:0]};
    steered.recip_index = running_order[masked.recip_index];
  end

  // Compute the gate enables a cycle ahead of the row they serve
  always_comb begin
    gate_early = '0;
    if (state == RUN) begin
      if (gram_on) begin
        gate_early = gate_early | gram_gate_row;
      end
      if (solve_on) begin
        gate_early = gate_early | solve_gate_row;
      end
    end
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
      slot <= '0;
      control <= '0;
      corr_rd_en <= 1'b0;
      corr_rd_addr <= '0;
      last_read <= 1'b0;
      boundary <= 1'b0;
      boundary_solve <= 1'b0;
      boundary_bin <= '0;
    end else begin
      control <= steered;
      corr_rd_en <= masked.bank_read;
      corr_rd_addr <= {slot[6:0], masked.bank_word};
      last_read <= masked.h_load && masked.h_word && slot == 8'(LAST_SLOT - 1);
      boundary <= advance;
      boundary_solve <= advance && solve_on;
      boundary_bin <= 7'(slot - 8'd1);
      if (state == RUN && !last_row) begin
        row <= row + 8'd1;
      end else if (advance) begin
        row <= '0;
        slot <= (slot == 8'(LAST_SLOT)) ? 8'd0 : slot + 8'd1;
      end
    end
  end

  // The sort reads the diagonals in the boundary cycle, and the first slot of a pass writes its
  // last Gram diagonal at the edge just before it, so no diagonal may be written in that cycle.
  assert property (@(posedge clk) disable iff (!rst_n)
    boundary |-> !(control.write_g.valid && control.write_g.entry[3:2] == control.write_g.entry[1:0]));

  // Find a lane term of the factor or the solve in the fetched row
  always_comb begin
    fetched_solve = 1'b0;
    for (int lane = 0; lane < MAX_LANES; lane++) begin
      if (!fetched.lane[lane].gram && fetched.lane[lane].opcode != OP_NONE) begin
        fetched_solve = 1'b1;
      end
    end
  end

  // The row fetched in the boundary cycle is steered before the order is held, so it may hold no
  // factor or solve term, no reciprocal issue and no field that the order steers.
  assert property (@(posedge clk) disable iff (!rst_n)
    boundary |-> fetched.address_f0 == '0
                 && fetched.address_f1 == '0
                 && fetched.address_s0 == '0
                 && fetched.address_s1 == '0
                 && fetched.address_s2 == '0
                 && fetched.write_f == '0
                 && fetched.write_s == '0
                 && fetched.write_buffer == '0
                 && !fetched.recip_issue
                 && fetched.recip_index == '0
                 && !fetched_solve);

  // Hold the antenna order of the bin that this slot factors
  // The sort reads the Gram triangle, which holds the bin's normalized Gram in the boundary cycle.
  // The boundary that ends a pass starts no factor, so it clears the order.
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      order_held <= '0;
    end else if (boundary) begin
      order_held <= solve_on ? factor_order(antenna_key) : '0;
    end
  end

  // Register the factor column of a reciprocal beside its steered index
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_column <= '0;
    end else begin
      recip_column <= masked.recip_index;
    end
  end

  // Array
  chest_array #(
    .LANES (LANES)
  ) u_array (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .control               (control),
    .gate_early            (gate_early),
    .recip_column          (recip_column),
    .boundary              (boundary),
    .normalize_start       (boundary_solve),
    .normalize_start_early (advance && solve_on),
    .normalize_bin         (boundary_bin),
    .sigma2                (sigma2),
    .corr_rd_data          (corr_rd_data),
    .wr_done               (wr_done),
    .wr_valid              (wr_valid),
    .wr_bin                (wr_bin),
    .wr_exponent           (wr_exponent),
    .wr_data               (wr_data),
    .normalizer_busy       (normalizer_busy),
    .antenna_key           (antenna_key)
  );

  // Antennas by factor position, a stable sort on descending keys
  // Antenna first stands ahead of a higher antenna second when its key is at least as large, so
  // equal keys keep index order. Six comparisons give each antenna's position, and the order is
  // the inverse of the positions.
  function automatic logic [3:0][1:0] factor_order(input logic [3:0][10:0] keys);
    logic [3:0][1:0] positions;
    logic [3:0][1:0] antennas;
    positions = '0;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        if (keys[first] >= keys[second]) begin
          positions[second] = positions[second] + 2'd1;
        end else begin
          positions[first] = positions[first] + 2'd1;
        end
      end
    end
    antennas = '0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      antennas[positions[antenna]] = 2'(antenna);
    end
    return antennas;
  endfunction

endmodule

// Multiply-accumulate lane

module chest_lane
  import chest_arith_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                gate_early,
  // The class bit is only used by the sequencer's masking
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_control_t       control,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]         port_ga,
  input  logic [31:0]         port_f0,
  input  logic [31:0]         port_s0,
  input  logic [31:0]         port_s1,
  input  logic [31:0]         port_gb,
  input  logic [31:0]         port_f1,
  input  logic [31:0]         port_s2,
  input  logic [14:0]         port_rp,
  input  logic [15:0]         sigma2,
  input  logic [3:0]          channel_shift,
  input  logic signed [5:0]   gram_shift,
  input  logic [3:0][4:0]     recip_shift,
  output logic [31:0]         result,
  output logic [63:0]         raw
);

  localparam logic [1:0] BASE_ACC = 2'd0;
  localparam logic [1:0] BASE_ZERO = 2'd1;
  localparam logic [1:0] BASE_SIGMA = 2'd2;

  logic        gate_enable;
  logic        lane_clk;
  logic        operand_clk;

  logic        issue;
  logic [31:0] operand_a_next;
  logic [31:0] operand_b_next;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [3:0]  opcode1;
  logic [2:0]  shift1;

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [23:0] high [4];
  logic signed [23:0] low [4];
  logic [31:0] carried_a;
  logic [3:0]  opcode2;
  logic [2:0]  shift2;

  logic [3:0]  negate_next;
  logic [3:0]  negate;
  logic signed [33:0] widened_high [4];
  logic signed [33:0] widened_low [4];
  logic signed [33:0] sum_pair_re;
  logic signed [33:0] sum_pair_im;
  logic [4:0]  init_shift;
  logic signed [33:0] term_re_next;
  logic signed [33:0] term_im_next;
  logic        round_re_next;
  logic        round_im_next;
  logic [1:0]  base_next;
  logic signed [15:0] carried_re;
  logic signed [15:0] carried_im;
  logic signed [33:0] term_re;
  logic signed [33:0] term_im;
  logic        round_re;
  logic        round_im;
  logic [1:0]  base_select;
  logic        valid3;
  logic [2:0]  shift3;

  logic signed [31:0] base_re;
  logic signed [31:0] base_im;
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;
  logic [31:0] acc_re;
  logic [31:0] acc_im;
  logic [5:0]  result_shift;
  logic signed [5:0] result_shift_next;

  // Gate the lane clock
  // The gate stays open during reset so that a simulator resets the registers behind it even when
  // the reset has no falling edge, as at power-on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= gate_early;
    end
  end

  chest_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Select operands
  assign issue = control.opcode != OP_NONE;

  always_comb begin
    case (control.source_a)
      SOURCE_A_GA: operand_a_next = port_ga;
      SOURCE_A_F0: operand_a_next = port_f0;
      SOURCE_A_S0: operand_a_next = port_s0;
      SOURCE_A_S1: operand_a_next = port_s1;
      default:     operand_a_next = port_s1;
    endcase
    case (control.source_b)
      SOURCE_B_GB: operand_b_next = port_gb;
      SOURCE_B_F1: operand_b_next = port_f1;
      SOURCE_B_S2: operand_b_next = port_s2;
      SOURCE_B_RP: operand_b_next = {17'd0, port_rp};
      default:     operand_b_next = {17'd0, port_rp};
    endcase
  end

  // Hold the multiplier inputs while no term issues
  chest_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_a <= operand_a_next;
    operand_b <= operand_b_next;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      opcode1 <= OP_NONE;
      opcode2 <= OP_NONE;
      valid3 <= 1'b0;
    end else begin
      opcode1 <= control.opcode;
      opcode2 <= opcode1;
      valid3 <= opcode2 != OP_NONE;
    end
  end

  always_ff @(posedge lane_clk) begin
    shift1 <= control.shift;
    shift2 <= shift1;
    shift3 <= shift2;
  end

  // Decode the product signs of each term, with the real part from products 0 and 1
  always_comb begin
    case (opcode1)
      OP_GRAM_FIRST, OP_GRAM_FIRST_DIAG, OP_GRAM_NEXT: negate_next = 4'b1000;
      OP_SUB_AB:       negate_next = 4'b1101;
      OP_SUB_A_CONJ_B: negate_next = 4'b1011;
      OP_SUB_CONJ_A_B: negate_next = 4'b0111;
      OP_LOAD_AB:      negate_next = 4'b0010;
      default:         negate_next = 4'b0000;
    endcase
  end

  // Form partial products, first multiplier stage
  assign a_re = operand_a[15:0];
  assign a_im = operand_a[31:16];
  assign b_re = operand_b[15:0];
  assign b_im = operand_b[31:16];

  always_ff @(posedge lane_clk) begin
    high[0] <= a_re * $signed(b_re[15:8]);
    low[0] <= a_re * $signed({1'b0, b_re[7:0]});
    high[1] <= a_im * $signed(b_im[15:8]);
    low[1] <= a_im * $signed({1'b0, b_im[7:0]});
    high[2] <= a_re * $signed(b_im[15:8]);
    low[2] <= a_re * $signed({1'b0, b_im[7:0]});
    high[3] <= a_im * $signed(b_re[15:8]);
    low[3] <= a_im * $signed({1'b0, b_re[7:0]});
    carried_a <= operand_a;
    negate <= negate_next;
  end

  // Sum the partial products into the accumulator term, second multiplier stage
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      widened_high[index] = 34'(high[index]) <<< 8;
      widened_low[index] = 34'(low[index]);
      if (negate[index]) begin
        widened_high[index] = ~widened_high[index];
        widened_low[index] = ~widened_low[index];
      end
    end
  end

  assign sum_pair_re = widened_high[0] + widened_low[0] + widened_high[1] + widened_low[1]
                     + 34'({negate[0], 1'b0}) + 34'({negate[1], 1'b0});
  assign sum_pair_im = widened_high[2] + widened_low[2] + widened_high[3] + widened_low[3]
                     + 34'({negate[2], 1'b0}) + 34'({negate[3], 1'b0});
  assign carried_re = carried_a[15:0];
  assign carried_im = carried_a[31:16];
  assign init_shift = (opcode2 == OP_INIT_CHANNEL) ? 5'd9 + 5'(channel_shift) : 5'd11;

  always_comb begin
    term_re_next = '0;
    term_im_next = '0;
    round_re_next = 1'b0;
    round_im_next = 1'b0;
    base_next = BASE_ACC;
    case (opcode2)
      OP_GRAM_FIRST, OP_GRAM_FIRST_DIAG, OP_GRAM_NEXT: begin
        term_re_next = sum_pair_re >>> 3;
        term_im_next = sum_pair_im >>> 3;
        round_re_next = sum_pair_re[2] & (sum_pair_re[3] | sum_pair_re[1] | sum_pair_re[0]);
        round_im_next = sum_pair_im[2] & (sum_pair_im[3] | sum_pair_im[1] | sum_pair_im[0]);
        if (opcode2 == OP_GRAM_FIRST) begin
          base_next = BASE_ZERO;
        end
        if (opcode2 == OP_GRAM_FIRST_DIAG) begin
          base_next = BASE_SIGMA;
        end
      end
      OP_SUB_AB, OP_SUB_A_CONJ_B, OP_SUB_CONJ_A_B: begin
        term_re_next = sum_pair_re;
        term_im_next = sum_pair_im;
      end
      OP_LOAD_AB: begin
        term_re_next = sum_pair_re;
        term_im_next = sum_pair_im;
        base_next = BASE_ZERO;
      end
      OP_INIT_SHIFT11, OP_INIT_CHANNEL: begin
        term_re_next = 34'(carried_re) <<< init_shift;
        term_im_next = 34'(carried_im) <<< init_shift;
        if (opcode2 == OP_INIT_CHANNEL) begin
          term_im_next = -term_im_next;
        end
        base_next = BASE_ZERO;
      end
      OP_INIT_RAW: begin
        term_re_next = 34'($signed(carried_a));
        base_next = BASE_ZERO;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge lane_clk) begin
    term_re <= term_re_next;
    term_im <= term_im_next;
    round_re <= round_re_next;
    round_im <= round_im_next;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_select <= BASE_ACC;
    end else begin
      base_select <= base_next;
    end
  end

  // Accumulate and saturate in one cycle
  always_comb begin
    case (base_select)
      BASE_ZERO:  base_re = '0;
      BASE_SIGMA: base_re = {8'd0, sigma2, 8'd0};
      default:    base_re = acc_re;
    endcase
    base_im = (base_select == BASE_ACC) ? acc_im : '0;
  end

  assign sum_re = 35'(base_re) + 35'(term_re) + 35'(round_re);
  assign sum_im = 35'(base_im) + 35'(term_im) + 35'(round_im);

  always_ff @(posedge lane_clk) begin
    acc_re <= saturate32(sum_re);
    acc_im <= saturate32(sum_im);
  end

  // Pick the result shift with the last term
  always_comb begin
    case (shift3)
      SHIFT_K11:  result_shift_next = 6'sd11;
      SHIFT_K16:  result_shift_next = 6'sd16;
      SHIFT_GRAM: result_shift_next = gram_shift;
      default:    result_shift_next = $signed({1'b0, recip_shift[2'(shift3 - SHIFT_RECIP0)]});
    endcase
  end

  always_ff @(posedge lane_clk) begin
    if (valid3) begin
      result_shift <= biased(result_shift_next);
    end
  end

  // Round the accumulator for the register file
  assign result = {round_saturate(acc_im, result_shift), round_saturate(acc_re, result_shift)};
  assign raw = {acc_im, acc_re};

endmodule

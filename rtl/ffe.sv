// T/2 feedforward filter on carry-save product trees shared by the two cycles of a step.
module ffe
  import spey_dfe_pkg::*;
#(
  parameter int FFE_TAPS = 6
) (
  input  logic                          clk,
  input  logic                          rst_an,
  input  logic                          scan_en,
  input  logic                          adv_a,
  input  logic                          adv_b,
  input  logic                          gclk_step,

  // SAMPLE PAIRS
  input  logic [9:0]                    pr_i0,
  input  logic [9:0]                    pr_q0,
  input  logic [9:0]                    pr_i1,
  input  logic [9:0]                    pr_q1,
  input  logic                          pair_zero,
  input  logic                          pair_pad,

  // TAPS, adaptive taps in order without the centre tap
  input  logic [FFE_TAPS-2:0][11:0]     w_i,
  input  logic [FFE_TAPS-2:0][11:0]     w_q,

  // REGRESSOR SELECT
  input  logic [3:0]                    index,
  output logic [9:0]                    reg_i,
  output logic [9:0]                    reg_q,

  // FILTER OUTPUT, x(n) from the end of the step after the product step
  output logic [15:0]                   x_i,
  output logic [15:0]                   x_q
);

  localparam int N = FFE_TAPS;
  localparam int CENTRE = N / 2;
  localparam int OFFSET = (CENTRE % 2 == 0) ? 1 : 0;   // newest sample is one ahead of the window
  localparam int HISTORY = N + OFFSET;
  localparam int ADAPTIVE = N - 1;
  localparam int TERMS = 2 * ADAPTIVE;
  localparam int WIDTH = 26;
  localparam int HIGH = WIDTH - 6;

  logic [9:0] hist_i [HISTORY];
  logic [9:0] hist_q [HISTORY];
  logic [9:0] next_i [HISTORY];
  logic [9:0] next_q [HISTORY];

  function automatic int tap_position(input int i);
    return ((i < CENTRE) ? i : i + 1) + OFFSET;
  endfunction

  // SAMPLE HISTORY
  always_comb begin
    next_i[0] = (pair_zero || pair_pad) ? 10'd0 : pr_i1;
    next_q[0] = (pair_zero || pair_pad) ? 10'd0 : pr_q1;
    next_i[1] = pair_zero ? 10'd0 : pr_i0;
    next_q[1] = pair_zero ? 10'd0 : pr_q0;
    for (int h = 2; h < HISTORY; h++) begin
      next_i[h] = hist_i[h-2];
      next_q[h] = hist_q[h-2];
    end
  end

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      for (int h = 0; h < HISTORY; h++) begin
        hist_i[h] <= '0;
        hist_q[h] <= '0;
      end
    end else begin
      hist_i <= next_i;
      hist_q <= next_q;
    end
  end

  // PRODUCT TREES
  // Cycle A sums the Booth digits 0 to 2 of every sample, cycle B the digits 3 and 4 at
  // weight 64 with the upper part of the cycle A result. The digits and addends of the
  // coming cycle are loaded at the edge before it, through a gated clock and picked by a
  // local copy of the step phase, so no step enable reaches the trees.
  logic [ADAPTIVE-1:0][2:0][2:0] digits_i;
  logic [ADAPTIVE-1:0][2:0][2:0] digits_q;
  logic [1:0][WIDTH-1:0]         addend_i;
  logic [1:0][WIDTH-1:0]         addend_q;
  logic [WIDTH-1:0]              tree_sum_i;
  logic [WIDTH-1:0]              tree_sum_q;
  logic [WIDTH-1:0]              tree_carry_i;
  logic [WIDTH-1:0]              tree_carry_q;
  logic [5:0]                    first_sum_i;
  logic [5:0]                    first_sum_q;
  logic [5:0]                    first_carry_i;
  logic [5:0]                    first_carry_q;
  logic                          cycle_b;
  logic                          load_clk;

  function automatic logic [2:0][2:0] encode(input logic [6:0] bits);
    return {booth_digit(bits[6:4]), booth_digit(bits[4:2]), booth_digit(bits[2:0])};
  endfunction

  function automatic logic [WIDTH-1:0] centre_term(input logic [9:0] sample);
    return WIDTH'({{(WIDTH-20){sample[9]}}, sample, 10'd0});
  endfunction

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      cycle_b <= 1'b0;
    end else begin
      cycle_b <= adv_a;
    end
  end

  clock_gate u_load_gate (
    .clk     (clk),
    .en      (adv_a || adv_b),
    .test_en (scan_en),
    .gclk    (load_clk)
  );

  // The rounding half of rnd(., 7) and the centre tap enter in cycle A.
  always_ff @(posedge load_clk or negedge rst_an) begin
    if (!rst_an) begin
      digits_i <= '0;
      digits_q <= '0;
      addend_i <= {WIDTH'(0), WIDTH'(64)};
      addend_q <= {WIDTH'(0), WIDTH'(64)};
    end else if (cycle_b) begin
      for (int k = 0; k < ADAPTIVE; k++) begin
        digits_i[k] <= encode({next_i[tap_position(k)][5:0], 1'b0});
        digits_q[k] <= encode({next_q[tap_position(k)][5:0], 1'b0});
      end
      addend_i[0] <= WIDTH'(64);
      addend_i[1] <= centre_term(next_i[CENTRE + OFFSET]);
      addend_q[0] <= WIDTH'(64);
      addend_q[1] <= centre_term(next_q[CENTRE + OFFSET]);
    end else begin
      for (int k = 0; k < ADAPTIVE; k++) begin
        digits_i[k] <= encode({{2{hist_i[tap_position(k)][9]}}, hist_i[tap_position(k)][9:5]});
        digits_q[k] <= encode({{2{hist_q[tap_position(k)][9]}}, hist_q[tap_position(k)][9:5]});
      end
      addend_i[0] <= WIDTH'(tree_sum_i[WIDTH-1:6]);
      addend_i[1] <= WIDTH'(tree_carry_i[WIDTH-1:6]);
      addend_q[0] <= WIDTH'(tree_sum_q[WIDTH-1:6]);
      addend_q[1] <= WIDTH'(tree_carry_q[WIDTH-1:6]);
    end
  end

  // x_i takes wi si - wq sq and x_q takes wi sq + wq si, tap k in terms 2k + 1 and 2k.
  logic [TERMS-1:0][11:0]      coef;
  logic [TERMS-1:0][2:0][2:0]  term_digits_i;
  logic [TERMS-1:0][2:0][2:0]  term_digits_q;
  logic [TERMS-1:0]            minus_i;

  always_comb begin
    for (int k = 0; k < ADAPTIVE; k++) begin
      coef[2*k+1] = w_i[k];
      coef[2*k] = w_q[k];
      term_digits_i[2*k+1] = digits_i[k];
      term_digits_i[2*k] = digits_q[k];
      term_digits_q[2*k+1] = digits_q[k];
      term_digits_q[2*k] = digits_i[k];
      minus_i[2*k+1] = 1'b0;
      minus_i[2*k] = 1'b1;
    end
  end

  carry_save_macc #(
    .TERMS   (TERMS),
    .A_WIDTH (12),
    .B_WIDTH (6),
    .ADDENDS (2),
    .WIDTH   (WIDTH),
    .ENCODED (1'b1)
  ) u_tree_i (
    .multiplicand   (coef),
    .multiplier     ('0),
    .multiplier_low ('0),
    .digits         (term_digits_i),
    .negate         (minus_i),
    .addend         ({WIDTH'(0), addend_i}),
    .sum            (tree_sum_i),
    .carry          (tree_carry_i)
  );

  carry_save_macc #(
    .TERMS   (TERMS),
    .A_WIDTH (12),
    .B_WIDTH (6),
    .ADDENDS (2),
    .WIDTH   (WIDTH),
    .ENCODED (1'b1)
  ) u_tree_q (
    .multiplicand   (coef),
    .multiplier     ('0),
    .multiplier_low ('0),
    .digits         (term_digits_q),
    .negate         ('0),
    .addend         ({WIDTH'(0), addend_q}),
    .sum            (tree_sum_q),
    .carry          (tree_carry_q)
  );

  // Cycle A results are read in cycle B only, so these registers need no enable.
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      first_sum_i <= '0;
      first_sum_q <= '0;
      first_carry_i <= '0;
      first_carry_q <= '0;
    end else begin
      first_sum_i <= tree_sum_i[5:0];
      first_sum_q <= tree_sum_q[5:0];
      first_carry_i <= tree_carry_i[5:0];
      first_carry_q <= tree_carry_q[5:0];
    end
  end

  // STEP RESULT AND REGRESSOR
  logic [HIGH-1:0] high_sum_i;
  logic [HIGH-1:0] high_sum_q;
  logic [HIGH-1:0] high_carry_i;
  logic [HIGH-1:0] high_carry_q;
  logic [6:0]      low_i;
  logic [6:0]      low_q;

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      high_sum_i <= '0;
      high_sum_q <= '0;
      high_carry_i <= '0;
      high_carry_q <= '0;
      low_i <= '0;
      low_q <= '0;
      reg_i <= '0;
      reg_q <= '0;
    end else begin
      high_sum_i <= tree_sum_i[HIGH-1:0];
      high_sum_q <= tree_sum_q[HIGH-1:0];
      high_carry_i <= tree_carry_i[HIGH-1:0];
      high_carry_q <= tree_carry_q[HIGH-1:0];
      low_i <= 7'(first_sum_i) + 7'(first_carry_i);
      low_q <= 7'(first_sum_q) + 7'(first_carry_q);
      reg_i <= '0;
      reg_q <= '0;
      for (int i = 0; i < ADAPTIVE; i++) begin
        if (index == 4'(i)) begin
          reg_i <= hist_i[tap_position(i)];
          reg_q <= hist_q[tap_position(i)];
        end
      end
    end
  end

  // FINAL ADDITION AND SATURATION
  // The filter sum is acc = 64 high + low; x = sat(acc >> 7, 16) with the rounding half already in.
  logic [HIGH:0]   total_i;
  logic [HIGH:0]   total_q;
  logic [HIGH-1:0] acc_i;
  logic [HIGH-1:0] acc_q;

  assign total_i = (HIGH+1)'(add_select(40'({high_sum_i, 1'b1}), 40'({high_carry_i, low_i[6]}), 11));
  assign total_q = (HIGH+1)'(add_select(40'({high_sum_q, 1'b1}), 40'({high_carry_q, low_q[6]}), 11));

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= total_i[HIGH:1];
      acc_q <= total_q[HIGH:1];
    end
  end

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      x_i <= '0;
      x_q <= '0;
    end else begin
      x_i <= saturate16(40'($signed(acc_i[HIGH-1:1])));
      x_q <= saturate16(40'($signed(acc_q[HIGH-1:1])));
    end
  end

endmodule

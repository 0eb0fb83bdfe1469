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
  localparam int WIDTH = 25;                          // |sum| < 11,010,112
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
  // The taps are Booth coded, digits 0 to 2 in cycle A and digits 3 to 5 at weight 64 in
  // cycle B with the upper part of the cycle A result, and the samples are the
  // multiplicands. The LMS writes a tap at the edge that ends a step, so the digits are
  // recoded from the tap registers in each cycle rather than loaded ahead. A local copy of
  // the step phase picks the digits and addends, so no step enable reaches the trees.
  logic [1:0][HIGH-1:0]          upper_i;
  logic [1:0][HIGH-1:0]          upper_q;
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
    .en      (adv_a),
    .test_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_an) begin
    if (!rst_an) begin
      upper_i <= '0;
      upper_q <= '0;
    end else begin
      upper_i[0] <= tree_sum_i[WIDTH-1:6];
      upper_i[1] <= tree_carry_i[WIDTH-1:6];
      upper_q[0] <= tree_sum_q[WIDTH-1:6];
      upper_q[1] <= tree_carry_q[WIDTH-1:6];
    end
  end

  // The rounding half of rnd(., 7) and the centre tap enter in cycle A.
  always_comb begin
    if (cycle_b) begin
      addend_i[0] = WIDTH'(upper_i[0]);
      addend_i[1] = WIDTH'(upper_i[1]);
      addend_q[0] = WIDTH'(upper_q[0]);
      addend_q[1] = WIDTH'(upper_q[1]);
    end else begin
      addend_i[0] = WIDTH'(64);
      addend_i[1] = centre_term(hist_i[CENTRE + OFFSET]);
      addend_q[0] = WIDTH'(64);
      addend_q[1] = centre_term(hist_q[CENTRE + OFFSET]);
    end
  end

  // x_i takes wi si - wq sq and x_q takes wi sq + wq si, tap k in terms 2k + 1 and 2k.
  localparam int ROW_WIDTH = 11;
  localparam int ROWS = 4 * TERMS + 2;                // digit and negation rows, addends

  logic [TERMS-1:0][6:0] term_bits;
  logic [TERMS-1:0][9:0] sample_i;
  logic [TERMS-1:0][9:0] sample_q;

  always_comb begin
    for (int k = 0; k < ADAPTIVE; k++) begin
      term_bits[2*k+1] = cycle_b ? w_i[k][11:5] : {w_i[k][5:0], 1'b0};
      term_bits[2*k] = cycle_b ? w_q[k][11:5] : {w_q[k][5:0], 1'b0};
      sample_i[2*k+1] = hist_i[tap_position(k)];
      sample_i[2*k] = hist_q[tap_position(k)];
      sample_q[2*k+1] = hist_q[tap_position(k)];
      sample_q[2*k] = hist_i[tap_position(k)];
    end
  end

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // Every digit row keeps its sign bit inverted, and the sign extensions of all rows add up
  // to this constant. It has no bit below ROW_WIDTH - 1, so it shares the last negation row
  // and the tree has 42 rows, the most that eight levels reduce to two.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int t = 0; t < TERMS; t++) begin
      for (int j = 0; j < 3; j++) begin
        total = total - (WIDTH'(1) << (ROW_WIDTH - 1 + 2 * j));
      end
    end
    return total;
  endfunction

  // Digit rows of the tap bits. A digit of one takes the sample, otherwise the upper two
  // bits of the triple give a two or a zero. The sign goes onto the sample ahead of the
  // select, so a late tap bit passes only the cycle mux, one XOR and the select.
  function automatic logic [ROWS-1:0][WIDTH-1:0] product_rows(
      input logic [TERMS-1:0][9:0] samples,
      input logic [TERMS-1:0][6:0] bits,
      input logic                  subtract_even,
      input logic [1:0][WIDTH-1:0] extra);
    logic [ROWS-1:0][WIDTH-1:0] rows;
    for (int t = 0; t < TERMS; t++) begin
      logic [ROW_WIDTH-1:0] single;
      logic [ROW_WIDTH-1:0] double;
      logic [WIDTH-1:0]     fix;
      single = ROW_WIDTH'($signed(samples[t]));
      double = {samples[t], 1'b0};
      fix = '0;
      for (int j = 0; j < 3; j++) begin
        logic                 negative;
        logic                 one;
        logic                 two;
        logic [ROW_WIDTH-1:0] row;
        negative = bits[t][2*j+2] ^ (subtract_even && t % 2 == 0);
        one = bits[t][2*j+1] ^ bits[t][2*j];
        two = bits[t][2*j+2] ^ bits[t][2*j+1];
        row = one ? (single ^ {ROW_WIDTH{negative}}) : ({ROW_WIDTH{two}} & (double ^ {ROW_WIDTH{negative}}));
        rows[4*t+j] = WIDTH'({!row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]}) << (2 * j);
        fix[2*j] = negative && (one || two);
      end
      rows[4*t+3] = (t == TERMS - 1) ? (fix | sign_constant()) : fix;
    end
    rows[4*TERMS] = extra[0];
    rows[4*TERMS+1] = extra[1];
    return rows;
  endfunction

  function automatic logic [1:0][WIDTH-1:0] wallace(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [ROWS-1:0][WIDTH-1:0] level;
    logic [ROWS-1:0][WIDTH-1:0] next;
    level = rows;
    for (int l = 0; l < LEVELS; l++) begin
      next = '0;
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < rows_after(ROWS, l) / 3) begin
          next[2*g] = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
          next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2]) | (level[3*g+1] & level[3*g+2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < rows_after(ROWS, l) % 3) begin
          next[(rows_after(ROWS, l) / 3) * 2 + r] = level[(rows_after(ROWS, l) / 3) * 3 + r];
        end
      end
      level = next;
    end
    return level[1:0];
  endfunction

  assign {tree_carry_i, tree_sum_i} = wallace(product_rows(sample_i, term_bits, 1'b1, addend_i));
  assign {tree_carry_q, tree_sum_q} = wallace(product_rows(sample_q, term_bits, 1'b0, addend_q));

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

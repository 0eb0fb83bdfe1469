// Third-order Volterra section on the filter output.
module volterra
  import spey_dfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_an,
  input  logic        scan_en,
  input  logic        adv_a,
  input  logic        adv_b,
  input  logic        gclk_step,

  input  logic [15:0] x_i,             // x(n) in the step after the filter sum
  input  logic [15:0] x_q,
  input  logic [11:0] v0_i,
  input  logic [11:0] v0_q,
  input  logic [11:0] v1_i,
  input  logic [11:0] v1_q,
  input  logic        have_u,          // a symbol is in the cubic step

  output logic [15:0] y_i,             // y(n) from the end of the third step after x(n)
  output logic [15:0] y_q
);

  // Symbol n spends four steps here: the magnitude, the cube, u(n) with the I part of the
  // Volterra tree, and the Q part with the final additions and saturations, so y(n) holds
  // through the step of T2 and T3.

  // STEP CYCLES
  logic cycle_b;
  logic load_clk;
  logic digit_clk;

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

  clock_gate u_digit_gate (
    .clk     (clk),
    .en      (adv_a),
    .test_en (scan_en),
    .gclk    (digit_clk)
  );

  // FILTER OUTPUT DELAY
  logic [15:0] x1_i;
  logic [15:0] x1_q;
  logic [15:0] x2_i;
  logic [15:0] x2_q;

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      x1_i <= '0;
      x1_q <= '0;
      x2_i <= '0;
      x2_q <= '0;
    end else begin
      x1_i <= x_i;
      x1_q <= x_q;
      x2_i <= x1_i;
      x2_q <= x1_q;
    end
  end

  // MAGNITUDE
  // m = |rsh(x, 4)|2 >> 8, tree in cycle A and addition in cycle B of the step after x.
  // Each part is squared on its one's-complement magnitude m with sign s, as
  // (m + s)^2 = m^2 + s (2m + 1). Every column keeps its bits in its lowest rows, so each
  // adder of the first level takes three bits where a column has them.
  localparam int SQUARE_ROWS = 14;
  localparam int SQUARE_LEVELS = 6;

  function automatic logic [SQUARE_ROWS-1:0][23:0] square_rows(input logic [1:0][11:0] parts);
    logic [SQUARE_ROWS-1:0][23:0] rows;
    int          height [24];
    logic [10:0] m;
    logic        s;
    rows = '0;
    for (int c = 0; c < 24; c++) begin
      height[c] = 0;
    end
    for (int p = 0; p < 2; p++) begin
      s = parts[p][11];
      m = parts[p][10:0] ^ {11{s}};
      for (int j = 0; j < 11; j++) begin
        rows[height[2*j]][2*j] = m[j];
        height[2*j]++;
        for (int k = j + 1; k < 11; k++) begin
          rows[height[j + k + 1]][j + k + 1] = m[j] & m[k];
          height[j + k + 1]++;
        end
        rows[height[j + 1]][j + 1] = s & m[j];
        height[j + 1]++;
      end
      rows[height[0]][0] = s;
      height[0]++;
    end
    return rows;
  endfunction

  function automatic logic [1:0][23:0] add_rows(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic int rows_after(input int rows, input int level);
    int left;
    left = rows;
    for (int l = 0; l < level; l++) begin
      left = (left / 3) * 2 + left % 3;
    end
    return left;
  endfunction

  logic [SQUARE_LEVELS:0][SQUARE_ROWS-1:0][23:0] square_tree;
  logic [23:0] square_sum;
  logic [23:0] square_carry;
  logic [23:0] square_sum_q;
  logic [23:0] square_carry_q;
  logic [23:0] square;
  logic [15:0] mag;

  always_comb begin
    square_tree = '0;
    square_tree[0] = square_rows({x_i[15:4], x_q[15:4]});
    for (int level = 0; level < SQUARE_LEVELS; level++) begin
      for (int g = 0; g < rows_after(SQUARE_ROWS, level) / 3; g++) begin
        square_tree[level + 1][2*g +: 2] = add_rows(square_tree[level][3*g], square_tree[level][3*g + 1], square_tree[level][3*g + 2]);
      end
      for (int r = 0; r < rows_after(SQUARE_ROWS, level) % 3; r++) begin
        square_tree[level + 1][(rows_after(SQUARE_ROWS, level) / 3) * 2 + r] = square_tree[level][(rows_after(SQUARE_ROWS, level) / 3) * 3 + r];
      end
    end
    square_sum = square_tree[SQUARE_LEVELS][0];
    square_carry = square_tree[SQUARE_LEVELS][1];
  end

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      square_sum_q <= '0;
      square_carry_q <= '0;
    end else begin
      square_sum_q <= square_sum;
      square_carry_q <= square_carry;
    end
  end

  assign square = 24'(add_select(40'(square_sum_q), 40'(square_carry_q), 12));

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      mag <= '0;
    end else begin
      mag <= square[23:8];
    end
  end

  // CUBIC TERM
  // x m on one tree, x_i m in cycle A and x_q m in cycle B of the step after x. The I part is
  // added in cycle B and saturated in cycle A of the step after, u = sat(rsh(x m, 8), 16). The
  // Q part is added and saturated in that cycle A.
  logic [31:0] cube_sum;
  logic [31:0] cube_carry;
  logic [31:0] cube_sum_i_q;
  logic [31:0] cube_carry_i_q;
  logic [31:0] cube_sum_q_q;
  logic [31:0] cube_carry_q_q;
  logic [31:0] cube_i;
  logic [23:0] scaled_i;
  logic [15:0] u_q;

  carry_save_macc #(
    .TERMS   (1),
    .A_WIDTH (17),
    .B_WIDTH (16),
    .WIDTH   (32)
  ) u_cube (
    .multiplicand   ({1'b0, mag}),
    .multiplier     (cycle_b ? x1_q : x1_i),
    .multiplier_low ('0),
    .digits         ('0),
    .negate         ('0),
    .addend         ('0),
    .sum            (cube_sum),
    .carry          (cube_carry)
  );

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      cube_sum_i_q <= '0;
      cube_carry_i_q <= '0;
    end else begin
      cube_sum_i_q <= cube_sum;
      cube_carry_i_q <= cube_carry;
    end
  end

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      cube_sum_q_q <= '0;
      cube_carry_q_q <= '0;
    end else begin
      cube_sum_q_q <= cube_sum;
      cube_carry_q_q <= cube_carry;
    end
  end

  assign cube_i = 32'(add_select(40'(cube_sum_i_q), 40'(cube_carry_i_q), 16));

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      scaled_i <= '0;
    end else begin
      scaled_i <= cube_i[31:8];
    end
  end

  // sat(rsh(sum + carry, 8), 16) in one cycle. Both upper halves are tested for overflow while
  // the lower half is added, and its carry then selects one.
  function automatic logic [15:0] scale_saturate(input logic [31:0] sum, input logic [31:0] carry);
    logic [16:0]      low;
    logic [1:0][15:0] high;
    logic [1:0][15:0] clamped;
    low = 17'(sum[15:0]) + 17'(carry[15:0]);
    for (int c = 0; c < 2; c++) begin
      high[c] = sum[31:16] + carry[31:16] + 16'(c);
      if (high[c][15:7] == {9{high[c][15]}}) begin
        clamped[c] = {high[c][7:0], low[15:8]};
      end else begin
        clamped[c] = {high[c][15], {15{!high[c][15]}}};
      end
    end
    return clamped[low[16]];
  endfunction

  assign u_q = scale_saturate(cube_sum_q_q, cube_carry_q_q);

  // VOLTERRA SUM
  // x 2^11 + v0 u(n) + v1 u(n-1) + 1024, then y = sat(sum >> 11, 16), both parts on one tree.
  // The I part takes the tree in cycle B of the u step and its addition in cycle A of the
  // next step. The Q part takes the tree in that cycle A, and its addition and saturation in
  // cycle B, so both parts of y(n) are registered at the same edge.
  // The multiplicands load u(n) and u(n-1) at the end of cycle A and swap their parts at the
  // end of cycle B, which holds them for the Q part through any stall before the next cycle A.
  // u(n-1) is taken from the swapped u(n) of the step before. It is zero for the first symbol
  // of a frame because the step before held no symbol.
  logic [3:0][15:0] operand;           // multiplicands of v0_i, v0_q, v1_i and v1_q
  logic [15:0]      addend_x;
  logic             have_previous;     // u(n-1) belongs to a symbol

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      have_previous <= 1'b0;
    end else begin
      have_previous <= have_u;
    end
  end

  always_ff @(posedge load_clk or negedge rst_an) begin
    if (!rst_an) begin
      operand <= '0;
      addend_x <= '0;
    end else if (cycle_b) begin
      operand <= {operand[2], operand[3], operand[0], operand[1]};
      addend_x <= x2_q;
    end else begin
      operand[3] <= saturate16(40'($signed(scaled_i)));
      operand[2] <= u_q;
      operand[1] <= have_previous ? operand[2] : 16'd0;
      operand[0] <= have_previous ? operand[3] : 16'd0;
      addend_x <= x2_i;
    end
  end

  // The coefficients change only in the frame change, so their Booth digits are registered
  // and the tree starts from flops. The magnitudes load in cycle A only, so the Q part sees
  // the same coefficients as the I part. The signs of the v0_q and v1_q digits load inverted
  // for the I part and are inverted back at the end of cycle B, so no negation sits on the
  // tree.
  logic [3:0][5:0][1:0] coef_magnitude;  // two and one of each digit
  logic [3:0][5:0]      coef_sign;
  logic [3:0][5:0][2:0] coef_digits;

  function automatic logic [5:0][2:0] encode(input logic [11:0] value);
    logic [5:0][2:0] result;
    logic [12:0]     bits;
    bits = {value, 1'b0};
    for (int j = 0; j < 6; j++) begin
      result[j] = booth_digit(bits[2*j +: 3]);
    end
    return result;
  endfunction

  function automatic logic [5:0][1:0] magnitudes(input logic [11:0] value);
    logic [5:0][2:0] digits;
    logic [5:0][1:0] result;
    digits = encode(value);
    for (int j = 0; j < 6; j++) begin
      result[j] = digits[j][1:0];
    end
    return result;
  endfunction

  function automatic logic [5:0] signs(input logic [11:0] value);
    logic [5:0][2:0] digits;
    logic [5:0]      result;
    digits = encode(value);
    for (int j = 0; j < 6; j++) begin
      result[j] = digits[j][2];
    end
    return result;
  endfunction

  always_ff @(posedge digit_clk or negedge rst_an) begin
    if (!rst_an) begin
      coef_magnitude <= '0;
    end else begin
      coef_magnitude <= {magnitudes(v0_i), magnitudes(v0_q), magnitudes(v1_i), magnitudes(v1_q)};
    end
  end

  always_ff @(posedge load_clk or negedge rst_an) begin
    if (!rst_an) begin
      coef_sign <= '0;
    end else if (cycle_b) begin
      coef_sign <= {coef_sign[3], ~coef_sign[2], coef_sign[1], ~coef_sign[0]};
    end else begin
      coef_sign <= {signs(v0_i), ~signs(v0_q), signs(v1_i), ~signs(v1_q)};
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      for (int j = 0; j < 6; j++) begin
        coef_digits[t][j] = {coef_sign[t][j], coef_magnitude[t][j]};
      end
    end
  end

  logic [29:0] volt_sum;
  logic [29:0] volt_carry;
  logic [29:0] volt_sum_i_q;
  logic [29:0] volt_carry_i_q;
  logic [29:0] volt_sum_q_q;
  logic [29:0] volt_carry_q_q;
  logic [29:0] total_i;
  logic [29:0] total_q;
  logic [18:0] shifted_i;

  // I part v0_i u_i - v0_q u_q + v1_i uh_i - v1_q uh_q, Q part the same terms swapped and added
  carry_save_macc #(
    .TERMS   (4),
    .A_WIDTH (16),
    .B_WIDTH (12),
    .ADDENDS (1),
    .WIDTH   (30),
    .OFFSET  (1024),
    .ENCODED (1'b1)
  ) u_volt (
    .multiplicand   (operand),
    .multiplier     ('0),
    .multiplier_low ('0),
    .digits         (coef_digits),
    .negate         ('0),
    .addend         ({30'd0, 30'($signed({addend_x, 11'd0}))}),
    .sum            (volt_sum),
    .carry          (volt_carry)
  );

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      volt_sum_i_q <= '0;
      volt_carry_i_q <= '0;
    end else begin
      volt_sum_i_q <= volt_sum;
      volt_carry_i_q <= volt_carry;
    end
  end

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      volt_sum_q_q <= '0;
      volt_carry_q_q <= '0;
    end else begin
      volt_sum_q_q <= volt_sum;
      volt_carry_q_q <= volt_carry;
    end
  end

  // OUTPUT
  assign total_i = 30'(add_select(40'(volt_sum_i_q), 40'(volt_carry_i_q), 15));
  assign total_q = 30'(add_select(40'(volt_sum_q_q), 40'(volt_carry_q_q), 15));

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      shifted_i <= '0;
    end else begin
      shifted_i <= total_i[29:11];
    end
  end

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      y_i <= '0;
      y_q <= '0;
    end else begin
      y_i <= saturate16(40'($signed(shifted_i)));
      y_q <= saturate16(40'($signed(total_q[29:11])));
    end
  end

endmodule

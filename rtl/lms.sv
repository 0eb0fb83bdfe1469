// LMS adaptation of one tap per symbol, round robin over the FFE and feedback taps.
module lms
  import spey_dfe_pkg::*;
#(
  parameter int FFE_TAPS = 6
) (
  input  logic                       clk,
  input  logic                       rst_an,
  input  logic                       scan_en,
  input  logic                       adv_a,
  input  logic                       adv_b,
  input  logic                       gclk_step,

  // REGRESSORS
  input  logic [9:0]                 reg_i,          // s_k(n) in the step after the product step of the filter
  input  logic [9:0]                 reg_q,
  input  logic [15:0]                rd_i,
  input  logic [15:0]                rd_q,
  input  logic [15:0]                cu_i,
  input  logic [15:0]                cu_q,
  input  logic [4:0]                 point,          // d(n-1) in the step of n
  input  logic [4:0]                 point_late,     // d(n-2) in the step of n
  input  logic [3:0]                 index_gather,   // tap index of the symbol in stage 4
  input  logic [3:0]                 index_merge,    // stage 5
  input  logic [3:0]                 index_next,     // stage 6
  input  logic [3:0]                 index_product,  // stage 7
  input  logic [3:0]                 index_update,   // stage 8
  input  logic                       valid_stage6,
  input  logic                       valid_stage7,
  input  logic                       valid_stage8,

  // ERROR
  input  logic [15:0]                z_i,
  input  logic [15:0]                z_q,
  input  logic [15:0]                ideal_i,
  input  logic [15:0]                ideal_q,
  output logic [12:0]                a_i,          // ideal points stay within 3200
  output logic [12:0]                a_q,

  // CONTROL
  input  logic [4:0]                 mu_f,
  input  logic [4:0]                 mu_b,
  input  logic                       hold,           // governs the symbol in stage 8

  // TAPS
  output logic [FFE_TAPS-2:0][11:0]  w_i,
  output logic [FFE_TAPS-2:0][11:0]  w_q,
  output logic [11:0]                b1_i,
  output logic [11:0]                b1_q,
  output logic [11:0]                b2_i,
  output logic [11:0]                b2_q,
  output logic [11:0]                b3_i,
  output logic [11:0]                b3_q
);

  localparam int N = FFE_TAPS;
  localparam int NUM_TAPS = N + 2;

  // REGRESSOR PIPELINE
  // Stage 4 picks g2 or g3, stage 5 picks g1 or s_k, so stage 7 holds the regressor of its symbol.
  logic [9:0]  sp_i [6];
  logic [9:0]  sp_q [6];
  logic [15:0] gather_i;
  logic [15:0] gather_q;
  logic [15:0] rd_prev_i;
  logic [15:0] rd_prev_q;
  logic [15:0] g1_i;
  logic [15:0] g1_q;
  logic [15:0] r6_i;
  logic [15:0] r6_q;
  logic [15:0] r7_i;
  logic [15:0] r7_q;
  logic        same_point;

  // c[d(n-1)] must not include the update by n-2, which wrote the same entry if d(n-1) = d(n-2).
  assign same_point = valid_stage7 && point == point_late;

  always_comb begin
    if (!valid_stage6) begin
      g1_i = '0;
      g1_q = '0;
    end else if (same_point) begin
      g1_i = rd_prev_i;
      g1_q = rd_prev_q;
    end else begin
      g1_i = rd_i;
      g1_q = rd_q;
    end
  end

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      for (int s = 0; s < 6; s++) begin
        sp_i[s] <= '0;
        sp_q[s] <= '0;
      end
      gather_i <= '0;
      gather_q <= '0;
      rd_prev_i <= '0;
      rd_prev_q <= '0;
      r6_i <= '0;
      r6_q <= '0;
      r7_i <= '0;
      r7_q <= '0;
    end else begin
      sp_i[0] <= reg_i;
      sp_q[0] <= reg_q;
      for (int s = 1; s < 6; s++) begin
        sp_i[s] <= sp_i[s-1];
        sp_q[s] <= sp_q[s-1];
      end
      rd_prev_i <= rd_i;
      rd_prev_q <= rd_q;
      if (index_gather == 4'(N)) begin
        gather_i <= valid_stage6 ? rd_i : 16'd0;
        gather_q <= valid_stage6 ? rd_q : 16'd0;
      end else begin
        gather_i <= valid_stage7 ? cu_i : 16'd0;
        gather_q <= valid_stage7 ? cu_q : 16'd0;
      end
      if (index_merge < 4'(N - 1)) begin
        r6_i <= 16'($signed(sp_i[5]));
        r6_q <= 16'($signed(sp_q[5]));
      end else if (index_merge == 4'(N - 1)) begin
        r6_i <= g1_i;
        r6_q <= g1_q;
      end else begin
        r6_i <= gather_i;
        r6_q <= gather_q;
      end
      r7_i <= r6_i;
      r7_q <= r6_q;
    end
  end

  // ERROR AGAINST THE IDEAL POINT
  // The lookup of d(n) is taken at the end of cycle A and e(n) at the end of the step after the decision.
  logic [15:0] e_i;
  logic [15:0] e_q;

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      a_i <= '0;
      a_q <= '0;
    end else begin
      a_i <= ideal_i[12:0];
      a_q <= ideal_q[12:0];
    end
  end

  logic [15:0] next_e_i;
  logic [15:0] next_e_q;

  assign next_e_i = saturate16(40'($signed(z_i)) - 40'($signed(a_i)));
  assign next_e_q = saturate16(40'($signed(z_q)) - 40'($signed(a_q)));

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      e_i <= '0;
      e_q <= '0;
    end else begin
      e_i <= next_e_i;
      e_q <= next_e_q;
    end
  end

  // STEP SIZE
  logic       feedback;
  logic       feedback_late;
  logic [4:0] shift;
  logic [2:0] shift_late;     // fine part only

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      feedback <= 1'b0;
      shift <= '0;
      feedback_late <= 1'b0;
      shift_late <= '0;
    end else begin
      feedback <= index_next >= 4'(N - 1);
      shift <= (index_next >= 4'(N - 1)) ? mu_b : mu_f;
      feedback_late <= feedback;
      shift_late <= shift[2:0];
    end
  end

  // PRODUCT e conj(r)
  // One tree: the real part ei ri + eq rq in cycle A, the imaginary part eq ri - ei rq in
  // cycle B. The factors of the coming cycle are loaded at the edge before it, so no step
  // enable reaches the tree. The rounding half 2^(mu-1) of rnd(., mu) enters as an addend,
  // so the step is a plain arithmetic shift of the sum.
  logic [1:0][15:0]   factor;
  logic               minus;
  logic [1:0][32:0]   half;
  logic [32:0]        tree_sum;
  logic [32:0]        tree_carry;

  logic cycle_b;
  logic load_clk;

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

  always_ff @(posedge load_clk or negedge rst_an) begin
    if (!rst_an) begin
      factor <= '0;
      minus <= 1'b0;
    end else if (cycle_b) begin
      factor <= {next_e_i, next_e_q};
      minus <= 1'b0;
    end else begin
      factor <= {e_q, e_i};
      minus <= 1'b1;
    end
  end

  assign half[0] = (shift == 5'd0) ? 33'd0 : 33'd1 << (shift - 5'd1);
  assign half[1] = '0;

  carry_save_macc #(
    .TERMS   (2),
    .A_WIDTH (16),
    .B_WIDTH (16),
    .ADDENDS (1),
    .WIDTH   (33)
  ) u_product (
    .multiplicand   ({r7_i, r7_q}),
    .multiplier     (factor),
    .multiplier_low ('0),
    .digits         ('0),
    .negate         ({1'b0, minus}),
    .addend         (half),
    .sum            (tree_sum),
    .carry          (tree_carry)
  );

  // FINAL ADDITION AND COARSE SHIFT
  // One chain serves both parts. The rows taken at the end of cycle A hold the real part,
  // added in cycle B. The rows taken at the end of cycle B hold the imaginary part of the
  // same symbol, added in the next cycle A. The coarse amount is taken with the rows, so it
  // belongs to the symbol whose rows are added.
  logic [32:0] rows_sum;
  logic [32:0] rows_carry;
  logic [1:0]  coarse_amount;
  logic [32:0] coarse_sum;

  // Three parts of 11 bits, the upper two formed for both carries.
  function automatic logic [32:0] wide_add(input logic [32:0] a, input logic [32:0] b);
    logic [11:0] low;
    logic [21:0] high_zero;
    logic [22:0] high_one;
    low = 12'(a[10:0]) + 12'(b[10:0]);
    high_zero = 22'(add_select(40'(a[32:11]), 40'(b[32:11]), 11));
    high_one = 23'(add_select(40'({a[32:11], 1'b1}), 40'({b[32:11], 1'b1}), 12));
    return {low[11] ? high_one[22:1] : high_zero, low[10:0]};
  endfunction

  function automatic logic [32:0] coarse_shift(input logic [32:0] value, input logic [1:0] amount);
    return 33'($signed(value) >>> {amount, 3'b000});
  endfunction

  always_ff @(posedge load_clk or negedge rst_an) begin
    if (!rst_an) begin
      rows_sum <= '0;
      rows_carry <= '0;
      coarse_amount <= '0;
      coarse_sum <= '0;
    end else begin
      rows_sum <= tree_sum;
      rows_carry <= tree_carry;
      coarse_amount <= shift[4:3];
      coarse_sum <= coarse_shift(wide_add(rows_sum, rows_carry), coarse_amount);
    end
  end

  // TAP UPDATE
  // One step serves both parts. The real part is stepped in cycle A and kept in new_i, the
  // imaginary part is stepped in cycle B, and both are written at the end of the step.
  logic [11:0]         tap_i [NUM_TAPS];
  logic [11:0]         tap_q [NUM_TAPS];
  logic [NUM_TAPS-1:0] tap_clk;
  logic [11:0]         read_i;
  logic [11:0]         read_q;
  logic [11:0]         old_value;    // real part in cycle A, imaginary part in cycle B
  logic [11:0]         old_q;
  logic [11:0]         stepped;
  logic [11:0]         new_i;
  logic                write;

  // A shifted sum beyond 14 bits always saturates the tap, so only its low 14 bits are
  // added and the overflow is found beside the addition.
  function automatic logic [11:0] tap_step(input logic [32:0] coarse, input logic [2:0] fine,
                                           input logic [11:0] old, input logic add);
    logic [32:0] shifted;
    logic        negative;
    logic        big;
    logic [15:0] term;
    logic [16:0] total;
    shifted = 33'($signed(coarse) >>> fine);
    negative = shifted[32];
    big = |(shifted[32:13] ^ {20{negative}});
    term = add ? 16'($signed(shifted[13:0])) : ~16'($signed(shifted[13:0]));
    total = 17'(add_select(40'({16'($signed(old)), 1'b1}), 40'({term, !add}), 8));
    if (big) begin
      return (negative ^ !add) ? 12'h800 : 12'h7ff;
    end
    return saturate12(40'($signed(total[16:1])));
  endfunction

  // Consecutive symbols of a frame update different taps, so the old value can be read a
  // step before the write.
  always_comb begin
    read_i = '0;
    read_q = '0;
    for (int t = 0; t < NUM_TAPS; t++) begin
      if (index_product == 4'(t)) begin
        read_i = tap_i[t];
        read_q = tap_q[t];
      end
    end
  end

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      old_q <= '0;
    end else begin
      old_q <= read_q;
    end
  end

  always_ff @(posedge load_clk or negedge rst_an) begin
    if (!rst_an) begin
      old_value <= '0;
    end else begin
      old_value <= cycle_b ? read_i : old_q;
    end
  end

  assign stepped = tap_step(coarse_sum, shift_late, old_value, feedback_late);

  // new_i is loaded at both ends of the step, so a write at the end of cycle B takes the
  // real part loaded at the end of cycle A of the same step.
  always_ff @(posedge load_clk or negedge rst_an) begin
    if (!rst_an) begin
      new_i <= '0;
    end else begin
      new_i <= stepped;
    end
  end

  assign write = adv_b && valid_stage8 && !hold;

  for (genvar t = 0; t < NUM_TAPS; t++) begin : g_tap
    clock_gate u_gate (
      .clk     (clk),
      .en      (write && index_update == 4'(t)),
      .test_en (scan_en),
      .gclk    (tap_clk[t])
    );

    logic [11:0] value_i;
    logic [11:0] value_q;

    always_ff @(posedge tap_clk[t] or negedge rst_an) begin
      if (!rst_an) begin
        value_i <= '0;
        value_q <= '0;
      end else begin
        value_i <= new_i;
        value_q <= stepped;
      end
    end

    assign tap_i[t] = value_i;
    assign tap_q[t] = value_q;
  end

  // TAP OUTPUTS
  always_comb begin
    for (int t = 0; t < N - 1; t++) begin
      w_i[t] = tap_i[t];
      w_q[t] = tap_q[t];
    end
    b1_i = tap_i[N - 1];
    b1_q = tap_q[N - 1];
    b2_i = tap_i[N];
    b2_q = tap_q[N];
    b3_i = tap_i[N + 1];
    b3_q = tap_q[N + 1];
  end

endmodule

// LMS adaptation of one tap per symbol, round robin over the FFE and feedback taps.
module lms #(
  parameter int FFE_TAPS = 6
) (
  input  logic                       clk,
  input  logic                       rst_an,
  input  logic                       scan_en,
  input  logic                       adv_a,
  input  logic                       adv_b,
  input  logic                       gclk_step,

  // REGRESSORS
  input  logic [9:0]                 reg_i,          // s_k(n) in the step after the FFE step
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
  input  logic [3:0]                 index_update,   // stage 7
  input  logic                       valid_stage6,
  input  logic                       valid_stage7,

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
  input  logic                       hold,           // governs the symbol in stage 7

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
  logic [9:0]  sp_i [4];
  logic [9:0]  sp_q [4];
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
      for (int s = 0; s < 4; s++) begin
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
      for (int s = 1; s < 4; s++) begin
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
        r6_i <= 16'($signed(sp_i[3]));
        r6_q <= 16'($signed(sp_q[3]));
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
  // e(n) is formed in cycle A of the step after the decision, from the lookup of d(n).
  logic [15:0] e_i;
  logic [15:0] e_q;

  function automatic logic [15:0] saturate16(input logic signed [16:0] value);
    logic [15:0] result;
    if (value > 17'sd32767) begin
      result = 16'h7fff;
    end else if (value < -17'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      a_i <= '0;
      a_q <= '0;
      e_i <= '0;
      e_q <= '0;
    end else if (adv_a) begin
      a_i <= ideal_i[12:0];
      a_q <= ideal_q[12:0];
      e_i <= saturate16(17'($signed(z_i)) - 17'($signed(ideal_i)));
      e_q <= saturate16(17'($signed(z_q)) - 17'($signed(ideal_q)));
    end
  end

  // PRODUCT e conj(r)
  // Two multipliers: the real part of symbol n in cycle B of stage 6, the imaginary part
  // in cycle A of stage 7, while e(n) is still held.
  logic signed [15:0] reg_x;
  logic signed [15:0] reg_y;
  logic signed [31:0] mul_e_i;
  logic signed [31:0] mul_e_q;
  logic signed [32:0] prod_i;
  logic signed [32:0] prod_q;

  always_comb begin
    reg_x = adv_b ? $signed(r6_i) : $signed(r7_q);
    reg_y = adv_b ? $signed(r6_q) : $signed(r7_i);
    mul_e_i = $signed(e_i) * reg_x;
    mul_e_q = $signed(e_q) * reg_y;
  end

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      prod_i <= '0;
      prod_q <= '0;
    end else begin
      if (adv_b) begin
        prod_i <= 33'(mul_e_i) + 33'(mul_e_q);
      end
      if (adv_a) begin
        prod_q <= 33'(mul_e_q) - 33'(mul_e_i);
      end
    end
  end

  // TAP UPDATE
  // rnd(p, mu) is taken as (p >>> mu) plus the bit below the cut. The shifted value is
  // clamped to 14 bits first, which changes no result because the sum saturates to 12 bits.
  // The real part is rounded in cycle A, the old tap is read in cycle A, so cycle B only
  // rounds the imaginary part and adds.
  logic [11:0]         tap_i [NUM_TAPS];
  logic [11:0]         tap_q [NUM_TAPS];
  logic [NUM_TAPS-1:0] tap_clk;
  logic                feedback;
  logic [4:0]          shift;
  logic signed [14:0]  step_i;
  logic signed [14:0]  step_q;
  logic signed [11:0]  old_i;
  logic signed [11:0]  old_q;
  logic signed [11:0]  tap_sel_i;
  logic signed [11:0]  tap_sel_q;
  logic signed [15:0]  sum_i;
  logic signed [15:0]  sum_q;
  logic [11:0]         new_i;
  logic [11:0]         new_q;
  logic                write;

  function automatic logic signed [14:0] round_step(input logic signed [32:0] value, input logic [4:0] amount);
    logic signed [32:0] shifted;
    logic signed [13:0] clamped;
    logic               below;
    shifted = value >>> amount;
    below = (amount == 5'd0) ? 1'b0 : value[6'(amount) - 6'd1];
    if (shifted > 33'sd8191) begin
      clamped = 14'sd8191;
    end else if (shifted < -33'sd8192) begin
      clamped = -14'sd8192;
    end else begin
      clamped = shifted[13:0];
    end
    return 15'(clamped) + 15'(below);
  endfunction

  function automatic logic [11:0] saturate12(input logic signed [15:0] value);
    logic [11:0] result;
    if (value > 16'sd2047) begin
      result = 12'h7ff;
    end else if (value < -16'sd2048) begin
      result = 12'h800;
    end else begin
      result = value[11:0];
    end
    return result;
  endfunction

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      feedback <= 1'b0;
      shift <= '0;
    end else begin
      feedback <= index_next >= 4'(N - 1);
      shift <= (index_next >= 4'(N - 1)) ? mu_b : mu_f;
    end
  end

  always_comb begin
    tap_sel_i = '0;
    tap_sel_q = '0;
    for (int t = 0; t < NUM_TAPS; t++) begin
      if (index_update == 4'(t)) begin
        tap_sel_i = $signed(tap_i[t]);
        tap_sel_q = $signed(tap_q[t]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      old_i <= '0;
      old_q <= '0;
      step_i <= '0;
    end else if (adv_a) begin
      old_i <= tap_sel_i;
      old_q <= tap_sel_q;
      step_i <= round_step(prod_i, shift);
    end
  end

  always_comb begin
    step_q = round_step(prod_q, shift);
    if (feedback) begin
      sum_i = 16'(old_i) + 16'(step_i);
      sum_q = 16'(old_q) + 16'(step_q);
    end else begin
      sum_i = 16'(old_i) - 16'(step_i);
      sum_q = 16'(old_q) - 16'(step_q);
    end
    new_i = saturate12(sum_i);
    new_q = saturate12(sum_q);
    write = adv_b && valid_stage7 && !hold;
  end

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
        value_q <= new_q;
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

// Third-order Volterra section on the filter output.
module volterra (
  input  logic        clk,
  input  logic        rst_an,
  input  logic        adv_a,
  input  logic        adv_b,
  input  logic        gclk_step,

  input  logic [27:0] acc_i,
  input  logic [27:0] acc_q,
  input  logic [11:0] v0_i,
  input  logic [11:0] v0_q,
  input  logic [11:0] v1_i,
  input  logic [11:0] v1_q,
  input  logic        have_u,          // a symbol is in stage 3

  output logic [15:0] y_i,
  output logic [15:0] y_q
);

  function automatic logic [15:0] saturate16(input logic signed [27:0] value);
    logic [15:0] result;
    if (value > 28'sd32767) begin
      result = 16'h7fff;
    end else if (value < -28'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  // FILTER OUTPUT
  // x(n) is held from cycle A of stage 1 until y(n) is formed in cycle A of stage 4.
  logic [15:0] xa_i;
  logic [15:0] xa_q;
  logic [15:0] xb_i;
  logic [15:0] xb_q;
  logic [15:0] xc_i;
  logic [15:0] xc_q;
  logic [15:0] xd_i;
  logic [15:0] xd_q;

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      xa_i <= '0;
      xa_q <= '0;
    end else if (adv_a) begin
      xa_i <= saturate16(($signed(acc_i) + 28'sd64) >>> 7);
      xa_q <= saturate16(($signed(acc_q) + 28'sd64) >>> 7);
    end
  end

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      xb_i <= '0;
      xb_q <= '0;
      xc_i <= '0;
      xc_q <= '0;
      xd_i <= '0;
      xd_q <= '0;
    end else begin
      xb_i <= xa_i;
      xb_q <= xa_q;
      xc_i <= xb_i;
      xc_q <= xb_q;
      xd_i <= xc_i;
      xd_q <= xc_q;
    end
  end

  // MAGNITUDE
  // m = |rsh(x, 4)|2 >> 8 on one squarer: the I part in cycle B of stage 1, the Q part in cycle A of stage 2.
  logic signed [11:0] coarse;
  logic [22:0]        square;
  logic [22:0]        square_i;
  logic [15:0]        mag;

  always_comb begin
    coarse = adv_b ? $signed(xa_i[15:4]) : $signed(xb_q[15:4]);
    square = 23'(coarse * coarse);
  end

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      square_i <= '0;
      mag <= '0;
    end else begin
      if (adv_b) begin
        square_i <= square;
      end
      if (adv_a) begin
        mag <= 16'((24'(square_i) + 24'(square)) >> 8);
      end
    end
  end

  // CUBIC TERM
  // u = sat(rsh(x m, 8), 16) on one multiplier: the I part in cycle B of stage 2, the Q part in cycle A of stage 3.
  logic signed [15:0] cube_x;
  logic signed [32:0] cube;
  logic signed [24:0] cube_shifted;
  logic [15:0]        cube_sat;
  logic [15:0]        ua_i;
  logic [15:0]        ua_q;
  logic [15:0]        uh_i;
  logic [15:0]        uh_q;

  always_comb begin
    cube_x = adv_b ? $signed(xb_i) : $signed(xc_q);
    cube = 33'(cube_x * $signed({1'b0, mag}));
    cube_shifted = 25'(cube >>> 8);
    if (cube_shifted > 25'sd32767) begin
      cube_sat = 16'h7fff;
    end else if (cube_shifted < -25'sd32768) begin
      cube_sat = 16'h8000;
    end else begin
      cube_sat = cube_shifted[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      ua_i <= '0;
      ua_q <= '0;
    end else begin
      if (adv_b) begin
        ua_i <= cube_sat;
      end
      if (adv_a) begin
        ua_q <= cube_sat;
      end
    end
  end

  // u(n-1) is zero for the first symbol of a frame because the stage before it held no symbol.
  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      uh_i <= '0;
      uh_q <= '0;
    end else begin
      uh_i <= have_u ? ua_i : 16'd0;
      uh_q <= have_u ? ua_q : 16'd0;
    end
  end

  // VOLTERRA SUM
  // Four multipliers in stage 3: v1 u(n-1) in cycle A, v0 u(n) in cycle B.
  logic signed [11:0] coef_i;
  logic signed [11:0] coef_q;
  logic signed [15:0] term_i;
  logic signed [15:0] term_q;
  logic signed [29:0] prod_i;
  logic signed [29:0] prod_q;
  logic signed [29:0] first_i;
  logic signed [29:0] first_q;
  logic signed [29:0] vs_i;
  logic signed [29:0] vs_q;

  always_comb begin
    coef_i = adv_b ? $signed(v0_i) : $signed(v1_i);
    coef_q = adv_b ? $signed(v0_q) : $signed(v1_q);
    term_i = adv_b ? $signed(ua_i) : $signed(uh_i);
    term_q = adv_b ? $signed(ua_q) : $signed(uh_q);
    prod_i = 30'(coef_i * term_i) - 30'(coef_q * term_q);
    prod_q = 30'(coef_i * term_q) + 30'(coef_q * term_i);
  end

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      first_i <= '0;
      first_q <= '0;
    end else if (adv_a) begin
      first_i <= prod_i;
      first_q <= prod_q;
    end
  end

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      vs_i <= '0;
      vs_q <= '0;
    end else begin
      vs_i <= first_i + prod_i;
      vs_q <= first_q + prod_q;
    end
  end

  // OUTPUT
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      y_i <= '0;
      y_q <= '0;
    end else if (adv_a) begin
      y_i <= saturate16(28'($signed(xd_i)) + 28'(($signed(vs_i) + 30'sd1024) >>> 11));
      y_q <= saturate16(28'($signed(xd_q)) + 28'(($signed(vs_q) + 30'sd1024) >>> 11));
    end
  end

endmodule

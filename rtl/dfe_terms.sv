// Feedback terms of taps two and three, and the tap-one table refresh.
module dfe_terms (
  input  logic        clk,
  input  logic        rst_an,
  input  logic        adv_a,
  input  logic        adv_b,
  input  logic        gclk_step,

  // TAPS
  input  logic [11:0] b1_i,
  input  logic [11:0] b1_q,
  input  logic [11:0] b2_i,
  input  logic [11:0] b2_q,
  input  logic [11:0] b3_i,
  input  logic [11:0] b3_q,

  // CENTROIDS
  input  logic [15:0] rd_i,           // c[d(n-2)] before the update of n-2, in the step of n-1
  input  logic [15:0] rd_q,
  input  logic [15:0] cu_i,           // c[d(n-3)] after the update of n-3, in the step of n-1
  input  logic [15:0] cu_q,
  input  logic        have_d2,        // d(n-2) exists
  input  logic        have_d3,        // d(n-3) exists

  // FEEDFORWARD PART
  input  logic [15:0] y_i,
  input  logic [15:0] y_q,
  output logic [16:0] yt_i,
  output logic [16:0] yt_q,
  output logic [15:0] t2_i,
  output logic [15:0] t2_q,

  // REFRESH
  input  logic [4:0]  point,          // d(n), registered at the end of its step
  input  logic        refresh,        // a decision is in the refresh stage
  input  logic        full_mode,
  input  logic        full_real,
  input  logic        full_write,
  input  logic [4:0]  full_point_write,
  output logic        pw_en,
  output logic [4:0]  pw_point,
  output logic [15:0] pw_i,
  output logic [15:0] pw_q,
  output logic [4:0]  point_late      // d(n) one step later
);

  function automatic logic [15:0] round_tap_product(input logic signed [28:0] value);
    logic signed [18:0] rounded;
    logic [15:0] result;
    rounded = 19'((value + 29'sd1024) >>> 11);
    if (rounded > 19'sd32767) begin
      result = 16'h7fff;
    end else if (rounded < -19'sd32768) begin
      result = 16'h8000;
    end else begin
      result = rounded[15:0];
    end
    return result;
  endfunction

  // TAPS TWO AND THREE
  // Four multipliers: b3 c[d(n-3)] in cycle A, b2 c[d(n-2)] in cycle B.
  logic signed [11:0] tap_i;
  logic signed [11:0] tap_q;
  logic signed [15:0] cen_i;
  logic signed [15:0] cen_q;
  logic signed [28:0] term_i;
  logic signed [28:0] term_q;
  logic [15:0]        term_rounded_i;
  logic [15:0]        term_rounded_q;
  logic [15:0]        t3_i;
  logic [15:0]        t3_q;

  always_comb begin
    tap_i = adv_b ? $signed(b2_i) : $signed(b3_i);
    tap_q = adv_b ? $signed(b2_q) : $signed(b3_q);
    cen_i = adv_b ? $signed(rd_i) : $signed(cu_i);
    cen_q = adv_b ? $signed(rd_q) : $signed(cu_q);
    term_i = 29'(tap_i * cen_i) - 29'(tap_q * cen_q);
    term_q = 29'(tap_i * cen_q) + 29'(tap_q * cen_i);
    term_rounded_i = round_tap_product(term_i);
    term_rounded_q = round_tap_product(term_q);
  end

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      t3_i <= '0;
      t3_q <= '0;
    end else if (adv_a) begin
      t3_i <= have_d3 ? term_rounded_i : 16'd0;
      t3_q <= have_d3 ? term_rounded_q : 16'd0;
    end
  end

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      t2_i <= '0;
      t2_q <= '0;
      yt_i <= '0;
      yt_q <= '0;
      point_late <= '0;
    end else begin
      t2_i <= have_d2 ? term_rounded_i : 16'd0;
      t2_q <= have_d2 ? term_rounded_q : 16'd0;
      yt_i <= 17'($signed(y_i)) - 17'($signed(t3_i));
      yt_q <= 17'($signed(y_q)) - 17'($signed(t3_q));
      point_late <= point;
    end
  end

  // TAP-ONE REFRESH
  // Two multipliers: the real part in the first cycle, the imaginary part and the write in the second.
  logic               real_cycle;
  logic signed [15:0] ref_i;
  logic signed [15:0] ref_q;
  logic signed [15:0] ref_a;
  logic signed [15:0] ref_b;
  logic signed [28:0] ref_sum;
  logic [15:0]        ref_rounded;
  logic [15:0]        ref_real;

  always_comb begin
    real_cycle = full_mode ? full_real : !adv_b;
    ref_i = full_mode ? $signed(rd_i) : $signed(cu_i);
    ref_q = full_mode ? $signed(rd_q) : $signed(cu_q);
    ref_a = real_cycle ? ref_i : ref_q;
    ref_b = real_cycle ? ref_q : ref_i;
    if (real_cycle) begin
      ref_sum = 29'($signed(b1_i) * ref_a) - 29'($signed(b1_q) * ref_b);
    end else begin
      ref_sum = 29'($signed(b1_i) * ref_a) + 29'($signed(b1_q) * ref_b);
    end
    ref_rounded = round_tap_product(ref_sum);
  end

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      ref_real <= '0;
    end else if (full_real || (adv_a && !full_mode)) begin
      ref_real <= ref_rounded;
    end
  end

  assign pw_en = full_mode ? full_write : adv_b && refresh;
  assign pw_point = full_mode ? full_point_write : point_late;
  assign pw_i = ref_real;
  assign pw_q = ref_rounded;

endmodule

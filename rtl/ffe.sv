// T/2 feedforward filter taking half of the taps in each cycle of a step.
module ffe #(
  parameter int FFE_TAPS = 6
) (
  input  logic                          clk,
  input  logic                          rst_an,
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

  // FILTER SUM
  output logic [27:0]                   acc_i,
  output logic [27:0]                   acc_q
);

  localparam int N = FFE_TAPS;
  localparam int CENTRE = N / 2;
  localparam int OFFSET = (CENTRE % 2 == 0) ? 1 : 0;   // newest sample is one ahead of the window
  localparam int HISTORY = N + OFFSET;
  localparam int ADAPTIVE = N - 1;
  localparam int SLOTS = (ADAPTIVE + 1) / 2;

  logic [9:0] hist_i [HISTORY];
  logic [9:0] hist_q [HISTORY];

  // SAMPLE HISTORY
  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      for (int h = 0; h < HISTORY; h++) begin
        hist_i[h] <= '0;
        hist_q[h] <= '0;
      end
    end else begin
      hist_i[0] <= (pair_zero || pair_pad) ? 10'd0 : pr_i1;
      hist_q[0] <= (pair_zero || pair_pad) ? 10'd0 : pr_q1;
      hist_i[1] <= pair_zero ? 10'd0 : pr_i0;
      hist_q[1] <= pair_zero ? 10'd0 : pr_q0;
      for (int h = 2; h < HISTORY; h++) begin
        hist_i[h] <= hist_i[h-2];
        hist_q[h] <= hist_q[h-2];
      end
    end
  end

  function automatic int tap_position(input int i);
    return (i < CENTRE) ? i : i + 1;
  endfunction

  // PRODUCTS
  // Slot j takes adaptive tap j in cycle A and tap SLOTS + j in cycle B.
  logic signed [27:0] half_i;
  logic signed [27:0] half_q;
  logic signed [27:0] first_i;
  logic signed [27:0] first_q;

  always_comb begin
    half_i = '0;
    half_q = '0;
    for (int j = 0; j < SLOTS; j++) begin
      logic signed [11:0] tap_i;
      logic signed [11:0] tap_q;
      logic signed [9:0]  smp_i;
      logic signed [9:0]  smp_q;
      if (adv_b) begin
        if (SLOTS + j < ADAPTIVE) begin
          tap_i = $signed(w_i[SLOTS + j]);
          tap_q = $signed(w_q[SLOTS + j]);
          smp_i = $signed(hist_i[tap_position(SLOTS + j) + OFFSET]);
          smp_q = $signed(hist_q[tap_position(SLOTS + j) + OFFSET]);
        end else begin
          tap_i = '0;
          tap_q = '0;
          smp_i = '0;
          smp_q = '0;
        end
      end else begin
        tap_i = $signed(w_i[j]);
        tap_q = $signed(w_q[j]);
        smp_i = $signed(hist_i[tap_position(j) + OFFSET]);
        smp_q = $signed(hist_q[tap_position(j) + OFFSET]);
      end
      half_i = half_i + 28'(tap_i * smp_i) - 28'(tap_q * smp_q);
      half_q = half_q + 28'(tap_i * smp_q) + 28'(tap_q * smp_i);
    end
  end

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      first_i <= '0;
      first_q <= '0;
    end else if (adv_a) begin
      first_i <= half_i;
      first_q <= half_q;
    end
  end

  // SUM AND REGRESSOR
  logic [9:0] centre_i;
  logic [9:0] centre_q;

  assign centre_i = hist_i[CENTRE + OFFSET];
  assign centre_q = hist_q[CENTRE + OFFSET];

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      acc_i <= '0;
      acc_q <= '0;
      reg_i <= '0;
      reg_q <= '0;
    end else begin
      acc_i <= first_i + half_i + 28'($signed({centre_i, 10'd0}));
      acc_q <= first_q + half_q + 28'($signed({centre_q, 10'd0}));
      reg_i <= '0;
      reg_q <= '0;
      for (int i = 0; i < ADAPTIVE; i++) begin
        if (index == 4'(i)) begin
          reg_i <= hist_i[tap_position(i) + OFFSET];
          reg_q <= hist_q[tap_position(i) + OFFSET];
        end
      end
    end
  end

endmodule

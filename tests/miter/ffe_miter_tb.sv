// Released ffe against the present one on the same random stimulus.
module ffe_miter_tb;

  localparam int N = 6;

  logic clk, rst_an, adv_a, adv_b, gclk_step;

  logic [9:0]         pr_i0, pr_q0, pr_i1, pr_q1;
  logic               pair_zero, pair_pad;
  logic [N-2:0][11:0] w_i = '0, w_q = '0;
  logic [3:0]         index;

  typedef struct packed {
    logic [9:0]  reg_i, reg_q;
    logic [15:0] x_i, x_q;
  } outputs_t;

  outputs_t released, present;

  miter_bench #(.UNIT ("ffe"), .WIDTH ($bits(present))) u_bench (
    .hold (1'b0), .released (released), .present (present),
    .clk (clk), .rst_an (rst_an), .adv_a (adv_a), .adv_b (adv_b), .gclk_step (gclk_step)
  );

  // UNITS
`define FFE_PORTS(side) \
    .clk (clk), .rst_an (rst_an), .scan_en (1'b0), .adv_a (adv_a), .adv_b (adv_b), \
    .gclk_step (gclk_step), .pr_i0 (pr_i0), .pr_q0 (pr_q0), .pr_i1 (pr_i1), .pr_q1 (pr_q1), \
    .pair_zero (pair_zero), .pair_pad (pair_pad), .w_i (w_i), .w_q (w_q), .index (index), \
    .reg_i (side.reg_i), .reg_q (side.reg_q), .x_i (side.x_i), .x_q (side.x_q)

  ffe_released #(.FFE_TAPS (N)) u_released (`FFE_PORTS(released));
  ffe #(.FFE_TAPS (N)) u_present (`FFE_PORTS(present));

  // STIMULUS
  // In a corner stretch every tap and sample sits at one end of its range, with one sign for
  // each part, so that the sums reach their largest magnitudes.
  logic       corner = 1'b0;
  logic [3:0] signs = '0;

  function automatic logic [11:0] random_tap(input logic sign);
    if (corner) begin
      return sign ? 12'h800 : 12'h7ff;
    end
    case ($urandom % 16)
      0:       return 12'h800;
      1:       return 12'h7ff;
      2:       return 12'h801;
      3:       return 12'h000;
      default: return 12'($urandom);
    endcase
  endfunction

  // A sample takes the upper ten bits of a tap, so that it has the same extremes.
  function automatic logic [9:0] random_sample(input logic sign);
    logic [11:0] value;
    value = random_tap(sign);
    return value[11:2];
  endfunction

  // Samples change in every cycle, and the taps, as lms writes them, at the end of cycle B.
  always @(posedge clk) begin
    if ($urandom % 1000 == 0) begin
      corner <= $urandom % 3 == 0;
      signs <= 4'($urandom);
    end
    if (adv_b) begin
      for (int k = 0; k < N - 1; k++) begin
        if ($urandom % 4 == 0) begin
          w_i[k] <= random_tap(signs[0]);
        end
        if ($urandom % 4 == 0) begin
          w_q[k] <= random_tap(signs[1]);
        end
      end
    end
    pr_i0 <= random_sample(signs[2]);
    pr_i1 <= random_sample(signs[2]);
    pr_q0 <= random_sample(signs[3]);
    pr_q1 <= random_sample(signs[3]);
    pair_zero <= $urandom % 32 == 0;
    pair_pad <= $urandom % 32 == 0;
    index <= 4'($urandom);
  end

  // COVERAGE
  int unsigned steps = 0;
  int unsigned corner_steps = 0;
  int unsigned saturated = 0;

  always @(negedge clk) begin
    if (adv_b) begin
      steps++;
      if (corner) begin
        corner_steps++;
      end
      if (present.x_i == 16'h7fff || present.x_i == 16'h8000 || present.x_q == 16'h7fff || present.x_q == 16'h8000) begin
        saturated++;
      end
    end
  end

  final begin
    $display("ffe miter: %0d steps, %0d of them in corners, %0d with x saturated", steps, corner_steps, saturated);
  end

endmodule

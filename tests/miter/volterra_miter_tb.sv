// Released volterra against the present one on the same random stimulus.
module volterra_miter_tb;

  logic clk, rst_an, adv_a, adv_b, gclk_step;

  logic [15:0] x_i = '0, x_q = '0;
  logic [11:0] v0_i = '0, v0_q = '0, v1_i = '0, v1_q = '0;
  logic        have_u = 1'b0;

  logic [1:0][15:0] released, present;

  miter_bench #(.UNIT ("volterra"), .WIDTH ($bits(present))) u_bench (
    .hold (1'b0), .released (released), .present (present),
    .clk (clk), .rst_an (rst_an), .adv_a (adv_a), .adv_b (adv_b), .gclk_step (gclk_step)
  );

  // UNITS
  // The present unit has scan_en, adv_a and adv_b as well.
`define VOLTERRA_PORTS(side) \
    .clk (clk), .rst_an (rst_an), .gclk_step (gclk_step), .x_i (x_i), .x_q (x_q), \
    .v0_i (v0_i), .v0_q (v0_q), .v1_i (v1_i), .v1_q (v1_q), .have_u (have_u), \
    .y_i (side[0]), .y_q (side[1])

  volterra_released u_released (`VOLTERRA_PORTS(released));
  volterra u_present (.scan_en (1'b0), .adv_a (adv_a), .adv_b (adv_b), `VOLTERRA_PORTS(present));

  // STIMULUS
  // Samples are shifted down now and then, so that y is both inside its range and saturated.
  function automatic logic [15:0] random_sample();
    case ($urandom % 4)
      0:       return 16'($signed(16'($urandom)) >>> ($urandom % 16));
      1:       return 16'($signed(16'($urandom)) >>> ($urandom % 4));
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [11:0] random_coefficient();
    return ($urandom % 3 == 0) ? 12'($signed(12'($urandom)) >>> ($urandom % 12)) : 12'($urandom);
  endfunction

  // The filter output and the symbol flag change at the end of cycle B, as the registers
  // before the unit do. The coefficients change at any edge, inside a step as well.
  always @(posedge clk) begin
    if (adv_b) begin
      x_i <= random_sample();
      x_q <= random_sample();
      have_u <= ($urandom % 6) != 0;
    end
    if ($urandom % 40 == 0) begin
      case ($urandom % 4)
        0:       v0_i <= random_coefficient();
        1:       v0_q <= random_coefficient();
        2:       v1_i <= random_coefficient();
        default: v1_q <= random_coefficient();
      endcase
    end
  end

  // COVERAGE
  int unsigned steps = 0;
  int unsigned saturated = 0;

  always @(negedge clk) begin
    if (adv_b) begin
      steps++;
      if (present[0] == 16'h7fff || present[0] == 16'h8000 || present[1] == 16'h7fff || present[1] == 16'h8000) begin
        saturated++;
      end
    end
  end

  final begin
    $display("volterra miter: %0d steps, %0d of them with y saturated", steps, saturated);
  end

endmodule

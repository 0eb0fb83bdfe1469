// u_q of volterra against the addition and saturation it replaces, for every value of the
// Q cube registers.
module scale_check
  import spey_dfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_an,
  input  logic        scan_en,
  input  logic        adv_a,
  input  logic        adv_b,
  input  logic        gclk_step,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic [11:0] v0_i,
  input  logic [11:0] v0_q,
  input  logic [11:0] v1_i,
  input  logic [11:0] v1_q,
  input  logic        have_u
);

  logic [15:0] y_i;
  logic [15:0] y_q;
  logic [31:0] cube_q;

  volterra u_volterra (
    .clk       (clk),
    .rst_an    (rst_an),
    .scan_en   (scan_en),
    .adv_a     (adv_a),
    .adv_b     (adv_b),
    .gclk_step (gclk_step),
    .x_i       (x_i),
    .x_q       (x_q),
    .v0_i      (v0_i),
    .v0_q      (v0_q),
    .v1_i      (v1_i),
    .v1_q      (v1_q),
    .have_u    (have_u),
    .y_i       (y_i),
    .y_q       (y_q)
  );

  assign cube_q = u_volterra.cube_sum_q_q + u_volterra.cube_carry_q_q;

  always_comb begin
    assert (u_volterra.u_q == saturate16(40'($signed(cube_q[31:8]))));
  end

endmodule

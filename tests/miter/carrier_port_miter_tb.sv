// Released carrier_port against the present one on the same random stimulus.
module carrier_port_miter_tb;

  logic clk, rst_an, adv_a, adv_b, gclk_step;

  logic [15:0] z_i;
  logic [15:0] z_q;
  logic [12:0] a_i;
  logic [12:0] a_q;
  logic        valid_stage8;
  logic        valid_stage9;
  logic        last_stage8;
  logic        cr_hold;
  logic        cr_freeze;

  typedef struct packed {
    logic [11:0] cr_phase_err;
    logic        cr_strobe;
    logic        freeze_update;
    logic        hold_update;
    logic        last_freeze;
  } outputs_t;

  outputs_t    released;
  outputs_t    present;
  logic [11:0] released_pe;
  logic [11:0] present_pe;
  logic [$bits(outputs_t)+11:0] released_seen, present_seen;

  miter_bench #(.UNIT ("carrier_port"), .WIDTH ($bits(present_seen))) u_bench (
    .hold (1'b0), .released (released_seen), .present (present_seen),
    .clk (clk), .rst_an (rst_an), .adv_a (adv_a), .adv_b (adv_b), .gclk_step (gclk_step)
  );

  // UNITS
  carrier_port_released u_released (
    .clk           (clk),
    .rst_an        (rst_an),
    .adv_b         (adv_b),
    .gclk_step     (gclk_step),
    .z_i           (z_i),
    .z_q           (z_q),
    .a_i           (a_i),
    .a_q           (a_q),
    .valid_stage8  (valid_stage8),
    .valid_stage9  (valid_stage9),
    .last_stage8   (last_stage8),
    .cr_phase_err  (released.cr_phase_err),
    .cr_strobe     (released.cr_strobe),
    .cr_hold       (cr_hold),
    .cr_freeze     (cr_freeze),
    .freeze_update (released.freeze_update),
    .hold_update   (released.hold_update),
    .last_freeze   (released.last_freeze)
  );

  carrier_port u_present (
    .clk           (clk),
    .rst_an        (rst_an),
    .adv_a         (adv_a),
    .adv_b         (adv_b),
    .gclk_step     (gclk_step),
    .z_i           (z_i),
    .z_q           (z_q),
    .a_i           (a_i),
    .a_q           (a_q),
    .valid_stage8  (valid_stage8),
    .valid_stage9  (valid_stage9),
    .last_stage8   (last_stage8),
    .cr_phase_err  (present.cr_phase_err),
    .cr_strobe     (present.cr_strobe),
    .cr_hold       (cr_hold),
    .cr_freeze     (cr_freeze),
    .freeze_update (present.freeze_update),
    .hold_update   (present.hold_update),
    .last_freeze   (present.last_freeze)
  );

  // pe_step is compared as well, because the port samples it only on a strobe.
  assign released_pe = u_released.pe_step;
  assign present_pe = u_present.pe_step;
  assign released_seen = {released, released_pe};
  assign present_seen = {present, present_pe};

  // STIMULUS
  // Three magnitude ranges, so that pe is both inside its range and saturated.
  function automatic logic [15:0] random_z(input int unsigned range);
    case (range % 3)
      0:       return 16'($urandom);
      1:       return 16'($signed(12'($urandom)));
      default: return 16'($signed(14'($urandom)));
    endcase
  endfunction

  function automatic logic [12:0] random_a(input int unsigned range);
    case (range % 3)
      0:       return 13'($urandom);
      1:       return 13'($signed(11'($urandom)));
      default: return 13'($signed(9'($urandom)));
    endcase
  endfunction

  int unsigned range = 0;

  always @(posedge clk) begin
    if ($urandom % 5000 == 0) begin
      range <= $urandom;
    end
    z_i <= random_z(range + $urandom % 2);
    z_q <= random_z(range + $urandom % 2);
    a_i <= random_a(range + $urandom % 2);
    a_q <= random_a(range + $urandom % 2);
    valid_stage8 <= ($urandom % 8) != 0;
    valid_stage9 <= ($urandom % 8) != 0;
    last_stage8 <= ($urandom % 10) == 0;
    cr_hold <= 1'($urandom);
    cr_freeze <= 1'($urandom);
  end

  // COVERAGE
  int unsigned strobes = 0;
  int unsigned unsaturated = 0;

  always @(negedge clk) begin
    if (present.cr_strobe) begin
      strobes++;
      if (present.cr_phase_err != 12'h7ff && present.cr_phase_err != 12'h800) begin
        unsaturated++;
      end
    end
  end

  final begin
    $display("carrier_port miter: %0d strobes, %0d of them unsaturated", strobes, unsaturated);
  end

endmodule

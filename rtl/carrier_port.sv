// Phase error output and hold and freeze inputs of the carrier port.
module carrier_port
  import spey_dfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_an,
  input  logic        adv_a,
  input  logic        adv_b,
  input  logic        gclk_step,

  // PHASE ERROR
  input  logic [15:0] z_i,
  input  logic [15:0] z_q,
  input  logic [12:0] a_i,
  input  logic [12:0] a_q,
  input  logic        valid_stage8,
  input  logic        valid_stage9,
  input  logic        last_stage8,

  // PORT
  output logic [11:0] cr_phase_err,
  output logic        cr_strobe,
  input  logic        cr_hold,
  input  logic        cr_freeze,

  // GOVERNANCE
  output logic        freeze_update,   // symbol in stage 6
  output logic        hold_update,     // symbol in stage 8, hold or freeze
  output logic        last_freeze      // freeze at the last strobe of the previous frame
);

  // PHASE ERROR
  // pe = sat(rnd(zq ai - zi aq, 12), 12) on one tree: zq ai in cycle B of the step after the
  // decision, its rows less zi aq in cycle A of the next step, then the addition, rounding and
  // saturation in cycle B. Each pass adds half of the rounding constant 2^11.
  logic [15:0]      z_i_held;
  logic [12:0]      a_q_held;
  logic [15:0]      multiplicand;
  logic [12:0]      multiplier;
  logic             second;
  logic [2:0][29:0] addend;
  logic [29:0]      cross_sum;
  logic [29:0]      cross_carry;
  logic [29:0]      first_sum;
  logic [29:0]      first_carry;
  logic [29:0]      second_sum;
  logic [29:0]      second_carry;
  logic [29:0]      cross_term;
  logic [11:0]      pe_step;
  logic [11:0]      pe_transport;

  // The pass is picked by a cycle flag of this unit's own, equal to adv_b, so that the global
  // step enable stays off the tree's path. aq is held as well as zi, because a is loaded in
  // every cycle and can move on in an idle cycle before cycle A.
  logic cycle_b;

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      cycle_b <= 1'b0;
    end else begin
      cycle_b <= adv_a;
    end
  end

  assign second = !cycle_b;
  assign multiplicand = second ? z_i_held : z_q;
  assign multiplier = second ? a_q_held : a_i;
  assign addend[0] = second ? first_sum : 30'd0;
  assign addend[1] = second ? first_carry : 30'd0;
  assign addend[2] = '0;

  carry_save_macc #(
    .TERMS   (1),
    .A_WIDTH (16),
    .B_WIDTH (13),
    .ADDENDS (2),
    .WIDTH   (30),
    .OFFSET  (1024)
  ) u_cross (
    .multiplicand   (multiplicand),
    .multiplier     (multiplier),
    .multiplier_low ('0),
    .digits         ('0),
    .negate         (second),
    .addend         (addend),
    .sum            (cross_sum),
    .carry          (cross_carry)
  );

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      z_i_held <= '0;
      a_q_held <= '0;
      first_sum <= '0;
      first_carry <= '0;
    end else begin
      z_i_held <= z_i;
      a_q_held <= a_q;
      first_sum <= cross_sum;
      first_carry <= cross_carry;
    end
  end

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      second_sum <= '0;
      second_carry <= '0;
    end else begin
      second_sum <= cross_sum;
      second_carry <= cross_carry;
    end
  end

  assign cross_term = 30'(add_select(40'(second_sum), 40'(second_carry), 15));

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      pe_step <= '0;
    end else begin
      pe_step <= saturate12(40'($signed(cross_term[29:12])));
    end
  end

  // TRANSPORT AND OUTPUT REGISTERS
  // The transport register crosses the die; the output registers sit at the west edge.
  logic strobe_last;

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      pe_transport <= '0;
      cr_phase_err <= '0;
      cr_strobe <= 1'b0;
      strobe_last <= 1'b0;
    end else begin
      pe_transport <= pe_step;
      cr_strobe <= adv_b && valid_stage8;
      strobe_last <= adv_b && valid_stage8 && last_stage8;
      if (adv_b && valid_stage8) begin
        cr_phase_err <= pe_transport;
      end
    end
  end

  // INPUT REGISTERS
  logic hold_edge;
  logic freeze_edge;

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      hold_edge <= 1'b0;
      freeze_edge <= 1'b0;
    end else if (cr_strobe) begin
      hold_edge <= cr_hold;
      freeze_edge <= cr_freeze;
    end
  end

  // The strobe of symbol n is followed by the step of stage 9 for n, which moves its sample into
  // the symbol pipeline, so a stall between strobe and step changes nothing. Symbol n + 4 then
  // reaches stage 6 one step later and stage 8 three steps later.
  logic hold_transport;
  logic freeze_transport;
  logic hold_gov7;
  logic freeze_gov7;
  logic hold_gov8;
  logic freeze_gov8;

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      hold_transport <= 1'b0;
      freeze_transport <= 1'b0;
      hold_gov7 <= 1'b0;
      freeze_gov7 <= 1'b0;
      hold_gov8 <= 1'b0;
      freeze_gov8 <= 1'b0;
    end else begin
      hold_transport <= valid_stage9 && hold_edge;
      freeze_transport <= valid_stage9 && freeze_edge;
      hold_gov7 <= hold_transport;
      freeze_gov7 <= freeze_transport;
      hold_gov8 <= hold_gov7;
      freeze_gov8 <= freeze_gov7;
    end
  end

  // The frame change reads this in the second cycle after the last step at the earliest,
  // when the last strobe has been taken.
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      last_freeze <= 1'b0;
    end else if (cr_strobe && strobe_last) begin
      last_freeze <= cr_freeze;
    end
  end

  assign freeze_update = freeze_transport;
  assign hold_update = hold_gov8 || freeze_gov8;

endmodule

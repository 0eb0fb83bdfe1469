// Phase error output and hold and freeze inputs of the carrier port.
module carrier_port (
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
  input  logic        valid_stage7,
  input  logic        valid_stage8,
  input  logic        last_stage8,

  // PORT
  output logic [11:0] cr_phase_err,
  output logic        cr_strobe,
  input  logic        cr_hold,
  input  logic        cr_freeze,

  // GOVERNANCE
  output logic        freeze_update,   // symbol in stage 6
  output logic        hold_update,     // symbol in stage 7, hold or freeze
  output logic        last_freeze      // freeze at the last strobe of the previous frame
);

  // PHASE ERROR
  // pe = sat(rnd(zq ai - zi aq, 12), 12)
  logic signed [29:0] cross_term;
  logic signed [17:0] rounded;
  logic [11:0]        pe;
  logic [11:0]        pe_transport;

  always_comb begin
    cross_term = 30'($signed(z_q) * $signed(a_i)) - 30'($signed(z_i) * $signed(a_q));
    rounded = 18'((cross_term + 30'sd2048) >>> 12);
    if (rounded > 18'sd2047) begin
      pe = 12'h7ff;
    end else if (rounded < -18'sd2048) begin
      pe = 12'h800;
    end else begin
      pe = rounded[11:0];
    end
  end

  logic [11:0] pe_step;

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      pe_step <= '0;
    end else begin
      pe_step <= pe;
    end
  end

  // TRANSPORT AND OUTPUT REGISTERS
  // The transport register crosses the die; the output registers sit at the west edge.
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      pe_transport <= '0;
      cr_phase_err <= '0;
      cr_strobe <= 1'b0;
    end else begin
      if (adv_a) begin
        pe_transport <= pe_step;
      end
      cr_strobe <= adv_b && valid_stage7;
      if (adv_b && valid_stage7) begin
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

  // The strobe of symbol n is followed by the step of stage 8 for n, which moves its sample into
  // the symbol pipeline, so a stall between strobe and step changes nothing. Symbol n + 4 then
  // reaches stage 6 two steps later.
  logic hold_transport;
  logic freeze_transport;
  logic hold_gov6;
  logic freeze_gov6;
  logic hold_gov7;
  logic freeze_gov7;

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      hold_transport <= 1'b0;
      freeze_transport <= 1'b0;
      hold_gov6 <= 1'b0;
      freeze_gov6 <= 1'b0;
      hold_gov7 <= 1'b0;
      freeze_gov7 <= 1'b0;
    end else begin
      hold_transport <= valid_stage8 && hold_edge;
      freeze_transport <= valid_stage8 && freeze_edge;
      hold_gov6 <= hold_transport;
      freeze_gov6 <= freeze_transport;
      hold_gov7 <= hold_gov6;
      freeze_gov7 <= freeze_gov6;
    end
  end

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      last_freeze <= 1'b0;
    end else if (adv_b && valid_stage8 && last_stage8) begin
      last_freeze <= freeze_edge;
    end
  end

  assign freeze_update = freeze_gov6;
  assign hold_update = hold_gov7 || freeze_gov7;

endmodule

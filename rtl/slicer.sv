// Ring-aware decision from the coarse soft symbol.
module slicer
  import spey_dfe_pkg::*;
(
  input  logic [2:0]  kind,
  input  logic [20:0] thr0,
  input  logic [20:0] thr1,
  input  logic [18:0] square_i,
  input  logic [18:0] square_q,
  input  logic [9:0]  along,
  input  logic [9:0]  across,
  input  logic [1:0]  quadrant,
  output logic [4:0]  point
);

  logic [19:0] mag;
  logic        above0;
  logic        above1;
  logic [23:0] across_scaled;
  logic [7:0]  passed;         // boundary passed, in the order of the tangent list
  logic [1:0]  count8;
  logic [1:0]  count12;
  logic [2:0]  count16;
  logic [4:0]  sector8;
  logic [4:0]  sector12;
  logic [4:0]  sector16;

  // RING
  assign mag = 20'(square_i) + 20'(square_q);
  assign above0 = 21'(mag) >= thr0;
  assign above1 = 21'(mag) >= thr1;

  // SECTOR BOUNDARIES
  assign across_scaled = {3'd0, across, 11'd0};

  always_comb begin
    passed[0] = across_scaled >= 24'(along) * 24'(TAN_11_25);
    passed[1] = across_scaled >= 24'(along) * 24'(TAN_22_5);
    passed[2] = across_scaled >= 24'(along) * 24'(TAN_30);
    passed[3] = across_scaled >= 24'(along) * 24'(TAN_33_75);
    passed[4] = across_scaled >= 24'(along) * 24'(TAN_56_25);
    passed[5] = across_scaled >= 24'(along) * 24'(TAN_60);
    passed[6] = across_scaled >= 24'(along) * 24'(TAN_67_5);
    passed[7] = across_scaled >= 24'(along) * 24'(TAN_78_75);
  end

  always_comb begin
    count8 = 2'(passed[1]) + 2'(passed[6]);
    count12 = 2'(passed[2]) + 2'(passed[5]);
    count16 = 3'(passed[0]) + 3'(passed[3]) + 3'(passed[4]) + 3'(passed[7]);
    sector8 = {2'd0, 3'({quadrant, 1'b0} + 3'(count8))};
    sector12 = 5'(quadrant) * 5'd3 + 5'(count12);
    sector16 = {1'b0, 4'({quadrant, 2'b00} + 4'(count16))};
  end

  // POINT
  always_comb begin
    case (kind)
      KIND_8PSK: begin
        point = sector8;
      end
      KIND_16APSK: begin
        point = above0 ? 5'd4 + sector12 : 5'(quadrant);
      end
      KIND_32APSK: begin
        if (!above0) begin
          point = 5'(quadrant);
        end else if (!above1) begin
          point = 5'd4 + sector12;
        end else begin
          point = 5'd16 + sector16;
        end
      end
      default: begin
        point = 5'(quadrant);
      end
    endcase
  end

endmodule

// Ideal constellation point of a MODCOD and point index.
module ideal_point
  import spey_dfe_pkg::*;
(
  input  logic [4:0]  modcod,
  input  logic [4:0]  point,
  output logic [15:0] point_i,
  output logic [15:0] point_q
);

  logic [2:0]  kind;
  logic [1:0]  ring;         // 0 inner, 1 middle, 2 outer
  logic [4:0]  slot;         // index within the ring
  logic [4:0]  ring_size;
  logic        present;
  logic [1:0]  quadrant;
  logic [3:0]  base;
  logic [3:0]  index_i;
  logic [3:0]  index_q;
  logic [12:0] part_i;
  logic [12:0] part_q;
  logic        negate_i;
  logic        negate_q;

  // RING AND SLOT
  always_comb begin
    kind = modcod_kind(modcod);
    ring = 2'd2;
    slot = point;
    ring_size = 5'd4;
    present = 1'b1;
    case (kind)
      KIND_QPSK: begin
        present = point < 5'd4;
      end
      KIND_8PSK: begin
        ring_size = 5'd8;
        present = point < 5'd8;
      end
      KIND_16APSK: begin
        present = point < 5'd16;
        if (point < 5'd4) begin
          ring = 2'd0;
        end else begin
          ring_size = 5'd12;
          slot = point - 5'd4;
        end
      end
      KIND_32APSK: begin
        if (point < 5'd4) begin
          ring = 2'd0;
        end else if (point < 5'd16) begin
          ring = 2'd1;
          ring_size = 5'd12;
          slot = point - 5'd4;
        end else begin
          ring_size = 5'd16;
          slot = point - 5'd16;
        end
      end
      default: begin
        present = 1'b0;
      end
    endcase
  end

  // ANGLE
  // The angle index is 12 quadrant + base, in steps of 7.5 degrees.
  always_comb begin
    case (ring_size)
      5'd8: begin
        quadrant = slot[2:1];
        base = slot[0] ? 4'd6 : 4'd0;
      end
      5'd12: begin
        if (slot < 5'd3) begin
          quadrant = 2'd0;
          base = 4'(4'd2 + 4'(slot) * 4'd4);
        end else if (slot < 5'd6) begin
          quadrant = 2'd1;
          base = 4'(4'd2 + 4'(slot - 5'd3) * 4'd4);
        end else if (slot < 5'd9) begin
          quadrant = 2'd2;
          base = 4'(4'd2 + 4'(slot - 5'd6) * 4'd4);
        end else begin
          quadrant = 2'd3;
          base = 4'(4'd2 + 4'(slot - 5'd9) * 4'd4);
        end
      end
      5'd16: begin
        quadrant = slot[3:2];
        base = 4'(slot[1:0]) * 4'd3;
      end
      default: begin
        quadrant = slot[1:0];
        base = 4'd6;
      end
    endcase
  end

  // PARTS
  // Rotating by a quadrant maps (U_i, U_q) to (-U_q, U_i), and U_q(j) is U_i(12 - j).
  always_comb begin
    index_i = quadrant[0] ? 4'd12 - base : base;
    index_q = quadrant[0] ? base : 4'd12 - base;
    negate_i = quadrant[1] ^ quadrant[0];
    negate_q = quadrant[1];
    case (ring)
      2'd0: begin
        part_i = inner_part(modcod);
        part_q = inner_part(modcod);
      end
      2'd1: begin
        part_i = middle_part(modcod, index_i);
        part_q = middle_part(modcod, index_q);
      end
      default: begin
        part_i = outer_part(index_i);
        part_q = outer_part(index_q);
      end
    endcase
  end

  // SIGNED VALUES
  // A negative part of an exact half rounds up, so its magnitude is one less.
  always_comb begin
    point_i = 16'(part_i[11:0]);
    point_q = 16'(part_q[11:0]);
    if (negate_i) begin
      point_i = 16'(part_i[12]) - 16'(part_i[11:0]);
    end
    if (negate_q) begin
      point_q = 16'(part_q[12]) - 16'(part_q[11:0]);
    end
    if (!present) begin
      point_i = 16'd0;
      point_q = 16'd0;
    end
  end

endmodule

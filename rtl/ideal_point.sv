// Ideal constellation point of a MODCOD and point index.
module ideal_point
  import spey_dfe_pkg::*;
(
  input  logic [4:0]  modcod,
  input  logic [4:0]  point,
  output logic [15:0] point_i,
  output logic [15:0] point_q
);

  typedef struct packed {
    logic       present;
    logic [1:0] ring;        // 0 inner, 1 middle, 2 outer
    logic [3:0] index_i;
    logic [3:0] index_q;
    logic       negate_i;
    logic       negate_q;
  } place_t;

  logic [2:0]  kind;
  place_t      place;
  logic [27:0] part_i;       // negative and positive value
  logic [27:0] part_q;

  // PLACE IN THE CONSTELLATION
  // The decode is folded into a constant table per constellation type, so the point
  // only selects among constants.
  always_comb begin
    kind = modcod_kind(modcod);
    place = '0;
    for (int k = 0; k < 32; k++) begin
      if (point == 5'(k)) begin
        case (kind)
          KIND_QPSK:   place = place_of(KIND_QPSK, 5'(k));
          KIND_8PSK:   place = place_of(KIND_8PSK, 5'(k));
          KIND_16APSK: place = place_of(KIND_16APSK, 5'(k));
          KIND_32APSK: place = place_of(KIND_32APSK, 5'(k));
          default:     place = '0;
        endcase
      end
    end
  end

  function automatic place_t place_of(input logic [2:0] type_kind, input logic [4:0] number);
    logic [1:0] ring;
    logic [4:0] slot;         // index within the ring
    logic [4:0] ring_size;
    logic       present;
    logic [1:0] quadrant;
    logic [3:0] base;
    place_t     result;

    // RING AND SLOT
    ring = 2'd2;
    slot = number;
    ring_size = 5'd4;
    present = 1'b1;
    case (type_kind)
      KIND_QPSK: begin
        present = number < 5'd4;
      end
      KIND_8PSK: begin
        ring_size = 5'd8;
        present = number < 5'd8;
      end
      KIND_16APSK: begin
        present = number < 5'd16;
        if (number < 5'd4) begin
          ring = 2'd0;
        end else begin
          ring_size = 5'd12;
          slot = number - 5'd4;
        end
      end
      KIND_32APSK: begin
        if (number < 5'd4) begin
          ring = 2'd0;
        end else if (number < 5'd16) begin
          ring = 2'd1;
          ring_size = 5'd12;
          slot = number - 5'd4;
        end else begin
          ring_size = 5'd16;
          slot = number - 5'd16;
        end
      end
      default: begin
        present = 1'b0;
      end
    endcase

    // ANGLE
    // The angle index is 12 quadrant + base, in steps of 7.5 degrees.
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

    // Rotating by a quadrant maps (U_i, U_q) to (-U_q, U_i), and U_q(j) is U_i(12 - j).
    result.present = present;
    result.ring = ring;
    result.index_i = quadrant[0] ? 4'd12 - base : base;
    result.index_q = quadrant[0] ? base : 4'd12 - base;
    result.negate_i = quadrant[1] ^ quadrant[0];
    result.negate_q = quadrant[1];
    return result;
  endfunction

  // PARTS
  always_comb begin
    case (place.ring)
      2'd0: begin
        part_i = inner_entry(modcod);
        part_q = inner_entry(modcod);
      end
      2'd1: begin
        part_i = middle_entry(modcod, place.index_i);
        part_q = middle_entry(modcod, place.index_q);
      end
      default: begin
        part_i = outer_entry(place.index_i);
        part_q = outer_entry(place.index_q);
      end
    endcase
  end

  // SIGNED VALUES
  // Each entry holds both signs, so no adder follows the lookup.
  always_comb begin
    point_i = place.negate_i ? part_i[27:12] : 16'(part_i[11:0]);
    point_q = place.negate_q ? part_q[27:12] : 16'(part_q[11:0]);
    if (!place.present) begin
      point_i = 16'd0;
      point_q = 16'd0;
    end
  end

  // A negative part of an exact half rounds up, so its magnitude is one less.
  function automatic logic [27:0] with_negative(input logic [12:0] part);
    logic [15:0] negative;
    negative = 16'(part[12]) - 16'(part[11:0]);
    return {negative, part[11:0]};
  endfunction

  function automatic logic [27:0] outer_entry(input logic [3:0] j);
    logic [27:0] result;
    case (j)
      4'd0: result = with_negative(outer_part(4'd0));
      4'd1: result = with_negative(outer_part(4'd1));
      4'd2: result = with_negative(outer_part(4'd2));
      4'd3: result = with_negative(outer_part(4'd3));
      4'd4: result = with_negative(outer_part(4'd4));
      4'd5: result = with_negative(outer_part(4'd5));
      4'd6: result = with_negative(outer_part(4'd6));
      4'd7: result = with_negative(outer_part(4'd7));
      4'd8: result = with_negative(outer_part(4'd8));
      4'd9: result = with_negative(outer_part(4'd9));
      4'd10: result = with_negative(outer_part(4'd10));
      4'd11: result = with_negative(outer_part(4'd11));
      default: result = '0;
    endcase
    return result;
  endfunction

  function automatic logic [27:0] inner_entry(input logic [4:0] code);
    logic [27:0] result;
    case (code)
      5'd18: result = with_negative(inner_part(5'd18));
      5'd19: result = with_negative(inner_part(5'd19));
      5'd20: result = with_negative(inner_part(5'd20));
      5'd21: result = with_negative(inner_part(5'd21));
      5'd22: result = with_negative(inner_part(5'd22));
      5'd23: result = with_negative(inner_part(5'd23));
      5'd24: result = with_negative(inner_part(5'd24));
      5'd25: result = with_negative(inner_part(5'd25));
      5'd26: result = with_negative(inner_part(5'd26));
      5'd27: result = with_negative(inner_part(5'd27));
      5'd28: result = with_negative(inner_part(5'd28));
      default: result = '0;
    endcase
    return result;
  endfunction

  function automatic logic [27:0] middle_entry(input logic [4:0] code, input logic [3:0] j);
    logic [27:0] result;
    case ({code, j})
      {5'd24, 4'd2}: result = with_negative(middle_part(5'd24, 4'd2));
      {5'd24, 4'd6}: result = with_negative(middle_part(5'd24, 4'd6));
      {5'd24, 4'd10}: result = with_negative(middle_part(5'd24, 4'd10));
      {5'd25, 4'd2}: result = with_negative(middle_part(5'd25, 4'd2));
      {5'd25, 4'd6}: result = with_negative(middle_part(5'd25, 4'd6));
      {5'd25, 4'd10}: result = with_negative(middle_part(5'd25, 4'd10));
      {5'd26, 4'd2}: result = with_negative(middle_part(5'd26, 4'd2));
      {5'd26, 4'd6}: result = with_negative(middle_part(5'd26, 4'd6));
      {5'd26, 4'd10}: result = with_negative(middle_part(5'd26, 4'd10));
      {5'd27, 4'd2}: result = with_negative(middle_part(5'd27, 4'd2));
      {5'd27, 4'd6}: result = with_negative(middle_part(5'd27, 4'd6));
      {5'd27, 4'd10}: result = with_negative(middle_part(5'd27, 4'd10));
      {5'd28, 4'd2}: result = with_negative(middle_part(5'd28, 4'd2));
      {5'd28, 4'd6}: result = with_negative(middle_part(5'd28, 4'd6));
      {5'd28, 4'd10}: result = with_negative(middle_part(5'd28, 4'd10));
      default: result = '0;
    endcase
    return result;
  endfunction

endmodule

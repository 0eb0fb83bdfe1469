// Constants, arithmetic helpers and the carry-save product tree of the equalizer units.
package spey_dfe_pkg;

  // CONSTELLATION KINDS
  localparam logic [2:0] KIND_NONE   = 3'd0;
  localparam logic [2:0] KIND_QPSK   = 3'd1;
  localparam logic [2:0] KIND_8PSK   = 3'd2;
  localparam logic [2:0] KIND_16APSK = 3'd3;
  localparam logic [2:0] KIND_32APSK = 3'd4;

  // SECTOR BOUNDARY TANGENTS (value times 2048)
  localparam int unsigned TAN_11_25 = 407;
  localparam int unsigned TAN_22_5  = 848;
  localparam int unsigned TAN_30    = 1182;
  localparam int unsigned TAN_33_75 = 1368;
  localparam int unsigned TAN_56_25 = 3065;
  localparam int unsigned TAN_60    = 3547;
  localparam int unsigned TAN_67_5  = 4944;
  localparam int unsigned TAN_78_75 = 10296;

  // SETTING DEFAULTS
  localparam logic [4:0] MU_F_DEFAULT = 5'd15;
  localparam logic [4:0] MU_B_DEFAULT = 5'd17;
  localparam logic [2:0] MU_C_DEFAULT = 3'd5;

  function automatic logic [2:0] modcod_kind(input logic [4:0] modcod);
    logic [2:0] kind;
    if (modcod >= 5'd1 && modcod <= 5'd11) begin
      kind = KIND_QPSK;
    end else if (modcod >= 5'd12 && modcod <= 5'd17) begin
      kind = KIND_8PSK;
    end else if (modcod >= 5'd18 && modcod <= 5'd23) begin
      kind = KIND_16APSK;
    end else if (modcod >= 5'd24 && modcod <= 5'd28) begin
      kind = KIND_32APSK;
    end else begin
      kind = KIND_NONE;
    end
    return kind;
  endfunction

  // Unit vector component U_i(j) for angle index j = 0 .. 12, 16384 for 1.0.
  // U_q(j) is U_i(12 - j).
  function automatic int unsigned unit_cos(input int unsigned j);
    int unsigned value;
    case (j)
      0:       value = 16384;
      1:       value = 16244;
      2:       value = 15826;
      3:       value = 15137;
      4:       value = 14189;
      5:       value = 12998;
      6:       value = 11585;
      7:       value = 9974;
      8:       value = 8192;
      9:       value = 6270;
      10:      value = 4240;
      11:      value = 2139;
      default: value = 0;
    endcase
    return value;
  endfunction

  // Rounded magnitude rnd(radius * unit, 14) in bits 11:0, and in bit 12 the
  // tie flag that marks an exact half, where the negative part rounds one LSB
  // towards zero.
  function automatic logic [12:0] scaled_unit(input int unsigned radius, input int unsigned unit);
    int unsigned product;
    logic [12:0] result;
    product = radius * unit;
    result[11:0] = 12'((product + 8192) >> 14);
    result[12] = (product % 16384) == 8192;
    return result;
  endfunction

  // Magnitude of one part of an ideal point on the outer ring (radius 3200).
  function automatic logic [12:0] outer_part(input logic [3:0] j);
    logic [12:0] result;
    case (j)
      4'd0:    result = scaled_unit(3200, unit_cos(0));
      4'd1:    result = scaled_unit(3200, unit_cos(1));
      4'd2:    result = scaled_unit(3200, unit_cos(2));
      4'd3:    result = scaled_unit(3200, unit_cos(3));
      4'd4:    result = scaled_unit(3200, unit_cos(4));
      4'd5:    result = scaled_unit(3200, unit_cos(5));
      4'd6:    result = scaled_unit(3200, unit_cos(6));
      4'd7:    result = scaled_unit(3200, unit_cos(7));
      4'd8:    result = scaled_unit(3200, unit_cos(8));
      4'd9:    result = scaled_unit(3200, unit_cos(9));
      4'd10:   result = scaled_unit(3200, unit_cos(10));
      4'd11:   result = scaled_unit(3200, unit_cos(11));
      default: result = 13'd0;
    endcase
    return result;
  endfunction

  // Magnitude of one part of an ideal point on the inner ring of four points,
  // which sits at 45 degrees in every quadrant.
  function automatic logic [12:0] inner_part(input logic [4:0] modcod);
    logic [12:0] result;
    case (modcod)
      5'd18:   result = scaled_unit(1016, unit_cos(6));
      5'd19:   result = scaled_unit(1123, unit_cos(6));
      5'd20:   result = scaled_unit(1164, unit_cos(6));
      5'd21:   result = scaled_unit(1185, unit_cos(6));
      5'd22:   result = scaled_unit(1231, unit_cos(6));
      5'd23:   result = scaled_unit(1245, unit_cos(6));
      5'd24:   result = scaled_unit(607, unit_cos(6));
      5'd25:   result = scaled_unit(657, unit_cos(6));
      5'd26:   result = scaled_unit(690, unit_cos(6));
      5'd27:   result = scaled_unit(739, unit_cos(6));
      5'd28:   result = scaled_unit(744, unit_cos(6));
      default: result = 13'd0;
    endcase
    return result;
  endfunction

  // Magnitude of one part of an ideal point on the middle ring of 32APSK.
  // Its angles are 15 + 30 k degrees, so j is 2, 6 or 10.
  function automatic logic [12:0] middle_part(input logic [4:0] modcod, input logic [3:0] j);
    logic [12:0] result;
    case ({modcod, j})
      {5'd24, 4'd2}:  result = scaled_unit(1724, unit_cos(2));
      {5'd24, 4'd6}:  result = scaled_unit(1724, unit_cos(6));
      {5'd24, 4'd10}: result = scaled_unit(1724, unit_cos(10));
      {5'd25, 4'd2}:  result = scaled_unit(1787, unit_cos(2));
      {5'd25, 4'd6}:  result = scaled_unit(1787, unit_cos(6));
      {5'd25, 4'd10}: result = scaled_unit(1787, unit_cos(10));
      {5'd26, 4'd2}:  result = scaled_unit(1821, unit_cos(2));
      {5'd26, 4'd6}:  result = scaled_unit(1821, unit_cos(6));
      {5'd26, 4'd10}: result = scaled_unit(1821, unit_cos(10));
      {5'd27, 4'd2}:  result = scaled_unit(1877, unit_cos(2));
      {5'd27, 4'd6}:  result = scaled_unit(1877, unit_cos(6));
      {5'd27, 4'd10}: result = scaled_unit(1877, unit_cos(10));
      {5'd28, 4'd2}:  result = scaled_unit(1883, unit_cos(2));
      {5'd28, 4'd6}:  result = scaled_unit(1883, unit_cos(6));
      {5'd28, 4'd10}: result = scaled_unit(1883, unit_cos(10));
      default:        result = 13'd0;
    endcase
    return result;
  endfunction

  // SATURATION
  function automatic logic [15:0] saturate16(input logic signed [39:0] value);
    logic [15:0] result;
    if (value > 40'sd32767) begin
      result = 16'h7fff;
    end else if (value < -40'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  function automatic logic [11:0] saturate12(input logic signed [39:0] value);
    logic [11:0] result;
    if (value > 40'sd2047) begin
      result = 12'h7ff;
    end else if (value < -40'sd2048) begin
      result = 12'h800;
    end else begin
      result = value[11:0];
    end
    return result;
  endfunction

  // BOOTH DIGIT
  // Radix-4 digit of the bit triple (b2j+1, b2j, b2j-1) as {negative, two, one}.
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    return {bits[2], (bits[2] & !bits[1] & !bits[0]) | (!bits[2] & bits[1] & bits[0]), bits[1] ^ bits[0]};
  endfunction

  // CARRY-SELECT ADDITION
  // The upper part is formed for both carries while the lower part ripples, which
  // keeps a wide final addition within one cycle.
  function automatic logic [39:0] add_select(input logic [39:0] a, input logic [39:0] b, input int split);
    logic [39:0] low_mask;
    logic [40:0] low;
    logic [39:0] high_zero;
    logic [39:0] high_one;
    low_mask = (40'd1 << split) - 40'd1;
    low = 41'(a & low_mask) + 41'(b & low_mask);
    high_zero = (a >> split) + (b >> split);
    high_one = (a >> split) + (b >> split) + 40'd1;
    return ((low[split] ? high_one : high_zero) << split) | (low[39:0] & low_mask);
  endfunction

endpackage

// Ring and sector tests of the decision stage, as one-hot slot selects.
module slicer
  import spey_dfe_pkg::*;
(
  input  logic [2:0]  kind,
  input  logic [20:0] thr0,
  input  logic [20:0] thr1,
  input  logic [8:0]  mag_i,          // |ti| - si
  input  logic        sign_i,
  input  logic [8:0]  mag_q,
  input  logic        sign_q,
  input  logic [8:0]  along_inverse,  // 511 - |along| + along_sign
  input  logic [8:0]  along_copy,     // the same, for the upper four boundaries
  input  logic        along_sign,
  input  logic [8:0]  across,
  input  logic        across_sign,
  output logic        ring_middle,
  output logic        ring_outer,
  output logic [2:0]  sector_middle,  // 8PSK (2q + b) mod 8, or 4 + 3q + b
  output logic [4:0]  sector_outer    // 16 + (4q + b) mod 16
);

  // CARRY-SAVE HELPERS
  function automatic logic [47:0] add_rows(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  // Carry out of bit width - 1 of sum + carry, by a binary tree of generate and propagate pairs.
  function automatic logic carry_out(input logic [23:0] sum, input logic [23:0] carry, input int width);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    generate_bits = 32'(sum & carry);
    propagate_bits = 32'(sum | carry);
    for (int k = width; k < 32; k++) begin
      generate_bits[k] = 1'b0;
      propagate_bits[k] = 1'b1;
    end
    for (int level = 0; level < 5; level++) begin
      for (int k = 0; k < (16 >> level); k++) begin
        generate_bits[k] = generate_bits[2*k + 1] | (propagate_bits[2*k + 1] & generate_bits[2*k]);
        propagate_bits[k] = propagate_bits[2*k + 1] & propagate_bits[2*k];
      end
    end
    return generate_bits[0];
  endfunction

  // RING
  // A magnitude with its sign bit, (m + s)^2 = m^2 + s (2m + 1). The products m_j m_k are packed
  // into rows with disjoint columns, which leaves six rows per part and at most six bits per column.
  function automatic logic [23:0] product_row(input logic [8:0] m, input int k);
    logic [23:0] row;
    row = '0;
    for (int j = k + 1; j < 9; j++) begin
      row[k + 1 + j] = m[k] & m[j];
    end
    return row;
  endfunction

  function automatic logic [143:0] square_rows(input logic [8:0] m, input logic s);
    logic [23:0] rows [6];
    rows[0] = product_row(m, 0) | product_row(m, 4) | product_row(m, 6) | product_row(m, 7);
    rows[1] = product_row(m, 1) | product_row(m, 5);
    rows[2] = product_row(m, 2);
    rows[3] = product_row(m, 3);
    rows[4] = '0;
    rows[5] = '0;
    for (int j = 0; j < 9; j++) begin
      rows[4][2*j] = m[j];
    end

    // Sign term s + 2 s m, spread over the free columns
    rows[2][0] = s;
    rows[2][2] = s & m[1];
    rows[2][4] = s & m[3];
    rows[3][6] = s & m[5];
    rows[5][8] = s & m[7];
    for (int j = 0; j < 9; j += 2) begin
      rows[4][j + 1] = s & m[j];
    end
    return {rows[0], rows[1], rows[2], rows[3], rows[4], rows[5]};
  endfunction

  // Both squares, with one level shared by the threshold trees
  logic [23:0] square [12];
  logic [23:0] power [8];

  always_comb begin
    {square[0], square[1], square[2], square[3], square[4], square[5]} = square_rows(mag_i, sign_i);
    {square[6], square[7], square[8], square[9], square[10], square[11]} = square_rows(mag_q, sign_q);
    for (int t = 0; t < 4; t++) begin
      {power[2*t], power[2*t + 1]} = add_rows(square[t], square[t + 4], square[t + 8]);
    end
  end

  // The power reaches the threshold when bit 21 of power + ~threshold + 1 is set. The power
  // stays below 2^20, so no row of the tree exceeds 22 bits.
  function automatic logic at_least(input logic [23:0] rows [8], input logic [20:0] threshold);
    logic [23:0] level1 [6];
    logic [23:0] level2 [4];
    logic [23:0] level3 [3];
    logic [23:0] sum;
    logic [23:0] carry;
    {level1[0], level1[1]} = add_rows(rows[0], rows[1], rows[2]);
    {level1[2], level1[3]} = add_rows(rows[3], rows[4], rows[5]);
    {level1[4], level1[5]} = add_rows(rows[6], rows[7], {3'b000, ~threshold});
    {level2[0], level2[1]} = add_rows(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = add_rows(level1[3], level1[4], level1[5]);
    {level3[0], level3[1]} = add_rows(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    {sum, carry} = add_rows(level3[0], level3[1], level3[2]);
    carry[0] = 1'b1;
    return sum[21] ^ carry[21] ^ carry_out(sum, carry, 21);
  endfunction

  logic above0;
  logic above1;

  always_comb begin
    above0 = at_least(power, thr0);
    above1 = at_least(power, thr1);
  end

  // SECTOR BOUNDARIES
  // across 2048 >= along K. With along = 511 - inverse + sign, the rows are all positive:
  // across 2048 + across sign 2048 + inverse K >= (511 + along sign) K. K is taken in
  // non-adjacent form. A negative digit takes the row ~inverse = 511 - inverse, and 511 times
  // its weight moves to the bound.
  function automatic logic [15:0] naf(input int unsigned tangent, input logic negative);
    logic [15:0] digits;
    int unsigned rest;
    digits = '0;
    rest = tangent;
    for (int k = 0; k < 16; k++) begin
      if (rest % 2 == 1) begin
        if (rest % 4 == 3) begin
          digits[k] = negative;
          rest = rest + 1;
        end else begin
          digits[k] = !negative;
          rest = rest - 1;
        end
      end
      rest = rest / 2;
    end
    return digits;
  endfunction

  localparam int SECTOR_ROWS = 8;

  function automatic int rows_after(input int rows, input int level);
    int left;
    left = rows;
    for (int l = 0; l < level; l++) begin
      left = (left / 3) * 2 + left % 3;
    end
    return left;
  endfunction

  // Sum + carry >= bound, by the carry out of sum + carry + 2^24 - bound.
  function automatic logic reaches(input logic [23:0] sum, input logic [23:0] carry, input logic [23:0] bound);
    logic [23:0] bit_sum;
    logic [23:0] bit_carry;
    {bit_sum, bit_carry} = add_rows(sum, carry, ~bound + 24'd1);
    return carry_out(bit_sum, bit_carry, 24);
  endfunction

  // The across sign rides in column 11 of the first inverse row that leaves it free.
  function automatic logic passed(input logic [8:0] across_m, input logic across_s,
                                  input logic [8:0] inverse, input logic along_s,
                                  input int unsigned tangent);
    logic [23:0] tree [6][SECTOR_ROWS];
    logic [15:0] plus;
    logic [15:0] minus;
    logic [8:0]  flipped;
    logic        placed;
    int unsigned offset;
    int rows;
    plus = naf(tangent, 1'b0);
    minus = naf(tangent, 1'b1);
    offset = 0;
    placed = 1'b0;
    flipped = ~inverse;
    for (int r = 0; r < SECTOR_ROWS; r++) begin
      tree[0][r] = '0;
    end
    tree[0][0] = 24'({across_m, 11'd0});
    rows = 1;
    for (int k = 0; k < 16; k++) begin
      if (plus[k] || minus[k]) begin
        tree[0][rows] = 24'(24'(plus[k] ? inverse : flipped) << k);
        if (!placed && (k < 3 || k > 11)) begin
          tree[0][rows][11] = across_s;
          placed = 1'b1;
        end
        rows++;
      end
      if (minus[k]) begin
        offset = offset + (511 << k);
      end
    end
    if (!placed) begin
      tree[0][rows] = 24'({across_s, 11'd0});
      rows++;
    end

    for (int level = 0; level < 5; level++) begin
      for (int r = 0; r < SECTOR_ROWS; r++) begin
        tree[level + 1][r] = '0;
      end
      for (int t = 0; t < rows_after(rows, level) / 3; t++) begin
        {tree[level + 1][2*t], tree[level + 1][2*t + 1]} = add_rows(tree[level][3*t], tree[level][3*t + 1], tree[level][3*t + 2]);
      end
      for (int r = 0; r < rows_after(rows, level) % 3; r++) begin
        tree[level + 1][(rows_after(rows, level) / 3) * 2 + r] = tree[level][(rows_after(rows, level) / 3) * 3 + r];
      end
    end
    return along_s ? reaches(tree[5][0], tree[5][1], 24'(512 * tangent + offset))
                   : reaches(tree[5][0], tree[5][1], 24'(511 * tangent + offset));
  endfunction

  logic [7:0] boundary;

  always_comb begin
    boundary[0] = passed(across, across_sign, along_inverse, along_sign, TAN_11_25);
    boundary[1] = passed(across, across_sign, along_inverse, along_sign, TAN_22_5);
    boundary[2] = passed(across, across_sign, along_inverse, along_sign, TAN_30);
    boundary[3] = passed(across, across_sign, along_inverse, along_sign, TAN_33_75);
    boundary[4] = passed(across, across_sign, along_copy, along_sign, TAN_56_25);
    boundary[5] = passed(across, across_sign, along_copy, along_sign, TAN_60);
    boundary[6] = passed(across, across_sign, along_copy, along_sign, TAN_67_5);
    boundary[7] = passed(across, across_sign, along_copy, along_sign, TAN_78_75);
  end

  // SLOT SELECTS
  // Boundaries passed form a thermometer code, since the tangents increase.
  logic low;
  logic high;

  always_comb begin
    low = (kind == KIND_8PSK) ? boundary[1] : boundary[2];
    high = (kind == KIND_8PSK) ? boundary[6] : boundary[5];
    ring_outer = kind == KIND_32APSK && above1;
    ring_middle = kind == KIND_8PSK || (kind == KIND_16APSK && above0)
                  || (kind == KIND_32APSK && above0 && !above1);
    sector_middle[0] = !low;
    sector_middle[1] = low && !high;
    sector_middle[2] = high;
    sector_outer[0] = !boundary[0];
    sector_outer[1] = boundary[0] && !boundary[3];
    sector_outer[2] = boundary[3] && !boundary[4];
    sector_outer[3] = boundary[4] && !boundary[7];
    sector_outer[4] = boundary[7];
  end

endmodule

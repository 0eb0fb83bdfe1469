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

  // RING
  // A magnitude with its sign bit, (m + s)^2 = m^2 + s (2m + 1), summed with the threshold in one tree.
  logic               above0;
  logic               above1;

  // Square rows: the diagonal, then m_k times the bits above k.
  function automatic logic [22:0] square_row(input logic [8:0] m, input int k);
    logic [22:0] row;
    row = '0;
    if (k == 9) begin
      for (int j = 0; j < 9; j++) begin
        row[2*j] = m[j];
      end
    end else begin
      row = m[k] ? 23'(23'(m >> (k + 1)) << (2*k + 2)) : 23'd0;
    end
    return row;
  endfunction

  // Square rows of both parts and the sign terms, reduced to sum and carry by full adders.
  localparam int ROWS = 20;

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic logic [45:0] square_tree(input logic [8:0] m_i, input logic s_i,
                                               input logic [8:0] m_q, input logic s_q);
    logic [22:0] tree [8][ROWS];
    for (int k = 0; k < 8; k++) begin
      tree[0][k] = square_row(m_i, k);
      tree[0][9 + k] = square_row(m_q, k);
    end
    tree[0][8] = square_row(m_i, 9);
    tree[0][17] = square_row(m_q, 9);
    tree[0][18] = s_i ? 23'({m_i, 1'b1}) : 23'd0;
    tree[0][19] = s_q ? 23'({m_q, 1'b1}) : 23'd0;
    for (int level = 0; level < 7; level++) begin
      for (int r = 0; r < ROWS; r++) begin
        tree[level + 1][r] = '0;
      end
      for (int t = 0; t < rows_at(level) / 3; t++) begin
        tree[level + 1][2*t] = tree[level][3*t] ^ tree[level][3*t + 1] ^ tree[level][3*t + 2];
        tree[level + 1][2*t + 1] = ((tree[level][3*t] & tree[level][3*t + 1])
                                   | (tree[level][3*t] & tree[level][3*t + 2])
                                   | (tree[level][3*t + 1] & tree[level][3*t + 2])) << 1;
      end
      for (int r = 0; r < rows_at(level) % 3; r++) begin
        tree[level + 1][(rows_at(level) / 3) * 2 + r] = tree[level][(rows_at(level) / 3) * 3 + r];
      end
    end
    return {tree[7][0], tree[7][1]};
  endfunction

  logic [22:0] mag_sum;
  logic [22:0] mag_carry;

  assign {mag_sum, mag_carry} = square_tree(mag_i, sign_i, mag_q, sign_q);

  // Sign of sum + carry - threshold, by a prefix carry network.
  function automatic logic at_least(input logic [22:0] sum, input logic [22:0] carry, input logic [20:0] threshold);
    logic [22:0] minus;
    logic [22:0] bit_sum;
    logic [22:0] bit_carry;
    logic [22:0] generate_bits;
    logic [22:0] propagate_bits;
    minus = ~23'(threshold);
    bit_sum = sum ^ carry ^ minus;
    bit_carry = ((sum & carry) | (sum & minus) | (carry & minus)) << 1;
    bit_carry[0] = 1'b1;
    generate_bits = bit_sum & bit_carry;
    propagate_bits = bit_sum ^ bit_carry;
    for (int d = 1; d < 23; d = d * 2) begin
      for (int k = 22; k >= d; k--) begin
        generate_bits[k] = generate_bits[k] | (propagate_bits[k] & generate_bits[k - d]);
        propagate_bits[k] = propagate_bits[k] & propagate_bits[k - d];
      end
    end
    return !(bit_sum[22] ^ bit_carry[22] ^ generate_bits[21]);
  endfunction

  always_comb begin
    above0 = at_least(mag_sum, mag_carry, thr0);
    above1 = at_least(mag_sum, mag_carry, thr1);
  end

  // SECTOR BOUNDARIES
  // across 2048 >= along K. With along = 511 - inverse + sign, the rows are all positive:
  // across 2048 + across sign 2048 + inverse K >= (511 + along sign) K. The along sign
  // only picks between two constant thresholds.
  localparam int SECTOR_ROWS = 11;

  function automatic int sector_rows_at(input int level);
    int rows;
    rows = SECTOR_ROWS;
    for (int l = 0; l < level; l++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic logic reaches(input logic [23:0] sum, input logic [23:0] carry, input logic [23:0] bound);
    logic [23:0] minus;
    logic [23:0] bit_sum;
    logic [23:0] bit_carry;
    logic [23:0] generate_bits;
    logic [23:0] propagate_bits;
    minus = ~bound;
    bit_sum = sum ^ carry ^ minus;
    bit_carry = ((sum & carry) | (sum & minus) | (carry & minus)) << 1;
    bit_carry[0] = 1'b1;
    generate_bits = bit_sum & bit_carry;
    propagate_bits = bit_sum ^ bit_carry;
    for (int d = 1; d < 24; d = d * 2) begin
      for (int k = 23; k >= d; k--) begin
        generate_bits[k] = generate_bits[k] | (propagate_bits[k] & generate_bits[k - d]);
        propagate_bits[k] = propagate_bits[k] & propagate_bits[k - d];
      end
    end
    return !(bit_sum[23] ^ bit_carry[23] ^ generate_bits[22]);
  endfunction

  function automatic logic passed(input logic [8:0] across_m, input logic across_s,
                                  input logic [8:0] inverse, input logic along_s,
                                  input logic [13:0] tangent);
    logic [23:0] tree [6][SECTOR_ROWS];
    int row;
    tree[0][0] = 24'({across_m, 11'd0});
    tree[0][1] = 24'({across_s, 11'd0});
    row = 2;
    for (int r = 2; r < SECTOR_ROWS; r++) begin
      tree[0][r] = '0;
    end
    for (int k = 0; k < 14; k++) begin
      if (tangent[k]) begin
        tree[0][row] = 24'(24'(inverse) << k);
        row++;
      end
    end
    for (int level = 0; level < 5; level++) begin
      for (int r = 0; r < SECTOR_ROWS; r++) begin
        tree[level + 1][r] = '0;
      end
      for (int t = 0; t < sector_rows_at(level) / 3; t++) begin
        tree[level + 1][2*t] = tree[level][3*t] ^ tree[level][3*t + 1] ^ tree[level][3*t + 2];
        tree[level + 1][2*t + 1] = ((tree[level][3*t] & tree[level][3*t + 1])
                                   | (tree[level][3*t] & tree[level][3*t + 2])
                                   | (tree[level][3*t + 1] & tree[level][3*t + 2])) << 1;
      end
      for (int r = 0; r < sector_rows_at(level) % 3; r++) begin
        tree[level + 1][(sector_rows_at(level) / 3) * 2 + r] = tree[level][(sector_rows_at(level) / 3) * 3 + r];
      end
    end
    return along_s ? reaches(tree[5][0], tree[5][1], 24'(512 * int'(tangent)))
                   : reaches(tree[5][0], tree[5][1], 24'(511 * int'(tangent)));
  endfunction

  logic [7:0] boundary;

  always_comb begin
    boundary[0] = passed(across, across_sign, along_inverse, along_sign, 14'(TAN_11_25));
    boundary[1] = passed(across, across_sign, along_inverse, along_sign, 14'(TAN_22_5));
    boundary[2] = passed(across, across_sign, along_inverse, along_sign, 14'(TAN_30));
    boundary[3] = passed(across, across_sign, along_inverse, along_sign, 14'(TAN_33_75));
    boundary[4] = passed(across, across_sign, along_copy, along_sign, 14'(TAN_56_25));
    boundary[5] = passed(across, across_sign, along_copy, along_sign, 14'(TAN_60));
    boundary[6] = passed(across, across_sign, along_copy, along_sign, 14'(TAN_67_5));
    boundary[7] = passed(across, across_sign, along_copy, along_sign, 14'(TAN_78_75));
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

// Sum of signed products and addends, left in carry-save form.
module carry_save_macc
  import spey_dfe_pkg::*;
#(
  parameter int          TERMS = 1,
  parameter int          A_WIDTH = 12,     // multiplicand, signed
  parameter int          B_WIDTH = 10,     // multiplier, signed, Booth recoded
  parameter int          ADDENDS = 0,
  parameter int          WIDTH = 28,       // results are modulo 2^WIDTH
  parameter logic [63:0] OFFSET = '0,
  parameter bit          ENCODED = 1'b0      // digits come encoded, the multiplier is not used
) (
  input  logic [TERMS-1:0][A_WIDTH-1:0] multiplicand,
  input  logic [TERMS-1:0][B_WIDTH-1:0] multiplier,
  input  logic [TERMS-1:0]              multiplier_low,   // Booth bit below the multiplier
  input  logic [TERMS-1:0][(B_WIDTH+1)/2-1:0][2:0] digits,
  input  logic [TERMS-1:0]              negate,
  input  logic [ADDENDS:0][WIDTH-1:0]   addend,           // entry ADDENDS is not used
  output logic [WIDTH-1:0]              sum,
  output logic [WIDTH-1:0]              carry
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROW_WIDTH = A_WIDTH + 1;
  localparam int ROWS = TERMS * (DIGITS + 1) + ADDENDS + 1;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  // Every row keeps only its own bits with the sign bit inverted; the sign extensions
  // of all rows then add up to this constant.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = WIDTH'(OFFSET);
    for (int t = 0; t < TERMS; t++) begin
      for (int j = 0; j < DIGITS; j++) begin
        if (ROW_WIDTH - 1 + 2 * j < WIDTH) begin
          total = total - (WIDTH'(1) << (ROW_WIDTH - 1 + 2 * j));
        end
      end
    end
    return total;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // Working values live in functions, so no named net is left tied to a constant.
  function automatic logic [ROWS-1:0][WIDTH-1:0] booth_rows(
      input logic [TERMS-1:0][A_WIDTH-1:0] a,
      input logic [TERMS-1:0][B_WIDTH-1:0] b,
      input logic [TERMS-1:0]              b_low,
      input logic [TERMS-1:0][DIGITS-1:0][2:0] coded,
      input logic [TERMS-1:0]              minus,
      input logic [ADDENDS:0][WIDTH-1:0]   extra);
    logic [ROWS-1:0][WIDTH-1:0] rows;
    for (int t = 0; t < TERMS; t++) begin
      logic [ROW_WIDTH-1:0] single;
      logic [ROW_WIDTH-1:0] double;
      logic [2*DIGITS:0]    bits;
      logic [WIDTH-1:0]     fix;
      single = ROW_WIDTH'($signed(a[t]));
      double = {a[t], 1'b0};
      bits = (2*DIGITS+1)'({{2{b[t][B_WIDTH-1]}}, b[t], b_low[t]});
      fix = '0;
      for (int j = 0; j < DIGITS; j++) begin
        logic [2:0]           digit;
        logic                 one;
        logic                 two;
        logic                 negative;
        logic [ROW_WIDTH-1:0] row;
        digit = ENCODED ? coded[t][j] : booth_digit(bits[2*j +: 3]);
        one = digit[0];
        two = digit[1];
        negative = digit[2] ^ minus[t];
        row = (({ROW_WIDTH{one}} & single) | ({ROW_WIDTH{two}} & double)) ^ {ROW_WIDTH{negative}};
        rows[t*(DIGITS+1)+j] = WIDTH'({!row[ROW_WIDTH-1], row[ROW_WIDTH-2:0]}) << (2*j);
        if (2 * j < WIDTH) begin
          fix[2*j] = negative;
        end
      end
      rows[t*(DIGITS+1)+DIGITS] = fix;
    end
    for (int e = 0; e < ADDENDS; e++) begin
      rows[TERMS*(DIGITS+1)+e] = extra[e];
    end
    rows[ROWS-1] = sign_constant();
    return rows;
  endfunction

  function automatic logic [1:0][WIDTH-1:0] wallace(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [ROWS-1:0][WIDTH-1:0] level;
    logic [ROWS-1:0][WIDTH-1:0] next;
    level = rows;
    for (int l = 0; l < LEVELS; l++) begin
      next = '0;
      for (int g = 0; g < ROWS / 3; g++) begin
        if (g < rows_after(ROWS, l) / 3) begin
          next[2*g] = level[3*g] ^ level[3*g+1] ^ level[3*g+2];
          next[2*g+1] = ((level[3*g] & level[3*g+1]) | (level[3*g] & level[3*g+2]) | (level[3*g+1] & level[3*g+2])) << 1;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (r < rows_after(ROWS, l) % 3) begin
          next[(rows_after(ROWS, l) / 3) * 2 + r] = level[(rows_after(ROWS, l) / 3) * 3 + r];
        end
      end
      level = next;
    end
    return level[1:0];
  endfunction

  assign {carry, sum} = wallace(booth_rows(multiplicand, multiplier, multiplier_low, digits, negate, addend));

endmodule

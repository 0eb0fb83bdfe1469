// Every pair of 12-bit parts through the folded squares of volterra, against the exact sum.
module square_check;

  logic        clk;
  logic        rst_an;
  logic [15:0] x_i;
  logic [15:0] x_q;
  logic [15:0] y_i;
  logic [15:0] y_q;
  logic [23:0] expected;
  logic [23:0] resolved;
  int          errors;

  volterra dut (
    .clk       (clk),
    .rst_an    (rst_an),
    .scan_en   (1'b0),
    .adv_a     (1'b0),
    .adv_b     (1'b0),
    .gclk_step (clk),
    .x_i       (x_i),
    .x_q       (x_q),
    .v0_i      (12'd0),
    .v0_q      (12'd0),
    .v1_i      (12'd0),
    .v1_q      (12'd0),
    .have_u    (1'b0),
    .y_i       (y_i),
    .y_q       (y_q)
  );

  initial begin
    clk = 1'b0;
    rst_an = 1'b1;
    errors = 0;
    for (int i = 0; i < 4096; i++) begin
      for (int q = 0; q < 4096; q++) begin
        x_i = {12'(i), 4'(q)};
        x_q = {12'(q), 4'(i)};
        #1;
        expected = 24'($signed(12'(i)) * $signed(12'(i)) + $signed(12'(q)) * $signed(12'(q)));
        resolved = dut.square_sum + dut.square_carry;
        if (resolved !== expected) begin
          $display("square_check: x_i %0d x_q %0d gives %0d, expected %0d", $signed(12'(i)), $signed(12'(q)), resolved, expected);
          errors++;
          if (errors == 5) begin
            $fatal(1, "square_check: stopped after 5 errors");
          end
        end
      end
    end
    if (errors == 0) begin
      $display("square_check: 16777216 pairs, 0 errors");
    end else begin
      $display("square_check: 16777216 pairs, %0d errors", errors);
      $fatal(1, "square_check failed");
    end
    $finish;
  end

endmodule

// Latch-based clock gate for the unit miters.
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic enable;

  // The enable is taken while the clock is low, so a change after the rising edge cannot
  // make a second edge on gclk.
  always_latch begin
    if (!clk) begin
      enable = en || test_en;
    end
  end

  assign gclk = clk && enable;

endmodule

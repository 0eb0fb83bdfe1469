// Model of the clock gate for the miter: the same clock and enables give the same gated clock.
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  assign gclk = clk && (en || test_en);

endmodule

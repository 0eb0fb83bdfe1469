// Single-port 256x32 memory on the sky130 OpenRAM macro, read-write port only.
module sram_1p_256x32 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic        test_en
);

  logic        access;
  logic        read_access;
  logic        read_pending_q;
  logic [31:0] macro_dout;
  logic [31:0] read_capture_q;
  logic [31:0] unused_dout1;

  assign access = men & (wen | ren) & ~test_en;
  assign read_access = access & ~wen;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~access),
    .web0   (~wen),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (din),
    .dout0  (macro_dout),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_dout1)
  );

  // HOLD AFTER READ
  // The macro output is valid only until just after the next edge, so the
  // word is registered there and the register serves later cycles.
  always_ff @(posedge clk) begin
    read_pending_q <= read_access;
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      read_capture_q <= macro_dout;
    end
  end

  assign dout = read_pending_q ? macro_dout : read_capture_q;

endmodule

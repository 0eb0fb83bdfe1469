// Two-port 256x32 memory on the sky130 OpenRAM macro, port 0 writes and port 1 reads.
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        a_men,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic        b_men,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_dout,
  input  logic        test_en
);

  logic        write_enable;
  logic        read_enable;
  logic        read_pending_q;
  logic [31:0] macro_dout;
  logic [31:0] read_capture_q;
  logic [31:0] unused_dout0;

  assign write_enable = a_men & ~test_en;
  assign read_enable = b_men & ~test_en;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (a_addr),
    .din0   (a_din),
    .dout0  (unused_dout0),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (b_addr),
    .dout1  (macro_dout)
  );

  // HOLD AFTER READ
  // The macro output is valid only until just after the next edge, so the
  // word is registered there and the register serves later cycles.
  always_ff @(posedge clk) begin
    read_pending_q <= read_enable;
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      read_capture_q <= macro_dout;
    end
  end

  assign b_dout = read_pending_q ? macro_dout : read_capture_q;

endmodule

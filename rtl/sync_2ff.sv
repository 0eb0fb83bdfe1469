// Two-flop synchronizer for level signals.
module sync_2ff #(
  parameter int WIDTH = 1,
  parameter bit CLEAR = 1'b1          // asynchronous clear by rst_an
) (
  input  logic             clk,
  input  logic             rst_an,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  if (CLEAR) begin : g_clear
    always_ff @(posedge clk or negedge rst_an) begin
      if (!rst_an) begin
        sync_stage1 <= '0;
        sync_stage2 <= '0;
      end else begin
        sync_stage1 <= d;
        sync_stage2 <= sync_stage1;
      end
    end
  end else begin : g_plain
    /* verilator lint_off UNUSEDSIGNAL */
    logic unused_reset;
    /* verilator lint_on UNUSEDSIGNAL */
    assign unused_reset = rst_an;

    always_ff @(posedge clk) begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule

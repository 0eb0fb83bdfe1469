// Reset synchronizer with an asynchronous and a fully synchronous output.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_an,
  output logic rst_sn
);

  logic [1:0] release_stage;
  logic [1:0] sync_stage;

  // ASYNCHRONOUS ASSERTION, SYNCHRONOUS RELEASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Scan needs direct control of every asynchronous reset.
  assign rst_an = test_mode ? rst_n : release_stage[1];

  // FULLY SYNCHRONOUS COPY
  // rst_an is sampled here as data on purpose.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) begin
    sync_stage <= {sync_stage[0], rst_an};
  end
  /* verilator lint_on SYNCASYNCNET */

  assign rst_sn = sync_stage[1];

endmodule

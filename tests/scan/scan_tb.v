`timescale 1ns/10ps

`ifndef DUT
`define DUT spey_dfe
`endif

module scan_tb;

  localparam CHAINS = 9;
  localparam MAX_CYCLES = 200000;
  localparam MARKER = 8'b1011_1000;      // breaks the 0011 period, so a shift off by four is seen
  localparam MARKER_AT = 24;
  localparam real HALF_NS = 20.0;

  reg        clk = 1'b0;
  reg        rst_n = 1'b1;
  reg        ring_clk = 1'b0;
  reg        ring_rst_n = 1'b1;
  reg        test_mode = 1'b1;
  reg        scan_en = 1'b1;
  reg  [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  `DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN TABLE
  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer chain_file;
  integer chain;
  integer count;
  integer longest;
  reg [1023:0] chains_name;

  initial begin
    if (!$value$plusargs("chains=%s", chains_name)) chains_name = "chains.txt";
    for (chain = 0; chain < CHAINS; chain = chain + 1) length[chain] = -1;
    chain_file = $fopen(chains_name, "r");
    if (chain_file == 0) begin
      $display("scan_tb: ERROR cannot open %0s", chains_name);
      $finish;
    end
    longest = 0;
    while (!$feof(chain_file)) begin
      integer number, flops, inversion;
      if ($fscanf(chain_file, "%d %d %d\n", number, flops, inversion) == 3 && number >= 0 && number < CHAINS) begin
        length[number] = flops;
        inverted[number] = inversion;
        if (flops > longest) longest = flops;
      end
    end
    $fclose(chain_file);
  end

  // FLUSH PATTERN
  function pattern_bit(input integer cycle);
    begin
      if (cycle >= MARKER_AT && cycle < MARKER_AT + 8) pattern_bit = MARKER[7 - (cycle - MARKER_AT)];
      else pattern_bit = (cycle % 4) >= 2;
    end
  endfunction

  // SHIFT
  // Both clocks run together at the shift period. Each bit is set up at the falling edge and read before the next.
  integer cycle;
  integer errors [0:CHAINS-1];
  integer arrival [0:CHAINS-1];
  integer total_cycles;
  reg     expected;
  reg     seen;
  reg [7:0] history [0:CHAINS-1];

  initial begin
    #1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors[chain] = 0;
      arrival[chain] = -1;
      history[chain] = 8'bx;
    end
    total_cycles = longest + MARKER_AT + 64;
    if (total_cycles > MAX_CYCLES) total_cycles = MAX_CYCLES;
    for (cycle = 0; cycle < total_cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) scan_in[chain] = pattern_bit(cycle);
      #(HALF_NS);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(HALF_NS);
      clk = 1'b0;
      ring_clk = 1'b0;
      // The bit set up before edge k shows on scan_out after edge k + length - 1.
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen = scan_out[chain];
        history[chain] = {history[chain][6:0], seen ^ inverted[chain][0]};
        if (length[chain] > 0 && cycle - length[chain] + 1 >= 0) begin
          expected = pattern_bit(cycle - length[chain] + 1) ^ inverted[chain][0];
          if (seen !== expected) begin
            errors[chain] = errors[chain] + 1;
            if (errors[chain] <= 3)
              $display("scan_tb: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, seen, expected);
          end
        end
        if (arrival[chain] < 0 && cycle >= MARKER_AT + 7 && history[chain] === MARKER) arrival[chain] = cycle - (MARKER_AT + 7) + 1;
      end
    end

    count = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 0) begin
        $display("scan_tb: chain %0d: not in %0s", chain, chains_name);
        count = count + 1;
      end else if (errors[chain] != 0 || arrival[chain] != length[chain]) begin
        $display("scan_tb: chain %0d: FAIL, %0d flops, marker after %0d shifts, %0d wrong bits", chain, length[chain],
                 arrival[chain], errors[chain]);
        count = count + 1;
      end else begin
        $display("scan_tb: chain %0d: ok, %0d flops, marker after %0d shifts", chain, length[chain], arrival[chain]);
      end
    end
    $display("scan_tb: %0d shift cycles, %0d chains failed", total_cycles, count);
    if (count == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule

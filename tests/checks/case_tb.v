`timescale 1ns/10ps

module case_tb;

  localparam MAX_SAMPLES = 65536;
  localparam MAX_FRAMES = 1024;
  localparam MAX_SYMBOLS = 32768;
  localparam real CLK_HALF_NS = 3.57;
  localparam real RING_HALF_NS = 25.0;
  localparam real RING_PHASE_NS = 3.217;   // keeps ring edges off the clk grid
  localparam real RESET_NS = 200.0;        // 4 ring_clk periods
  localparam real SETTLE_NS = 0.5;
  localparam QUIET_LIMIT = 5000;

  // DUT
  reg         clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         ring_clk = 1'b0;
  reg         ring_rst_n = 1'b1;
  reg         smp_valid = 1'b0;
  reg  [9:0]  smp_i = 10'd0;
  reg  [9:0]  smp_q = 10'd0;
  reg         smp_sof = 1'b0;
  reg         smp_eof = 1'b0;
  wire        smp_ready;
  reg         mc_valid = 1'b0;
  reg  [4:0]  mc_modcod = 5'd0;
  wire [11:0] cr_phase_err;
  wire        cr_strobe;
  reg         cr_hold = 1'b0;
  reg         cr_freeze = 1'b0;
  wire        sym_valid;
  reg         sym_ready = 1'b1;
  wire [15:0] sym_i;
  wire [15:0] sym_q;
  wire [4:0]  sym_point;
  wire [4:0]  sym_modcod;
  wire        sym_first;
  wire        sym_last;
  reg         ring_in_valid = 1'b0;
  reg  [7:0]  ring_in_data = 8'd0;
  wire        ring_out_valid;
  wire [7:0]  ring_out_data;
  reg         test_mode = 1'b0;
  reg         scan_en = 1'b0;
  reg  [8:0]  scan_in = 9'd0;
  wire [8:0]  scan_out;

  spey_dfe dut (
    .clk(clk), .rst_n(rst_n),
    .smp_valid(smp_valid), .smp_ready(smp_ready), .smp_i(smp_i), .smp_q(smp_q), .smp_sof(smp_sof), .smp_eof(smp_eof),
    .mc_valid(mc_valid), .mc_modcod(mc_modcod),
    .cr_phase_err(cr_phase_err), .cr_strobe(cr_strobe), .cr_hold(cr_hold), .cr_freeze(cr_freeze),
    .sym_valid(sym_valid), .sym_ready(sym_ready), .sym_i(sym_i), .sym_q(sym_q), .sym_point(sym_point),
    .sym_modcod(sym_modcod), .sym_first(sym_first), .sym_last(sym_last),
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // OPTIONS
  reg [1023:0] case_dir;
  reg [1023:0] dump_name;
  integer idle_cycles;
  integer frame_limit;
  reg     xcheck;
  reg     dumping;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/workload";
    if (!$value$plusargs("idle=%d", idle_cycles)) idle_cycles = 0;
    if (!$value$plusargs("frames=%d", frame_limit)) frame_limit = MAX_FRAMES;
    xcheck = $test$plusargs("xcheck");
    dumping = $value$plusargs("dump=%s", dump_name);
  end

  // CLOCKS
  always #(CLK_HALF_NS) clk = ~clk;
  initial begin
    #(RING_PHASE_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // CASE
  reg [31:0] meta_mem [0:4];
  reg [31:0] smp_mem [0:MAX_SAMPLES-1];
  reg [31:0] mc_mem [0:4*MAX_FRAMES-1];
  reg [31:0] cr_mem [0:MAX_SYMBOLS-1];
  integer header_end_frame [0:MAX_SAMPLES-1];
  integer sample_count;
  integer frame_count;
  integer symbol_count;

  task load_case;
    integer i, frame, position, in_frame, frames_closed;
    begin
      for (i = 0; i < 5; i = i + 1) meta_mem[i] = 32'hxxxx_xxxx;
      $readmemh({case_dir, "/meta.hex"}, meta_mem, 0, 4);
      if (^meta_mem[4] === 1'bx) begin
        $display("case_tb: ERROR %0s/meta.hex is missing or short", case_dir);
        $finish;
      end
      sample_count = meta_mem[0];
      frame_count = meta_mem[1];
      symbol_count = meta_mem[3];
      $readmemh({case_dir, "/smp.hex"}, smp_mem, 0, sample_count - 1);
      $readmemh({case_dir, "/mc.hex"}, mc_mem, 0, 4 * frame_count - 1);
      if (symbol_count > 0) $readmemh({case_dir, "/cr.hex"}, cr_mem, 0, symbol_count - 1);

      // Header ends (sample 179) and the last sample within the frame limit
      frame = -1;
      position = 0;
      in_frame = 0;
      frames_closed = 0;
      for (i = 0; i < sample_count; i = i + 1) begin
        header_end_frame[i] = -1;
        if (smp_mem[i][21]) begin
          if (in_frame) frames_closed = frames_closed + 1;
          if (frames_closed >= frame_limit) begin
            sample_count = i;
          end else begin
            frame = frame + 1;
            position = 0;
            in_frame = 1;
          end
        end else if (in_frame) begin
          position = position + 1;
        end
        if (i < sample_count) begin
          if (in_frame && position == 179) header_end_frame[i] = frame;
          if (in_frame && smp_mem[i][20]) begin
            in_frame = 0;
            frames_closed = frames_closed + 1;
            if (frames_closed >= frame_limit) sample_count = i + 1;
          end
        end
      end
      $display("case_tb: %0s, %0d samples in %0d frames driven, %0d symbols in the whole case",
               case_dir, sample_count, frame + 1, symbol_count);
    end
  endtask

  // X CHECK
  // Control outputs are read in the middle of every cycle of their clock, once both resets have been released.
  reg     released = 1'b0;
  integer x_count = 0;
  integer x_reads = 0;

  integer bit_index;
  reg [8*24-1:0] x_seen [0:15];
  integer x_kinds = 0;

  function [8*24-1:0] scan_name(input integer number);
    scan_name = {"scan_out[", 8'd48 + number[7:0], "]"};
  endfunction

  // Every output that goes X is named once, the first ten reads in full.
  task report_x(input [8*24-1:0] name, input value);
    integer kind;
    reg     known;
    begin
      x_count = x_count + 1;
      if (x_count <= 10) $display("case_tb: X at %0.2f ns: %0s = %b", $realtime, name, value);
      known = 1'b0;
      for (kind = 0; kind < x_kinds; kind = kind + 1) if (x_seen[kind] == name) known = 1'b1;
      if (!known && x_kinds < 16) begin
        x_seen[x_kinds] = name;
        x_kinds = x_kinds + 1;
      end
    end
  endtask

  always @(negedge clk) if (xcheck && released) begin
    #(SETTLE_NS);
    x_reads = x_reads + 1;
    if (smp_ready !== 1'b0 && smp_ready !== 1'b1) report_x("smp_ready", smp_ready);
    if (sym_valid !== 1'b0 && sym_valid !== 1'b1) report_x("sym_valid", sym_valid);
    if (sym_first !== 1'b0 && sym_first !== 1'b1) report_x("sym_first", sym_first);
    if (sym_last !== 1'b0 && sym_last !== 1'b1) report_x("sym_last", sym_last);
    if (cr_strobe !== 1'b0 && cr_strobe !== 1'b1) report_x("cr_strobe", cr_strobe);
    for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
      if (scan_out[bit_index] !== 1'b0 && scan_out[bit_index] !== 1'b1) report_x(scan_name(bit_index), scan_out[bit_index]);
  end

  always @(negedge ring_clk) if (xcheck && released) begin
    #(SETTLE_NS);
    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) report_x("ring_out_valid", ring_out_valid);
    if (scan_out[8] !== 1'b0 && scan_out[8] !== 1'b1) report_x(scan_name(8), scan_out[8]);
  end

  // RECORD
  reg [43:0] symbol_word [0:MAX_SYMBOLS-1];
  reg [11:0] phase_word [0:MAX_SYMBOLS-1];
  integer symbols = 0;
  integer strobes = 0;
  integer frames_out = 0;
  integer cycle = 0;
  integer last_progress = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Outputs are read mid-cycle. With sym_ready high, a valid symbol is taken at the next edge.
  always @(negedge clk) if (released) begin
    #(SETTLE_NS);
    if (sym_valid === 1'b1 && sym_ready === 1'b1) begin
      if (symbols < MAX_SYMBOLS) symbol_word[symbols] = {sym_first, sym_last, sym_modcod, sym_point, sym_i, sym_q};
      if (sym_last === 1'b1) frames_out = frames_out + 1;
      symbols = symbols + 1;
      last_progress = cycle;
    end
    if (cr_strobe === 1'b1) begin
      if (strobes < MAX_SYMBOLS) phase_word[strobes] = cr_phase_err;
      cr_hold = strobes < symbol_count ? cr_mem[strobes][0] : 1'b0;
      cr_freeze = strobes < symbol_count ? cr_mem[strobes][1] : 1'b0;
      strobes = strobes + 1;
    end else begin
      cr_hold = 1'b0;
      cr_freeze = 1'b0;
    end
  end

  // SAMPLE AND MODCOD DRIVER
  integer mc_time [0:63];
  reg [4:0] mc_code [0:63];
  integer mc_head = 0;
  integer mc_tail = 0;
  integer last_mc = -1000;
  integer index;
  integer accepted = 0;
  integer wait_cycles;
  integer entry;
  reg     take;

  task drive_link;
    begin
      index = 0;
      wait_cycles = -1;
      while (index < sample_count || mc_head != mc_tail) begin
        @(negedge clk);
        smp_valid = 1'b0;
        if (index < sample_count) begin
          if (wait_cycles < 0) wait_cycles = smp_mem[index][31:24];
          if (wait_cycles > 0) begin
            wait_cycles = wait_cycles - 1;
          end else if (header_end_frame[index] < 0 || (mc_head == mc_tail && cycle + 1 >= last_mc + 2)) begin
            smp_valid = 1'b1;
            smp_sof = smp_mem[index][21];
            smp_eof = smp_mem[index][20];
            smp_i = smp_mem[index][19:10];
            smp_q = smp_mem[index][9:0];
          end
        end
        #(SETTLE_NS);
        take = smp_valid === 1'b1 && smp_ready === 1'b1;
        if (take && header_end_frame[index] >= 0) begin
          for (entry = 0; entry < 4; entry = entry + 1) begin
            if (mc_mem[4 * header_end_frame[index] + entry][31]) begin
              mc_time[mc_tail % 64] = cycle + 1 + mc_mem[4 * header_end_frame[index] + entry][20:5];
              mc_code[mc_tail % 64] = mc_mem[4 * header_end_frame[index] + entry][4:0];
              mc_tail = mc_tail + 1;
            end
          end
        end
        mc_valid = 1'b0;
        if (mc_head != mc_tail && mc_time[mc_head % 64] == cycle + 1) begin
          mc_valid = 1'b1;
          mc_modcod = mc_code[mc_head % 64];
          last_mc = cycle + 1;
          mc_head = mc_head + 1;
        end
        if (take) begin
          index = index + 1;
          accepted = accepted + 1;
          wait_cycles = -1;
          last_progress = cycle;
        end
        if (cycle - last_progress > QUIET_LIMIT) begin
          $display("case_tb: ERROR link stuck at sample %0d of %0d", index, sample_count);
          index = sample_count;
          mc_head = mc_tail;
        end
      end
      @(negedge clk);
      smp_valid = 1'b0;
      mc_valid = 1'b0;
    end
  endtask

  // RUN
  integer file;
  integer n;

  initial begin
    #0.1;
    load_case;

    // Both resets together for their minimum length, released off the clock edges.
    #10.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    released = 1'b1;
    $display("case_tb: resets released at %0.2f ns", $realtime);

    repeat (idle_cycles) @(posedge clk);
    if (idle_cycles > 0) $display("case_tb: %0d idle cycles, %0d X on control outputs", idle_cycles, x_count);

    last_progress = cycle;
    drive_link;
    $display("case_tb: %0d samples accepted by cycle %0d", accepted, cycle);
    while ((frame_limit < MAX_FRAMES ? frames_out < frame_limit : symbols < symbol_count) && cycle - last_progress < QUIET_LIMIT)
      @(posedge clk);
    repeat (200) @(posedge clk);
    $display("case_tb: %0d symbols in %0d frames and %0d strobes by cycle %0d", symbols, frames_out, strobes, cycle);

    if (dumping) begin
      file = $fopen(dump_name, "w");
      for (n = 0; n < symbols && n < MAX_SYMBOLS; n = n + 1) begin
        $fdisplay(file, "%h", {symbol_word[n][43:32], 8'h00, n < strobes ? phase_word[n] : 12'hxxx});
        $fdisplay(file, "%h", symbol_word[n][31:0]);
      end
      $fclose(file);
      $display("case_tb: %0d symbols written to %0s", symbols, dump_name);
    end
    if (xcheck) begin
      $display("case_tb: %0d cycles read, %0d X on control outputs", x_reads, x_count);
      for (n = 0; n < x_kinds; n = n + 1) $display("case_tb: X seen on %0s", x_seen[n]);
      if (x_count == 0 && frames_out > 0) $display("XCHECK PASS");
      else if (frames_out == 0) $display("XCHECK FAIL (no frame came out)");
      else $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule

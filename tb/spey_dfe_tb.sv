`timescale 1ns/1ps

module spey_dfe_tb;

  // CASE STORAGE
  localparam int MaxSamples = 65536;
  localparam int MaxFrames = 1024;
  localparam int MaxSymbols = 32768;
  localparam int MaxRingOps = 1024;
  localparam logic [31:0] Unloaded = 32'hFFFF_FFFF;

  localparam real RingHalfNs = 25.0;
  localparam real RingPhaseNs = 3.217;     // keeps ring edges off the clk grid
  localparam int HoldAfterCase = 1000;
  localparam int DrainBound = 600;
  localparam int ProgressLimit = 100000;
  localparam int RingReturnLimit = 1000;   // ring cycles, above the table initialization
  localparam logic [31:0] IdValue = 32'h5DFE_0106;
  localparam logic [15:0] SyncStart = 16'hFFFF;
  localparam logic [15:0] SyncEnd = 16'hFFFE;

  // Placement of a ring operation, ring.hex word 0 bits 30..28
  localparam int Held = 0;        // at the first symbol of its frame, output held until it returns
  localparam int Timed = 1;       // last byte a set number of cycles before the MODCOD of the next frame
  localparam int Following = 2;   // right after the operation before it
  localparam int Free = 3;        // at the first symbol of its frame, output running

  logic [31:0] meta_mem [0:7];
  logic [31:0] smp_mem [0:MaxSamples-1];
  logic [31:0] mc_mem [0:4*MaxFrames-1];
  logic [31:0] cr_mem [0:MaxSymbols-1];
  logic [31:0] ring_mem [0:6*MaxRingOps-1];
  logic [31:0] exp_mem [0:2*MaxSymbols-1];
  logic [31:0] ideal_mem [0:1023];
  logic [31:0] alt_mem [0:2*MaxRingOps+3*MaxSymbols-1];

  int sample_count;
  int frame_count;
  int ring_op_count;
  int symbol_count;
  int out_frame_count;
  int timed_count;

  // DUT
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic [9:0] smp_i = '0;
  logic [9:0] smp_q = '0;
  logic smp_sof = 1'b0;
  logic smp_eof = 1'b0;
  wire smp_ready;
  logic mc_valid = 1'b0;
  logic [4:0] mc_modcod = '0;
  wire [11:0] cr_phase_err;
  wire cr_strobe;
  logic cr_hold = 1'b0;
  logic cr_freeze = 1'b0;
  wire sym_valid;
  logic sym_ready = 1'b1;
  wire [15:0] sym_i;
  wire [15:0] sym_q;
  wire [4:0] sym_point;
  wire [4:0] sym_modcod;
  wire sym_first;
  wire sym_last;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  spey_dfe dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_i(smp_i),
    .smp_q(smp_q),
    .smp_sof(smp_sof),
    .smp_eof(smp_eof),
    .mc_valid(mc_valid),
    .mc_modcod(mc_modcod),
    .cr_phase_err(cr_phase_err),
    .cr_strobe(cr_strobe),
    .cr_hold(cr_hold),
    .cr_freeze(cr_freeze),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_point(sym_point),
    .sym_modcod(sym_modcod),
    .sym_first(sym_first),
    .sym_last(sym_last),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN OPTIONS
  string test_name = "";
  string case_name = "";
  real period_ns = 7.14;
  real reset_ns = 200.0;
  int unsigned seed = 0;
  bit has_seed = 1'b0;
  bit smp_stalls = 1'b0;
  bit sym_stalls = 1'b0;
  bit long_sym_stalls = 1'b0;

  // RANDOM SOURCE
  int unsigned rng_state = 32'h1234_5679;

  function automatic int unsigned rand_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) return low;
    return low + int'(rand_word() % (high - low + 1));
  endfunction

  // ERROR REPORTING
  int error_count = 0;
  bit finishing = 1'b0;

  task automatic finish_run();
    if (finishing) wait (1'b0);
    finishing = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors, test %s)", error_count, test_name);
    $finish;
    // The calling process would run on after $finish in this simulator, so it is parked here.
    wait (1'b0);
  endtask

  function automatic void report(string text);
    if (finishing) return;
    error_count++;
    if (error_count <= 10) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  always @(posedge clk) if (error_count >= 10 && !finishing) finish_run();

  // CLOCKS
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns < 1.0 || period_ns > 1000.0) period_ns = 7.14;
    end
    if (4.0 * period_ns > reset_ns) reset_ns = 4.0 * period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RingPhaseNs);
    forever #(RingHalfNs) ring_clk = ~ring_clk;
  end

  function automatic bit near_edge(realtime at);
    real clk_phase;
    real ring_phase;
    clk_phase = at - $floor(at / (period_ns / 2.0)) * (period_ns / 2.0);
    ring_phase = (at - RingPhaseNs) - $floor((at - RingPhaseNs) / RingHalfNs) * RingHalfNs;
    return clk_phase < 0.1 || clk_phase > period_ns / 2.0 - 0.1 || ring_phase < 0.5 || ring_phase > RingHalfNs - 0.5;
  endfunction

  // Waits a random part of a ring period, chosen so that neither edge of a reset pulse lands on a clock edge.
  task automatic random_phase_delay();
    real offset;
    offset = 1.0;
    for (int attempt = 0; attempt < 50; attempt++) begin
      offset = 1.0 + real'(rand_range(0, 47000)) / 1000.0;
      if (!near_edge($realtime + offset) && !near_edge($realtime + offset + reset_ns)) break;
    end
    #(offset);
  endtask

  // CASE LOADING
  int header_end_frame [0:MaxSamples-1];
  int closing_frame [0:MaxSamples-1];
  int header_end_sample [0:MaxFrames-1];
  int release_delay [0:MaxFrames-1];
  int out_frame_first [0:MaxFrames-1];
  int out_frame_length [0:MaxFrames-1];
  int out_frame_source [0:MaxFrames-1];
  int frame_of_symbol [0:MaxSymbols-1];
  bit drain_mapping_ok = 1'b0;

  function automatic bit file_word_loaded(logic [31:0] word);
    return word !== Unloaded;
  endfunction

  task automatic load_case();
    string base;
    int frame;
    int position;
    bit in_frame;
    int released;

    base = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 8; i++) meta_mem[i] = Unloaded;
    for (int i = 0; i < MaxSamples; i++) smp_mem[i] = Unloaded;
    for (int i = 0; i < 4 * MaxFrames; i++) mc_mem[i] = Unloaded;
    for (int i = 0; i < MaxSymbols; i++) cr_mem[i] = Unloaded;
    for (int i = 0; i < 6 * MaxRingOps; i++) ring_mem[i] = Unloaded;
    for (int i = 0; i < 2 * MaxSymbols; i++) exp_mem[i] = Unloaded;
    for (int i = 0; i < 1024; i++) ideal_mem[i] = Unloaded;
    for (int i = 0; i < 2 * MaxRingOps + 3 * MaxSymbols; i++) alt_mem[i] = 32'h0;

    $readmemh({base, "meta.hex"}, meta_mem);
    for (int i = 0; i < 5; i++) begin
      if (!file_word_loaded(meta_mem[i])) begin
        report($sformatf("%smeta.hex is missing or short", base));
        finish_run();
      end
    end
    sample_count = int'(meta_mem[0]);
    frame_count = int'(meta_mem[1]);
    ring_op_count = int'(meta_mem[2]);
    symbol_count = int'(meta_mem[3]);
    out_frame_count = int'(meta_mem[4]);
    timed_count = file_word_loaded(meta_mem[5]) ? int'(meta_mem[5]) : 0;
    if (sample_count < 1 || sample_count > MaxSamples || frame_count > MaxFrames || ring_op_count > MaxRingOps ||
        symbol_count > MaxSymbols || out_frame_count > MaxFrames) begin
      report($sformatf("%smeta.hex sizes out of range: %0d samples, %0d frames, %0d ring operations, %0d symbols, %0d frames out",
                       base, sample_count, frame_count, ring_op_count, symbol_count, out_frame_count));
      finish_run();
    end

    $readmemh({base, "smp.hex"}, smp_mem);
    if (!file_word_loaded(smp_mem[sample_count - 1])) report($sformatf("%ssmp.hex holds fewer than %0d samples", base, sample_count));
    if (frame_count > 0) begin
      $readmemh({base, "mc.hex"}, mc_mem);
      if (!file_word_loaded(mc_mem[4 * frame_count - 1])) report($sformatf("%smc.hex holds fewer than %0d frames", base, frame_count));
    end
    if (symbol_count > 0) begin
      $readmemh({base, "cr.hex"}, cr_mem);
      if (!file_word_loaded(cr_mem[symbol_count - 1])) report($sformatf("%scr.hex holds fewer than %0d symbols", base, symbol_count));
      $readmemh({base, "exp.hex"}, exp_mem);
      if (!file_word_loaded(exp_mem[2 * symbol_count - 2])) report($sformatf("%sexp.hex holds fewer than %0d symbols", base, symbol_count));
    end
    if (ring_op_count > 0) begin
      $readmemh({base, "ring.hex"}, ring_mem);
      if (!file_word_loaded(ring_mem[6 * ring_op_count - 6])) report($sformatf("%sring.hex holds fewer than %0d operations", base, ring_op_count));
    end
    if (timed_count > 0) begin
      $readmemh({base, "alt.hex"}, alt_mem);
      if (!file_word_loaded(alt_mem[2 * ring_op_count + 3 * symbol_count - 1])) report($sformatf("%salt.hex is missing or short", base));
    end
    $readmemh("tests/cases/ideal.hex", ideal_mem);
    if (!file_word_loaded(ideal_mem[1023]) && !file_word_loaded(ideal_mem[0])) report("tests/cases/ideal.hex is missing");

    // Frame structure of the link
    frame = -1;
    position = 0;
    in_frame = 1'b0;
    for (int k = 0; k < MaxFrames; k++) header_end_sample[k] = -1;
    for (int i = 0; i < sample_count; i++) begin
      header_end_frame[i] = -1;
      closing_frame[i] = -1;
      if (smp_mem[i][21]) begin
        if (in_frame) closing_frame[i] = frame;
        frame++;
        position = 0;
        in_frame = 1'b1;
      end else if (in_frame) begin
        position++;
      end
      if (in_frame && position == 179 && frame < MaxFrames) begin
        header_end_frame[i] = frame;
        header_end_sample[frame] = i;
      end
      if (in_frame && smp_mem[i][20]) begin
        closing_frame[i] = frame;
        in_frame = 1'b0;
      end
    end
    if (frame + 1 != frame_count) report($sformatf("smp.hex has %0d frames, meta.hex says %0d", frame + 1, frame_count));

    // Frames expected to be released, from the pairing rule
    released = 0;
    for (int k = 0; k < frame_count && k < MaxFrames; k++) begin
      release_delay[k] = -1;
      if (header_end_sample[k] < 0 || smp_mem[header_end_sample[k]][20]) continue;
      for (int e = 0; e < 4; e++) begin
        logic [31:0] word;
        int delay;
        word = mc_mem[4 * k + e];
        delay = int'(word[20:5]);
        if (!word[31] || delay < 1 || delay > 320) continue;
        if (word[4:0] >= 5'd1 && word[4:0] <= 5'd28) begin
          release_delay[k] = delay;
          if (released < MaxFrames) out_frame_source[released] = k;
          released++;
        end
        break;
      end
    end
    drain_mapping_ok = released == out_frame_count;
    load_placed_ops();

    // Output frames in the expected data
    begin
      int frames_seen;
      frames_seen = 0;
      for (int n = 0; n < symbol_count; n++) begin
        if (exp_mem[2 * n][31]) begin
          if (frames_seen < MaxFrames) begin
            out_frame_first[frames_seen] = n;
            out_frame_length[frames_seen] = 0;
          end
          frames_seen++;
        end
        frame_of_symbol[n] = frames_seen - 1;
        if (frames_seen > 0 && frames_seen <= MaxFrames) out_frame_length[frames_seen - 1]++;
      end
      if (frames_seen != out_frame_count) report($sformatf("exp.hex has %0d output frames, meta.hex says %0d", frames_seen, out_frame_count));
    end

    $display("case %s: %0d samples, %0d frames in, %0d frames out, %0d symbols, %0d ring operations",
             case_name, sample_count, frame_count, out_frame_count, symbol_count, ring_op_count);
  endtask

  // PASS STATE
  bit pass_on = 1'b0;          // scoreboard armed
  bit drive_on = 1'b0;         // link drivers running
  bit direct_on = 1'b0;        // link driven by a task of its own
  int pass_epoch = 0;
  longint cycle = 0;
  realtime last_clk_edge = 0.0;
  longint last_progress = 0;
  bit checks_on = 1'b0;
  bit ring_checks_on = 1'b0;

  int smp_index = 0;
  int smp_wait = -1;
  bit smp_offered = 1'b0;
  bit smp_taken = 1'b0;
  bit smp_predicted = 1'b0;
  bit stray_offered = 1'b0;
  longint stray_start_cycle = 0;
  longint stray_taken_cycle = 0;
  longint first_sample_cycle = -1;
  longint stall_cycles = 0;

  longint mc_queue_cycle [0:63];
  logic [4:0] mc_queue_code [0:63];
  int mc_queue_head = 0;
  int mc_queue_tail = 0;
  longint last_mc_cycle = -1000;
  longint header_end_cycle [0:MaxFrames-1];
  longint close_cycle [0:MaxFrames-1];

  int sym_count = 0;
  int strobe_count = 0;
  longint out_first_cycle [0:MaxFrames-1];
  longint out_last_cycle [0:MaxFrames-1];
  longint last_sym_cycle = 0;
  bit check_spacing = 1'b0;
  int spacing_errors = 0;

  bit sync_hold = 1'b0;
  bit sync_request = 1'b0;
  int sync_frame = 0;
  int sync_epoch = 0;
  int sym_stall_left = 0;

  int free_queue [0:MaxFrames-1];
  int free_head = 0;
  int free_tail = 0;

  task automatic abort_pass();
    pass_on = 1'b0;
    drive_on = 1'b0;
    pass_epoch++;
    smp_valid = 1'b0;
    smp_offered = 1'b0;
    mc_valid = 1'b0;
    mc_queue_head = 0;
    mc_queue_tail = 0;
    sync_hold = 1'b0;
    sync_request = 1'b0;
  endtask

  // SAMPLE AND MODCOD DRIVER
  function automatic int sample_stall();
    if (!smp_stalls) return 0;
    if (rand_range(0, 499) == 0) return rand_range(20, 300);
    if (rand_range(0, 5) == 0) return rand_range(1, 6);
    return 0;
  endfunction

  function automatic bit header_may_end();
    return mc_queue_head == mc_queue_tail && cycle + 1 >= last_mc_cycle + 2;
  endfunction

  task automatic schedule_modcods(int frame, longint end_cycle);
    header_end_cycle[frame] = end_cycle;
    for (int e = 0; e < 4; e++) begin
      logic [31:0] word;
      word = mc_mem[4 * frame + e];
      if (!word[31]) continue;
      if (mc_queue_tail - mc_queue_head >= 64) begin
        report("MODCOD queue overflow in the testbench");
        break;
      end
      mc_queue_cycle[mc_queue_tail % 64] = end_cycle + longint'(word[20:5]);
      mc_queue_code[mc_queue_tail % 64] = word[4:0];
      if (mc_queue_tail != mc_queue_head && mc_queue_cycle[mc_queue_tail % 64] <= mc_queue_cycle[(mc_queue_tail - 1) % 64])
        report($sformatf("mc.hex: frame %0d has MODCOD events out of order", frame));
      mc_queue_tail++;
    end
  endtask

  always @(negedge clk) begin
    logic [31:0] word;

    // Demapper readiness
    if (sym_stall_left > 0) begin
      sym_stall_left--;
    end else if (sym_stalls) begin
      if (long_sym_stalls && rand_range(0, 399) == 0) sym_stall_left = rand_range(200, 700);
      else if (rand_range(0, 9) == 0) sym_stall_left = rand_range(1, 10);
    end
    sym_ready = !sync_hold && sym_stall_left == 0;

    // Carrier port inputs
    if (cr_strobe && strobe_count < symbol_count && pass_on) begin
      cr_hold = cr_mem[strobe_count][0];
      cr_freeze = cr_mem[strobe_count][1];
    end else begin
      cr_hold = rand_word() % 2 == 1;
      cr_freeze = rand_word() % 2 == 1;
    end

    // Sample link
    if (smp_taken) begin
      if (stray_offered) begin
        stray_offered = 1'b0;
        stray_taken_cycle = cycle;
      end else if (smp_offered) begin
        smp_offered = 1'b0;
        smp_index++;
        smp_wait = -1;
      end
      smp_taken = 1'b0;
    end
    if (drive_on && rst_n && !smp_offered && smp_index < sample_count) begin
      if (smp_wait < 0) smp_wait = int'(smp_mem[smp_index][31:24]) + sample_stall();
      if (smp_wait > 0) smp_wait--;
      else if (header_end_frame[smp_index] < 0 || header_may_end()) begin
        if (header_end_frame[smp_index] >= 0 && timed_unplanned(header_end_frame[smp_index])) smp_wait = plan_timed(header_end_frame[smp_index]);
        else smp_offered = 1'b1;
      end
    end
    if (stray_offered) begin
      smp_valid = 1'b1;
    end else if (smp_offered) begin
      word = smp_mem[smp_index];
      smp_valid = 1'b1;
      smp_sof = word[21];
      smp_eof = word[20];
      smp_i = word[19:10];
      smp_q = word[9:0];
    end else if (!direct_on) begin
      word = rand_word();
      smp_valid = 1'b0;
      smp_sof = word[21];
      smp_eof = word[20];
      smp_i = word[19:10];
      smp_q = word[9:0];
    end

    // A MODCOD at delay 0 shares the edge that takes sample 179, so acceptance is predicted once the link settles.
    #0.01;
    smp_predicted = smp_valid && smp_ready && rst_n;
    if (drive_on && smp_offered && smp_predicted && header_end_frame[smp_index] >= 0)
      schedule_modcods(header_end_frame[smp_index], cycle + 1);
    if (drive_on && mc_queue_head != mc_queue_tail && mc_queue_cycle[mc_queue_head % 64] < cycle + 1) begin
      report($sformatf("MODCOD event for cycle %0d missed by the testbench", mc_queue_cycle[mc_queue_head % 64]));
      mc_queue_head++;
    end
    if (drive_on && mc_queue_head != mc_queue_tail && mc_queue_cycle[mc_queue_head % 64] == cycle + 1) begin
      mc_valid = 1'b1;
      mc_modcod = mc_queue_code[mc_queue_head % 64];
      last_mc_cycle = cycle + 1;
      mc_queue_head++;
    end else if (!direct_on) begin
      mc_valid = 1'b0;
      mc_modcod = 5'(rand_word());
    end
  end

  // CLK MONITOR AND SCOREBOARD
  logic prev_strobe = 1'b0;
  logic prev_hold_valid = 1'b0;
  logic [43:0] prev_sym_data = '0;
  logic [11:0] prev_phase_err = '0;
  logic prev_in_reset = 1'b1;

  function automatic string symbol_place(int n);
    int frame;
    frame = frame_of_symbol[n];
    if (frame < 0) return $sformatf("symbol %0d (before the first frame)", n);
    return $sformatf("symbol %0d (output frame %0d, symbol %0d of %0d)", n, frame, n - out_frame_first[frame], out_frame_length[frame]);
  endfunction

  task automatic check_symbol();
    logic [31:0] w0;
    logic [31:0] w1;
    string diff;
    bit consistent;
    int n;
    n = sym_count;
    last_progress = cycle;
    if (n >= symbol_count) begin
      report($sformatf("symbol %0d beyond the %0d expected (i %h q %h point %0d modcod %0d first %0d last %0d)",
                       n, symbol_count, sym_i, sym_q, sym_point, sym_modcod, sym_first, sym_last));
      sym_count++;
      return;
    end
    w0 = exp_mem[2 * n];
    w1 = exp_mem[2 * n + 1];
    consistent = judge_symbol(n, w0, w1);
    diff = "";
    if (sym_i !== w1[31:16]) diff = {diff, $sformatf(" sym_i %h/%h", sym_i, w1[31:16])};
    if (sym_q !== w1[15:0]) diff = {diff, $sformatf(" sym_q %h/%h", sym_q, w1[15:0])};
    if (sym_point !== w0[24:20]) diff = {diff, $sformatf(" sym_point %0d/%0d", sym_point, w0[24:20])};
    if (sym_modcod !== w0[29:25]) diff = {diff, $sformatf(" sym_modcod %0d/%0d", sym_modcod, w0[29:25])};
    if (sym_first !== w0[31]) diff = {diff, $sformatf(" sym_first %0d/%0d", sym_first, w0[31])};
    if (sym_last !== w0[30]) diff = {diff, $sformatf(" sym_last %0d/%0d", sym_last, w0[30])};
    if (diff != "" && consistent) begin
      report($sformatf("%s, got/expected:%s", symbol_place(n), diff));
    end
    if (w0[31]) begin
      int frame;
      frame = frame_of_symbol[n];
      out_first_cycle[frame] = cycle;
      if (free_ops_at(frame) > 0) begin
        free_queue[free_tail % MaxFrames] = frame;
        free_tail++;
      end
      if (sync_ops_at(frame) > 0) begin
        sync_hold = 1'b1;
        sync_frame = frame;
        sync_epoch = pass_epoch;
        sync_request = 1'b1;
      end
    end
    if (w0[30] && frame_of_symbol[n] >= 0) out_last_cycle[frame_of_symbol[n]] = cycle;
    if (check_spacing && !w0[31] && cycle - last_sym_cycle != 2) begin
      spacing_errors++;
      if (spacing_errors == 1) report($sformatf("%s left %0d cycles after the one before, not 2", symbol_place(n), cycle - last_sym_cycle));
    end
    last_sym_cycle = cycle;
    sym_count++;
  endtask

  task automatic check_strobe();
    logic [11:0] expected;
    if (strobe_count >= symbol_count) begin
      report($sformatf("cr_strobe %0d beyond the %0d expected", strobe_count, symbol_count));
    end else begin
      expected = judge_phase(strobe_count, cr_phase_err);
      if (cr_phase_err !== expected) begin
        report($sformatf("%s, cr_phase_err got/expected %h/%h", symbol_place(strobe_count), cr_phase_err, expected));
      end
    end
    strobe_count++;
  endtask

  always @(posedge clk) begin
    cycle++;
    last_clk_edge = $realtime;

    // Assertions
    if (checks_on) begin
      if (!rst_n) begin
        if (smp_ready !== 1'b0) report("smp_ready not low while rst_n is low");
        if (sym_valid !== 1'b0) report("sym_valid not low while rst_n is low");
        if (cr_strobe !== 1'b0) report("cr_strobe not low while rst_n is low");
      end else begin
        if ($isunknown({smp_ready, sym_valid, cr_strobe})) report("unknown value on smp_ready, sym_valid or cr_strobe");
        if (cr_strobe && prev_strobe) report("cr_strobe high for two cycles in a row");
        if (!sym_valid && {sym_i, sym_q, sym_point, sym_modcod, sym_first, sym_last} !== '0)
          report("sym_* not 0 while sym_valid is low");
        if (!prev_in_reset) begin
          if (prev_hold_valid && (!sym_valid || {sym_i, sym_q, sym_point, sym_modcod, sym_first, sym_last} !== prev_sym_data))
            report($sformatf("sym_* changed while sym_valid was high and sym_ready low (next symbol %0d)", sym_count));
          if (!cr_strobe && cr_phase_err !== prev_phase_err)
            report($sformatf("cr_phase_err changed outside a strobe cycle (after strobe %0d)", strobe_count));
        end
      end
    end
    prev_strobe = cr_strobe;
    prev_hold_valid = sym_valid && !sym_ready;
    prev_sym_data = {sym_i, sym_q, sym_point, sym_modcod, sym_first, sym_last};
    prev_phase_err = cr_phase_err;
    prev_in_reset = !rst_n;

    // Sample link
    if (rst_n && smp_valid && smp_ready) begin
      smp_taken = 1'b1;
      last_progress = cycle;
      if (!smp_predicted) report("smp_ready rose after the link settled");
      if (smp_offered && drive_on) begin
        if (first_sample_cycle < 0) first_sample_cycle = cycle;
        if (closing_frame[smp_index] >= 0) close_cycle[closing_frame[smp_index]] = cycle;
      end
    end else if (smp_predicted) begin
      if (rst_n) report("smp_ready fell after the link settled");
    end
    if (rst_n && smp_valid && !smp_ready && drive_on && smp_offered && first_sample_cycle >= 0) stall_cycles++;

    // Soft symbols and strobes
    if (rst_n && pass_on && sym_valid && sym_ready) check_symbol();
    else if (rst_n && !pass_on && checks_on && sym_valid && sym_ready) report("soft symbol outside a pass of the case");
    if (rst_n && pass_on && cr_strobe) check_strobe();
    else if (rst_n && !pass_on && checks_on && cr_strobe) report("cr_strobe outside a pass of the case");

    // Watchdog
    if (cycle - last_progress > longint'(ProgressLimit) && !finishing) begin
      report($sformatf("watchdog: no transfer for %0d cycles (%0d of %0d samples, %0d of %0d symbols)",
                       ProgressLimit, smp_index, sample_count, sym_count, symbol_count));
      finish_run();
    end
  end

  always @(negedge clk) begin
    if (checks_on && !rst_n) begin
      if (smp_ready !== 1'b0) report("smp_ready not low while rst_n is low");
      if (sym_valid !== 1'b0) report("sym_valid not low while rst_n is low");
    end
  end

  // RING MASTER
  bit ring_busy = 1'b0;
  int ring_reset_epoch = 0;
  int ring_rx_count = 0;
  int ring_outstanding = 0;
  int ring_rx_bytes = 0;
  logic [63:0] ring_rx_shift = '0;
  logic [63:0] ring_rx_packet = '0;
  longint ring_cycle = 0;
  realtime last_ring_edge = 0.0;

  always @(negedge ring_rst_n) begin
    ring_reset_epoch++;
    ring_in_valid = 1'b0;
    ring_outstanding = 0;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    last_ring_edge = $realtime;
    if (!ring_rst_n) begin
      if (ring_checks_on && ring_out_valid !== 1'b0) report("ring_out_valid not low while ring_rst_n is low");
      ring_rx_bytes = 0;
    end else begin
      if (ring_checks_on && $isunknown(ring_out_valid)) report("unknown value on ring_out_valid");
      if (ring_checks_on && ring_out_valid === 1'b0 && ring_out_data !== 8'd0) report("ring_out_data not 0 while ring_out_valid is low");
      if (ring_out_valid === 1'b1) begin
        ring_rx_shift = {ring_rx_shift[55:0], ring_out_data};
        ring_rx_bytes++;
        last_progress = cycle;
        if (ring_rx_bytes == 8) begin
          ring_rx_bytes = 0;
          ring_rx_packet = ring_rx_shift;
          if (ring_outstanding == 0) report($sformatf("ring_out packet %h with no packet outstanding", ring_rx_shift));
          else ring_outstanding--;
          ring_rx_count++;
        end
      end else if (ring_rx_bytes != 0) begin
        report($sformatf("ring_out_valid high for %0d cycles, not 8", ring_rx_bytes));
        ring_rx_bytes = 0;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checks_on && !ring_rst_n && ring_out_valid !== 1'b0) report("ring_out_valid not low while ring_rst_n is low");
  end

  function automatic logic [63:0] ring_packet(bit write, logic [5:0] node, logic [15:0] address, logic [31:0] data);
    return {write, 1'b0, node, address, data, 8'h00};
  endfunction

  task automatic ring_lock();
    while (ring_busy) @(posedge ring_clk);
    ring_busy = 1'b1;
  endtask

  task automatic ring_unlock();
    ring_busy = 1'b0;
  endtask

  // Byte 0 goes out at once, so a caller that starts between edges gets the next ring_clk edge.
  task automatic ring_send(input logic [63:0] packet, output bit sent);
    int epoch;
    epoch = ring_reset_epoch;
    sent = 1'b0;
    ring_outstanding++;
    for (int b = 0; b < 8; b++) begin
      if (b > 0) @(negedge ring_clk);
      if (ring_reset_epoch != epoch || !ring_rst_n) break;
      ring_in_valid = 1'b1;
      ring_in_data = packet[63 - 8 * b -: 8];
      @(posedge ring_clk);
      last_progress = cycle;
      if (ring_reset_epoch != epoch) break;
      if (b == 7) sent = 1'b1;
    end
    if (ring_rst_n && ring_reset_epoch == epoch) @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 8'(rand_word());
  endtask

  task automatic ring_wait_return(input int count_before, input int epoch, output logic [63:0] answer, output bit returned);
    int waited;
    waited = 0;
    returned = 1'b0;
    answer = '0;
    while (ring_rx_count == count_before && ring_reset_epoch == epoch && waited < RingReturnLimit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_rx_count != count_before) begin
      returned = 1'b1;
      answer = ring_rx_packet;
    end else if (ring_reset_epoch == epoch) begin
      report($sformatf("ring packet not returned within %0d ring cycles", RingReturnLimit));
    end
  endtask

  // Sends one packet and waits for it on ring_out. The caller holds the ring.
  task automatic ring_exchange(input logic [63:0] packet, input bit at_once, output logic [63:0] answer, output bit returned);
    int count_before;
    int epoch;
    bit sent;
    if (!at_once) @(negedge ring_clk);
    count_before = ring_rx_count;
    epoch = ring_reset_epoch;
    ring_send(packet, sent);
    if (!sent) begin
      returned = 1'b0;
      answer = '0;
      return;
    end
    ring_wait_return(count_before, epoch, answer, returned);
  endtask

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output logic [7:0] status);
    logic [63:0] answer;
    bit returned;
    ring_lock();
    ring_exchange(ring_packet(write, 6'd1, address, data), 1'b0, answer, returned);
    ring_unlock();
    read_data = answer[39:8];
    status = returned ? answer[7:0] : 8'hFF;
    if (returned && answer[63:40] !== {write, 1'b0, 6'd1, address})
      report($sformatf("ring packet header came back as %h, sent %h", answer[63:40], {write, 1'b0, 6'd1, address}));
  endtask

  function automatic int sync_ops_at(int frame);
    int count;
    count = 0;
    for (int op = 0; op < ring_op_count; op++)
      if (ring_mem[6 * op][31] && ring_mem[6 * op][15:0] == frame[15:0] && op_mode(op) == Held) count++;
    return count;
  endfunction

  // Runs every operation of ring.hex that belongs to one sync point, in file order.
  task automatic run_ring_ops(input logic [15:0] sync_point, input int epoch);
    logic [63:0] packet;
    logic [63:0] answer;
    logic [31:0] mask;
    logic [7:0] status_mask;
    bit returned;
    for (int op = 0; op < ring_op_count; op++) begin
      if (!ring_mem[6 * op][31] || ring_mem[6 * op][15:0] != sync_point || op_mode(op) != Held) continue;
      ring_lock();
      if (epoch != pass_epoch) begin
        ring_unlock();
        return;
      end
      packet = {ring_mem[6 * op + 1][31], 1'b0, ring_mem[6 * op + 1][29:24], ring_mem[6 * op + 1][15:0], ring_mem[6 * op + 2], 8'h00};
      ring_exchange(packet, 1'b0, answer, returned);
      ring_unlock();
      if (epoch != pass_epoch) return;
      if (!returned) begin
        report($sformatf("ring operation %0d (sync %h, register %h) lost", op, sync_point, packet[55:40]));
        continue;
      end
      mask = ring_mem[6 * op + 4];
      status_mask = ring_mem[6 * op + 5][15:8];
      if (answer[63:40] !== packet[63:40])
        report($sformatf("ring operation %0d: header came back as %h, sent %h", op, answer[63:40], packet[63:40]));
      if ((answer[39:8] & mask) !== (ring_mem[6 * op + 3] & mask))
        report($sformatf("ring operation %0d (sync %h, node %0d, register %h): data got/expected %h/%h mask %h",
                         op, sync_point, packet[61:56], packet[55:40], answer[39:8], ring_mem[6 * op + 3], mask));
      if ((answer[7:0] & status_mask) !== (ring_mem[6 * op + 5][7:0] & status_mask))
        report($sformatf("ring operation %0d (sync %h, node %0d, register %h): status got/expected %h/%h mask %h",
                         op, sync_point, packet[61:56], packet[55:40], answer[7:0], ring_mem[6 * op + 5][7:0], status_mask));
    end
  endtask

  always begin
    wait (sync_request);
    sync_request = 1'b0;
    run_ring_ops(sync_frame[15:0], sync_epoch);
    if (sync_epoch == pass_epoch) sync_hold = 1'b0;
  end

  // PLACED RING OPERATIONS
  int free_ops [0:MaxFrames-1];            // by output frame
  int timed_op_of [0:MaxFrames-1];         // by input frame
  int trial_outcome [0:MaxRingOps-1];      // -1 open, 0 before the frame change, 1 after it
  string trial_witness [0:MaxRingOps-1];
  bit placed_done [0:MaxRingOps-1];
  bit timed_planned [0:MaxRingOps-1];
  longint timed_last_edge [0:MaxRingOps-1];
  longint timed_header_end [0:MaxRingOps-1];
  longint timed_byte_cycle [0:MaxRingOps-1];
  int timed_queue [0:MaxRingOps-1];
  int timed_head = 0;
  int timed_tail = 0;

  function automatic int op_mode(int op);
    return int'(ring_mem[6 * op][30:28]);
  endfunction

  function automatic int op_lead(int op);
    return int'(ring_mem[6 * op][25:16]);
  endfunction

  function automatic int op_frame(int op);
    return int'(ring_mem[6 * op][15:0]) + (op_mode(op) == Timed ? 1 : 0);
  endfunction

  function automatic int free_ops_at(int frame);
    return frame < MaxFrames ? free_ops[frame] : 0;
  endfunction

  function automatic logic [63:0] placed_packet(int op);
    return ring_packet(ring_mem[6 * op + 1][31], ring_mem[6 * op + 1][29:24], ring_mem[6 * op + 1][15:0], ring_mem[6 * op + 2]);
  endfunction

  function automatic string op_name(int op);
    string kind;
    kind = ring_mem[6 * op + 1][31] ? "write" : "read";
    return $sformatf("ring operation %0d (%s %h)", op, kind, ring_mem[6 * op + 1][15:0]);
  endfunction

  function automatic void load_placed_ops();
    for (int j = 0; j < MaxFrames; j++) begin
      free_ops[j] = 0;
      timed_op_of[j] = -1;
    end
    for (int op = 0; op < ring_op_count; op++) begin
      int frame;
      frame = op_frame(op);
      case (op_mode(op))
        Held: ;
        Free: begin
          if (frame < out_frame_count) free_ops[frame]++;
          else report($sformatf("%s: output frame %0d does not exist", op_name(op), frame));
        end
        Timed: begin
          if (frame >= out_frame_count || !drain_mapping_ok) begin
            report($sformatf("%s: output frame %0d does not exist", op_name(op), frame));
          end else begin
            if (timed_op_of[out_frame_source[frame]] >= 0) report($sformatf("%s: output frame %0d has a timed operation already", op_name(op), frame));
            timed_op_of[out_frame_source[frame]] = op;
          end
        end
        Following: if (op == 0 || op_mode(op - 1) != Timed && op_mode(op - 1) != Following)
          report($sformatf("%s follows no timed operation", op_name(op)));
        default: report($sformatf("%s: placement %0d unknown", op_name(op), op_mode(op)));
      endcase
    end
  endfunction

  function automatic void clear_placed_ops();
    for (int op = 0; op < ring_op_count; op++) begin
      trial_outcome[op] = -1;
      trial_witness[op] = "";
      placed_done[op] = 1'b0;
      timed_planned[op] = 1'b0;
      timed_byte_cycle[op] = -1;
    end
  endfunction

  // OUTCOMES OF TIMED OPERATIONS
  // A timed operation may land before or after its frame change. The first answer or symbol that tells the two
  // apart decides which, and every later one must agree.
  function automatic string side(int outcome);
    return outcome == 1 ? "after" : "before";
  endfunction

  function automatic void decide(int op, int outcome, string place);
    if (trial_outcome[op] < 0) begin
      trial_outcome[op] = outcome;
      trial_witness[op] = place;
    end else if (trial_outcome[op] != outcome) begin
      report($sformatf("%s fits %s landing %s the change of output frame %0d, but %s fits it landing %s",
                       place, op_name(op), side(outcome), op_frame(op), trial_witness[op], side(trial_outcome[op])));
    end
  endfunction

  function automatic bit symbol_fits(logic [31:0] w0, logic [31:0] w1);
    return {sym_i, sym_q} === w1 && sym_point === w0[24:20] && sym_modcod === w0[29:25] &&
           sym_first === w0[31] && sym_last === w0[30];
  endfunction

  // Returns 0 when the symbol contradicts an outcome already decided; w0 and w1 become the words of the outcome.
  function automatic bit judge_symbol(int n, inout logic [31:0] w0, inout logic [31:0] w1);
    int base;
    int op;
    bit fits_early;
    bit fits_late;
    base = 2 * ring_op_count + 3 * n;
    if (alt_mem[base] == 0) return 1'b1;
    op = int'(alt_mem[base]) - 1;
    fits_early = symbol_fits(w0, w1);
    fits_late = symbol_fits(alt_mem[base + 1], alt_mem[base + 2]);
    if (fits_early != fits_late) begin
      if (trial_outcome[op] >= 0 && trial_outcome[op] != int'(fits_late)) begin
        decide(op, int'(fits_late), symbol_place(n));
        return 1'b0;
      end
      decide(op, int'(fits_late), symbol_place(n));
    end
    if (trial_outcome[op] == 1) begin
      w0 = alt_mem[base + 1];
      w1 = alt_mem[base + 2];
    end
    return 1'b1;
  endfunction

  function automatic logic [11:0] judge_phase(int n, logic [11:0] phase);
    int base;
    int op;
    logic [11:0] early;
    logic [11:0] late;
    base = 2 * ring_op_count + 3 * n;
    early = exp_mem[2 * n][11:0];
    if (alt_mem[base] == 0) return early;
    op = int'(alt_mem[base]) - 1;
    late = alt_mem[base + 1][11:0];
    if ((phase === early) != (phase === late)) decide(op, int'(phase === late), $sformatf("cr_phase_err of %s", symbol_place(n)));
    return trial_outcome[op] == 1 ? late : early;
  endfunction

  function automatic void judge_placed(int op, logic [63:0] answer, bit returned);
    logic [31:0] mask;
    logic [31:0] data;
    logic [31:0] early;
    logic [31:0] late;
    logic [7:0] status_mask;
    placed_done[op] = 1'b1;
    if (!returned) begin
      report($sformatf("%s lost", op_name(op)));
      return;
    end
    if (answer[63:40] !== placed_packet(op)[63:40])
      report($sformatf("%s: header came back as %h", op_name(op), answer[63:40]));
    mask = ring_mem[6 * op + 4];
    status_mask = ring_mem[6 * op + 5][15:8];
    data = answer[39:8] & mask;
    early = ring_mem[6 * op + 3] & mask;
    if (alt_mem[2 * op] != 0) begin
      int trial;
      trial = int'(alt_mem[2 * op]) - 1;
      late = alt_mem[2 * op + 1] & mask;
      if ((data === early) != (data === late))
        decide(trial, int'(data === late), $sformatf("%s with data %h", op_name(op), data));
      else if (data !== early)
        report($sformatf("%s: data %h, expected %h with %s landing before the change of output frame %0d or %h after it",
                         op_name(op), data, early, op_name(trial), op_frame(trial), late));
    end else if (data !== early) begin
      report($sformatf("%s at output frame %0d: data got/expected %h/%h", op_name(op), op_frame(op), data, early));
    end
    if ((answer[7:0] & status_mask) !== (ring_mem[6 * op + 5][7:0] & status_mask))
      report($sformatf("%s: status got/expected %h/%h", op_name(op), answer[7:0], ring_mem[6 * op + 5][7:0]));
  endfunction

  // FREE AND TIMED OPERATIONS
  task automatic run_free_ops(input int frame, input int epoch);
    logic [63:0] answer;
    bit returned;
    for (int op = 0; op < ring_op_count; op++) begin
      if (op_mode(op) != Free || op_frame(op) != frame) continue;
      ring_lock();
      if (epoch != pass_epoch) begin
        ring_unlock();
        return;
      end
      ring_exchange(placed_packet(op), 1'b0, answer, returned);
      ring_unlock();
      judge_placed(op, answer, returned);
    end
  endtask

  always begin
    wait (free_head != free_tail);
    run_free_ops(free_queue[free_head % MaxFrames], pass_epoch);
    free_head++;
  end

  function automatic bit timed_unplanned(int frame);
    return frame < MaxFrames && timed_op_of[frame] >= 0 && !timed_planned[timed_op_of[frame]];
  endfunction

  // Called at the negedge before header sample 179 of the input frame would be offered. Returns the cycles by which
  // the sample is held, so that a ring edge falls exactly the operation's lead before the frame's MODCOD. The ring
  // period is 7.0028 clk periods, so one of eight successive holds always fits.
  function automatic int plan_timed(int frame);
    int op;
    op = timed_op_of[frame];
    timed_planned[op] = 1'b1;
    for (int step = 10; step < 200; step++) begin
      realtime at;
      longint byte_cycle;
      longint hold;
      at = last_ring_edge + real'(step) * 2.0 * RingHalfNs;
      byte_cycle = cycle + longint'($floor((at - last_clk_edge) / period_ns));
      hold = byte_cycle + longint'(op_lead(op)) - (cycle + 2 + longint'(release_delay[frame]));
      if (hold >= 0 && hold < 8) begin
        timed_last_edge[op] = ring_cycle + longint'(step);
        timed_header_end[op] = cycle + 2 + hold;
        timed_queue[timed_tail % MaxRingOps] = op;
        timed_tail++;
        return int'(hold);
      end
    end
    report($sformatf("%s: no ring edge falls %0d cycles before the MODCOD of output frame %0d", op_name(op), op_lead(op), op_frame(op)));
    return 0;
  endfunction

  task automatic send_timed(input int op, input int epoch);
    logic [63:0] answer;
    bit returned;
    wait (ring_cycle >= timed_last_edge[op] - 8 || epoch != pass_epoch);
    if (epoch != pass_epoch) return;
    if (ring_busy) report($sformatf("%s: ring still busy when its first byte was due", op_name(op)));
    ring_lock();
    fork
      ring_exchange(placed_packet(op), 1'b0, answer, returned);
      begin
        wait (ring_cycle >= timed_last_edge[op]);
        timed_byte_cycle[op] = cycle;
      end
    join
    judge_placed(op, answer, returned);
    for (int next = op + 1; next < ring_op_count && op_mode(next) == Following; next++) begin
      ring_exchange(placed_packet(next), 1'b0, answer, returned);
      judge_placed(next, answer, returned);
    end
    ring_unlock();
  endtask

  always begin
    wait (timed_head != timed_tail);
    send_timed(timed_queue[timed_head % MaxRingOps], pass_epoch);
    timed_head++;
  end

  task automatic check_placed_ops();
    for (int op = 0; op < ring_op_count; op++) begin
      int source;
      longint lead;
      if (op_mode(op) == Held) continue;
      if (!placed_done[op]) report($sformatf("%s at output frame %0d never ran", op_name(op), op_frame(op)));
      if (op_mode(op) != Timed || !placed_done[op]) continue;
      source = out_frame_source[op_frame(op)];
      lead = header_end_cycle[source] + longint'(release_delay[source]) - timed_byte_cycle[op];
      if (header_end_cycle[source] != timed_header_end[op])
        report($sformatf("%s: header of input frame %0d ended in cycle %0d, planned %0d", op_name(op), source, header_end_cycle[source], timed_header_end[op]));
      if (lead != longint'(op_lead(op)))
        report($sformatf("%s: last byte %0d cycles before the MODCOD, planned %0d", op_name(op), lead, op_lead(op)));
      if (trial_outcome[op] < 0)
        report($sformatf("%s: no answer or symbol told whether it landed before or after its frame change", op_name(op)));
      else
        $display("%s, last byte %0d cycles before the MODCOD of output frame %0d: %s the frame change (%s)",
                 op_name(op), lead, op_frame(op), side(trial_outcome[op]), trial_witness[op]);
    end
  endtask

  // PASS CONTROL
  task automatic wait_table_ready(input string after, output longint waited);
    longint start;
    start = cycle;
    while (smp_ready !== 1'b1 && cycle - start < 20000) @(posedge clk);
    if (smp_ready !== 1'b1) begin
      report($sformatf("smp_ready still low 20000 cycles after %s", after));
      finish_run();
    end
    waited = cycle - start;
    last_progress = cycle;
  endtask

  task automatic start_pass(output int epoch);
    smp_index = 0;
    smp_wait = -1;
    smp_offered = 1'b0;
    mc_queue_head = 0;
    mc_queue_tail = 0;
    last_mc_cycle = -1000;
    sym_count = 0;
    strobe_count = 0;
    sync_hold = 1'b0;
    sync_request = 1'b0;
    free_head = 0;
    free_tail = 0;
    timed_head = 0;
    timed_tail = 0;
    first_sample_cycle = -1;
    stall_cycles = 0;
    for (int j = 0; j < MaxFrames; j++) begin
      out_first_cycle[j] = -1;
      out_last_cycle[j] = -1;
      header_end_cycle[j] = -1;
      close_cycle[j] = -1;
    end
    clear_placed_ops();
    pass_epoch++;
    epoch = pass_epoch;
    pass_on = 1'b1;
    run_ring_ops(SyncStart, epoch);
    @(posedge clk);
    if (epoch == pass_epoch) drive_on = 1'b1;
  endtask

  task automatic finish_pass(input int epoch);
    wait ((sym_count >= symbol_count && smp_index >= sample_count) || epoch != pass_epoch);
    if (epoch != pass_epoch) return;
    repeat (HoldAfterCase) @(posedge clk);
    run_ring_ops(SyncEnd, epoch);
    repeat (20) @(posedge clk);
    if (epoch != pass_epoch) return;
    check_placed_ops();
    if (sym_count != symbol_count) report($sformatf("%0d soft symbols received, %0d expected", sym_count, symbol_count));
    if (strobe_count != sym_count) report($sformatf("%0d cr_strobe pulses for %0d soft symbols", strobe_count, sym_count));
    drive_on = 1'b0;
    pass_on = 1'b0;
    $display("pass done at cycle %0d: %0d symbols, %0d strobes, %0d sample stall cycles",
             cycle, sym_count, strobe_count, stall_cycles);
  endtask

  task automatic run_case();
    int epoch;
    start_pass(epoch);
    finish_pass(epoch);
  endtask

  // Throughput of a run with sym_ready high throughout
  task automatic report_throughput();
    real worst;
    real whole;
    int worst_frame;
    worst = 0.0;
    worst_frame = -1;
    for (int j = 0; j < out_frame_count; j++) begin
      real rate;
      if (out_frame_length[j] < 2 || out_first_cycle[j] < 0 || out_last_cycle[j] < 0) continue;
      rate = real'(out_last_cycle[j] - out_first_cycle[j]) / real'(out_frame_length[j] - 1);
      if (rate > worst) begin
        worst = rate;
        worst_frame = j;
      end
    end
    whole = sym_count > 0 ? real'(last_sym_cycle - first_sample_cycle) / real'(sym_count) : 0.0;
    $display("FIGURE cycles_per_symbol %0.3f", worst);
    $display("The worst frame is output frame %0d; the whole run took %0.3f cycles per output symbol.", worst_frame, whole);
    if (worst > 2.0) report($sformatf("output frame %0d took %0.3f cycles per symbol, above 2.0", worst_frame, worst));
  endtask

  task automatic check_drain();
    int worst;
    if (!drain_mapping_ok) begin
      report("drain check: output frames do not map onto the released input frames");
      return;
    end
    worst = -1000000;
    for (int j = 0; j < out_frame_count; j++) begin
      int source;
      longint start;
      longint delay;
      source = out_frame_source[j];
      start = close_cycle[source];
      if (header_end_cycle[source] + longint'(release_delay[source]) > start) start = header_end_cycle[source] + longint'(release_delay[source]);
      delay = out_last_cycle[j] - start;
      if (int'(delay) > worst) worst = int'(delay);
      if (out_last_cycle[j] < 0 || close_cycle[source] < 0) report($sformatf("drain check: output frame %0d never completed", j));
      else if (delay > longint'(DrainBound))
        report($sformatf("output frame %0d (input frame %0d): last symbol %0d cycles after smp_eof or MODCOD, bound %0d",
                         j, source, delay, DrainBound));
    end
    $display("drain: last symbol at most %0d cycles after smp_eof or MODCOD (bound %0d)", worst, DrainBound);
  endtask

  // RESETS
  task automatic power_on_reset();
    longint waited;
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    checks_on = 1'b1;
    repeat (3) @(posedge ring_clk);
    ring_checks_on = 1'b1;
    repeat (4) @(posedge ring_clk);
    #(11.3);
    ring_rst_n = 1'b1;
    #(17.9);
    rst_n = 1'b1;
    wait_table_ready("power-on reset", waited);
    $display("smp_ready high %0d cycles after power-on reset", waited);
  endtask

  // MODCODs and frame starts offered while rst_n is low must leave no trace. The traffic stops two cycles
  // before the release, so none of it meets the reset synchronizer.
  task automatic traffic_during_reset();
    realtime stop_at;
    stop_at = $realtime + reset_ns - 2.0 * period_ns;
    direct_on = 1'b1;
    while ($realtime + period_ns < stop_at) begin
      @(negedge clk);
      mc_valid = !mc_valid;
      mc_modcod = 5'(rand_range(1, 28));
      smp_valid = 1'b1;
      smp_sof = 1'b1;
      smp_eof = 1'b0;
      smp_i = 10'(rand_word());
      smp_q = 10'(rand_word());
    end
    @(negedge clk);
    mc_valid = 1'b0;
    smp_valid = 1'b0;
    smp_sof = 1'b0;
    direct_on = 1'b0;
  endtask

  // The link offers an out-of-frame sample from the first edge after rst_n rises, which must wait for the table.
  task automatic offer_stray_sample();
    stray_start_cycle = cycle;
    stray_offered = 1'b1;
    smp_valid = 1'b1;
    smp_sof = 1'b0;
    smp_eof = 1'b0;
    smp_i = 10'(rand_word());
    smp_q = 10'(rand_word());
  endtask

  task automatic wait_stray_taken();
    longint wait_start;
    longint delay;
    wait_start = cycle;
    while (stray_offered && cycle - wait_start < 20000) @(posedge clk);
    if (stray_offered) begin
      report("sample offered after reset never accepted");
      finish_run();
    end
    @(posedge clk);
    delay = stray_taken_cycle - stray_start_cycle;
    $display("sample offered at reset release accepted %0d cycles later", delay);
    if (delay < 256) report($sformatf("smp_ready high %0d cycles after rst_n rose, before the table can be initialized", delay));
    last_progress = cycle;
  endtask

  task automatic check_centroid(input int address, input logic [31:0] expected, input string when);
    logic [31:0] data;
    logic [7:0] status;
    ring_access(1'b0, 16'h8000 + address[15:0], rand_word(), data, status);
    if (status !== 8'h01) report($sformatf("CENTROID %0d read %s: status %h, expected 01", address, when, status));
    else if (data !== expected) report($sformatf("CENTROID %0d read %s: %h, expected %h", address, when, data, expected));
  endtask

  function automatic int first_out_modcod();
    return symbol_count > 0 ? int'(exp_mem[0][29:25]) : 1;
  endfunction

  // rst_n alone, asserted just before the last byte of a ring packet to node 1, so that the packet completes
  // with the clk side in reset and its return overlaps the release.
  task automatic reset_clk_during_packet();
    logic [63:0] answer;
    bit returned;
    int count_before;
    int epoch;
    bit sent;
    ring_lock();
    @(negedge ring_clk);
    count_before = ring_rx_count;
    epoch = ring_reset_epoch;
    fork
      ring_send(ring_packet(1'b0, 6'd1, 16'h0000, 32'h0), sent);
      begin
        repeat (7) @(posedge ring_clk);
        random_phase_delay();
        rst_n = 1'b0;
        abort_pass();
        $display("rst_n asserted at %0.3f ns, cycle %0d", $realtime, cycle);
        fork
          traffic_during_reset();
        join_none
        #(reset_ns);
        rst_n = 1'b1;
        offer_stray_sample();
      end
    join
    ring_wait_return(count_before, epoch, answer, returned);
    ring_unlock();
    if (!returned) report("ring packet sent during rst_n was lost");
    else if (answer[7:0] !== 8'h03 || answer[39:8] !== 32'h0)
      report($sformatf("ring read during rst_n returned data %h status %h, expected 0 and 03", answer[39:8], answer[7:0]));
  endtask

  // The read after rst_n waits for the table initialization; a second packet sent while it is held must be dropped.
  task automatic centroid_read_with_second_packet(input int address);
    logic [63:0] answer;
    bit returned;
    bit sent;
    int count_before;
    int epoch;
    ring_lock();
    @(negedge ring_clk);
    count_before = ring_rx_count;
    epoch = ring_reset_epoch;
    ring_send(ring_packet(1'b0, 6'd1, 16'h8000 + address[15:0], 32'h0), sent);
    repeat (20) @(posedge ring_clk);
    @(negedge ring_clk);
    if (ring_rx_count != count_before) begin
      report("CENTROID read after rst_n returned before the table can be initialized");
    end else begin
      ring_send(ring_packet(1'b0, 6'd1, 16'h0000, 32'h0), sent);
      ring_outstanding--;
    end
    ring_wait_return(count_before, epoch, answer, returned);
    repeat (100) @(posedge ring_clk);
    ring_unlock();
    if (!returned) report("CENTROID read after rst_n lost");
    else if (answer[63:40] !== {8'h01, 16'h8000 + address[15:0]} || answer[7:0] !== 8'h01 || answer[39:8] !== ideal_mem[address])
      report($sformatf("CENTROID %0d read after rst_n came back as %h, expected data %h status 01", address, answer, ideal_mem[address]));
    if (ring_rx_count != count_before + 1)
      report($sformatf("%0d packets came back after rst_n, expected 1: a packet sent while another is held must be dropped", ring_rx_count - count_before));
  endtask

  // rst_n at each ring cycle of a CENTROID write. An abandoned write answers 03 and leaves the ideal point.
  // One answered 01 either landed before the reset and was initialized away, or ran after it.
  task automatic clk_reset_sweep();
    int target;
    int neighbour [0:9];
    int point;
    int modcod;
    int length;
    int abandoned;
    int landed;
    longint waited;
    logic [31:0] value;
    logic [31:0] data;
    logic [7:0] status;

    modcod = 31;
    point = rand_range(0, 31);
    target = 32 * modcod + point;
    neighbour[0] = 32 * modcod + (point ^ 1);
    neighbour[1] = 32 * modcod + (point ^ 2);
    neighbour[2] = 32 * modcod + (point ^ 3);
    neighbour[3] = 32 * modcod + ((point + 4) % 32);
    neighbour[4] = 32 * modcod + ((point + 28) % 32);
    for (int b = 0; b < 5; b++) neighbour[5 + b] = 32 * (modcod ^ (1 << b)) + point;

    begin
      longint start;
      logic [63:0] answer;
      bit returned;
      ring_lock();
      @(negedge ring_clk);
      start = ring_cycle;
      ring_exchange(ring_packet(1'b1, 6'd1, 16'h8000 + target[15:0], 32'h0), 1'b1, answer, returned);
      length = int'(ring_cycle - start);
      ring_unlock();
    end

    abandoned = 0;
    landed = 0;
    for (int offset = 0; offset <= length + 1; offset++) begin
      logic [63:0] answer;
      bit returned;
      int count_before;
      bit sent;
      value = rand_word() | 32'h0001_0001;
      ring_lock();
      @(negedge ring_clk);
      count_before = ring_rx_count;
      fork
        ring_send(ring_packet(1'b1, 6'd1, 16'h8000 + target[15:0], value), sent);
        begin
          repeat (offset + 1) @(posedge ring_clk);
          random_phase_delay();
          rst_n = 1'b0;
          #(reset_ns);
          rst_n = 1'b1;
        end
      join
      ring_wait_return(count_before, ring_reset_epoch, answer, returned);
      ring_unlock();
      wait_table_ready($sformatf("rst_n at offset %0d", offset), waited);
      ring_access(1'b0, 16'h8000 + target[15:0], 32'h0, data, status);
      if (!returned) report($sformatf("rst_n sweep offset %0d: CENTROID write never returned", offset));
      else if (answer[7:0] === 8'h03) begin
        abandoned++;
        if (data !== ideal_mem[target]) report($sformatf("rst_n sweep offset %0d: abandoned write left %h, ideal %h", offset, data, ideal_mem[target]));
      end else if (answer[7:0] === 8'h01) begin
        if (data === value) landed++;
        else if (data !== ideal_mem[target]) report($sformatf("rst_n sweep offset %0d: CENTROID holds %h, neither %h nor ideal %h", offset, data, value, ideal_mem[target]));
      end else begin
        report($sformatf("rst_n sweep offset %0d: CENTROID write status %h", offset, answer[7:0]));
      end
      for (int k = 0; k < 10; k++) begin
        ring_access(1'b0, 16'h8000 + neighbour[k][15:0], 32'h0, data, status);
        if (status !== 8'h01 || data !== ideal_mem[neighbour[k]])
          report($sformatf("rst_n sweep offset %0d: neighbour CENTROID %0d reads %h status %h, ideal %h",
                           offset, neighbour[k], data, status, ideal_mem[neighbour[k]]));
      end
    end
    $display("rst_n sweep over %0d offsets of a %0d-cycle transfer: %0d abandoned, %0d written after the reset",
             length + 2, length, abandoned, landed);
  endtask

  // Slots of the frames written back before the reset in full, and one point of every MODCOD
  task automatic check_table_initialized(input int frames);
    for (int j = 0; j < frames; j++) begin
      int modcod;
      modcod = int'(exp_mem[2 * out_frame_first[j]][29:25]);
      for (int p = 0; p < 32; p++) check_centroid(32 * modcod + p, ideal_mem[32 * modcod + p], "after re-initialization");
    end
    for (int m = 0; m < 32; m++) check_centroid(32 * m + 7, ideal_mem[32 * m + 7], "after re-initialization");
  endtask

  // rst_n while the frame table holds two frames, the first paired and not yet read and the second in its header.
  // Random link stalls are off until the reset, because a long one lets the first frame be read out before the
  // second one's smp_sof.
  task automatic reset_with_two_frames();
    int second_sof;
    bit stalls;

    case_name = "reset_table";
    load_case();
    second_sof = -1;
    for (int i = 1; i < sample_count && second_sof < 0; i++) if (smp_mem[i][21]) second_sof = i;
    stalls = smp_stalls;
    smp_stalls = 1'b0;
    fork
      run_case();
    join_none
    wait (drive_on);
    wait (mc_queue_head > 0 && cycle > last_mc_cycle && smp_index > second_sof + 20);
    random_phase_delay();
    if (sym_count != 0 || smp_index > second_sof + 179)
      report($sformatf("reset aim missed: %0d symbols out, %0d samples of the second frame", sym_count, smp_index - second_sof));
    $display("rst_n with frame 0 paired and frame 1 at header sample %0d, %0d symbols out", smp_index - second_sof, sym_count);
    rst_n = 1'b0;
    abort_pass();
    fork
      traffic_during_reset();
    join_none
    #(reset_ns);
    rst_n = 1'b1;
    offer_stray_sample();
    smp_stalls = stalls;
    wait_stray_taken();
    run_case();
  endtask

  // The reset is aimed at a frame change, where write-back and copy-in use the table.
  task automatic scenario_reset_clk();
    int frame;
    int address;
    address = 32 * first_out_modcod();
    fork
      run_case();
    join_none
    frame = rand_range(1, out_frame_count > 3 ? 3 : out_frame_count - 1);
    wait (strobe_count >= out_frame_first[frame]);
    repeat (rand_range(0, 120)) @(posedge clk);
    wait (!sync_hold);
    $display("first pass: %0d symbols matched before rst_n, aimed at the start of output frame %0d", sym_count, frame);
    reset_clk_during_packet();
    centroid_read_with_second_packet(address);
    wait_stray_taken();
    check_table_initialized(frame);
    run_case();
    clk_reset_sweep();
    reset_with_two_frames();
  endtask

  task automatic scenario_reset_both();
    int trigger;
    int address;
    int offset;
    bit sent;
    address = 32 * first_out_modcod() + 3;
    fork
      run_case();
    join_none
    trigger = rand_range(0, symbol_count * 3 / 5);
    wait (sym_count >= trigger);
    repeat (rand_range(0, 400)) @(posedge clk);
    offset = rand_range(0, 26);
    ring_lock();
    @(negedge ring_clk);
    fork
      ring_send(ring_packet(1'b0, 6'd1, 16'h0000, 32'h0), sent);
      begin
        repeat (offset + 1) @(posedge ring_clk);
        random_phase_delay();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        abort_pass();
        fork
          traffic_during_reset();
        join_none
        #(reset_ns);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        offer_stray_sample();
      end
    join
    $display("rst_n and ring_rst_n %0d ring cycles into an ID read, after %0d symbols", offset, sym_count);
    begin
      logic [63:0] answer;
      bit returned;
      ring_exchange(ring_packet(1'b0, 6'd1, 16'h8000 + address[15:0], 32'h0), 1'b1, answer, returned);
      if (!returned) report("CENTROID read on the first ring edge after both resets lost");
      else if (answer[7:0] !== 8'h01 || answer[39:8] !== ideal_mem[address])
        report($sformatf("CENTROID %0d read after both resets: %h status %h, expected %h status 01",
                         address, answer[39:8], answer[7:0], ideal_mem[address]));
    end
    ring_unlock();
    wait_stray_taken();
    run_case();
  endtask

  // ring_rst_n alone, at a chosen ring cycle into a COUNT read. An ID read follows on the first edge after release.
  // The two packets differ, so a stale return of the first cannot pass for the second.
  task automatic reset_ring_during_read(input int offset);
    logic [63:0] answer;
    bit returned;
    bit sent;
    ring_lock();
    @(negedge ring_clk);
    fork
      ring_send(ring_packet(1'b0, 6'd1, 16'h0005, 32'h0), sent);
      begin
        repeat (offset + 1) @(posedge ring_clk);
        random_phase_delay();
        ring_rst_n = 1'b0;
        #(reset_ns);
        ring_rst_n = 1'b1;
      end
    join
    $display("ring_rst_n %0d ring cycles into a COUNT read, %0d symbols out", offset, sym_count);
    ring_exchange(ring_packet(1'b0, 6'd1, 16'h0000, 32'h0), 1'b1, answer, returned);
    ring_unlock();
    if (!returned) report("ID read on the first ring edge after ring_rst_n lost");
    else if (answer[7:0] !== 8'h01 || answer[39:8] !== IdValue)
      report($sformatf("ID read on the first ring edge after ring_rst_n: %h status %h", answer[39:8], answer[7:0]));
  endtask

  bit background_reads = 1'b0;

  task automatic background_id_reads();
    logic [31:0] data;
    logic [7:0] status;
    while (background_reads) begin
      repeat (rand_range(20, 200)) @(posedge ring_clk);
      if (!background_reads) break;
      ring_access(1'b0, 16'h0000, rand_word(), data, status);
      if (status !== 8'h01 || data !== IdValue) report($sformatf("ID read during traffic: %h status %h", data, status));
    end
  endtask

  // A CENTROID write of B over A, cut by ring_rst_n at each ring cycle of the transfer in turn.
  task automatic ring_reset_sweep();
    int target;
    int neighbour [0:9];
    logic [31:0] baseline [0:9];
    logic [31:0] value_a;
    logic [31:0] value_b;
    logic [31:0] data;
    logic [7:0] status;
    int length;
    int point;
    int modcod;
    int kept_a;
    int kept_b;

    modcod = 31;
    point = rand_range(0, 31);
    target = 32 * modcod + point;
    neighbour[0] = 32 * modcod + (point ^ 1);
    neighbour[1] = 32 * modcod + (point ^ 2);
    neighbour[2] = 32 * modcod + (point ^ 3);
    neighbour[3] = 32 * modcod + ((point + 4) % 32);
    neighbour[4] = 32 * modcod + ((point + 28) % 32);
    for (int b = 0; b < 5; b++) neighbour[5 + b] = 32 * (modcod ^ (1 << b)) + point;
    for (int k = 0; k < 10; k++) begin
      ring_access(1'b0, 16'h8000 + neighbour[k][15:0], 32'h0, baseline[k], status);
      if (status !== 8'h01) report($sformatf("CENTROID %0d read before the sweep: status %h", neighbour[k], status));
    end

    // Transfer length, from a write that runs undisturbed
    begin
      longint start;
      logic [63:0] answer;
      bit returned;
      ring_lock();
      @(negedge ring_clk);
      start = ring_cycle;
      ring_exchange(ring_packet(1'b1, 6'd1, 16'h8000 + target[15:0], 32'h0), 1'b1, answer, returned);
      length = int'(ring_cycle - start);
      ring_unlock();
      if (!returned) report("CENTROID write before the sweep lost");
    end

    kept_a = 0;
    kept_b = 0;
    for (int offset = 0; offset <= length + 1; offset++) begin
      logic [63:0] answer;
      bit returned;
      bit sent;
      logic [31:0] first_read;
      value_a = rand_word();
      value_b = ~value_a ^ (rand_word() & 32'h00FF_00FF);
      ring_access(1'b1, 16'h8000 + target[15:0], value_a, data, status);
      if (status !== 8'h01) report($sformatf("sweep offset %0d: CENTROID write of A, status %h", offset, status));

      ring_lock();
      @(negedge ring_clk);
      fork
        begin
          int count_before;
          int epoch;
          count_before = ring_rx_count;
          epoch = ring_reset_epoch;
          ring_send(ring_packet(1'b1, 6'd1, 16'h8000 + target[15:0], value_b), sent);
          if (sent) ring_wait_return(count_before, epoch, answer, returned);
        end
        begin
          repeat (offset + 1) @(posedge ring_clk);
          random_phase_delay();
          ring_rst_n = 1'b0;
          #(reset_ns);
          ring_rst_n = 1'b1;
        end
      join
      ring_exchange(ring_packet(1'b0, 6'd1, 16'h8000 + target[15:0], 32'h0), 1'b1, answer, returned);
      ring_unlock();
      first_read = answer[39:8];
      if (!returned || answer[7:0] !== 8'h01)
        report($sformatf("sweep offset %0d: read on the first edge after ring_rst_n, status %h", offset, answer[7:0]));
      else if (first_read !== value_a && first_read !== value_b)
        report($sformatf("sweep offset %0d: CENTROID %0d holds %h, neither A %h nor B %h", offset, target, first_read, value_a, value_b));
      if (first_read === value_a) kept_a++;
      if (first_read === value_b) kept_b++;
      for (int k = 0; k < 10; k++) begin
        ring_access(1'b0, 16'h8000 + neighbour[k][15:0], 32'h0, data, status);
        if (status !== 8'h01 || data !== baseline[k])
          report($sformatf("sweep offset %0d: neighbour CENTROID %0d reads %h status %h, expected %h",
                           offset, neighbour[k], data, status, baseline[k]));
      end
      ring_access(1'b0, 16'h8000 + target[15:0], 32'h0, data, status);
      if (data !== first_read) report($sformatf("sweep offset %0d: CENTROID %0d changed from %h to %h after the reset", offset, target, first_read, data));
    end
    $display("ring reset sweep over %0d offsets of a %0d-cycle transfer: A kept %0d times, B written %0d times",
             length + 2, length, kept_a, kept_b);
  endtask

  task automatic scenario_reset_ring();
    int trigger;
    background_reads = 1'b1;
    fork
      background_id_reads();
    join_none
    fork
      run_case();
    join_none
    trigger = symbol_count / 4 + rand_range(0, symbol_count / 8);
    wait (sym_count >= trigger);
    reset_ring_during_read(rand_range(0, 7));
    trigger = symbol_count / 2 + rand_range(0, symbol_count / 8);
    wait (sym_count >= trigger);
    reset_ring_during_read(rand_range(8, 24));
    wait (!pass_on);
    background_reads = 1'b0;
    repeat (300) @(posedge ring_clk);
    ring_reset_sweep();
  endtask

  // COUNT SATURATION
  task automatic direct_sample(input bit sof, input bit eof);
    @(negedge clk);
    smp_valid = 1'b1;
    smp_sof = sof;
    smp_eof = eof;
    smp_i = 10'(rand_word());
    smp_q = 10'(rand_word());
    do @(posedge clk); while (smp_ready !== 1'b1);
    @(negedge clk);
    smp_valid = 1'b0;
  endtask

  // Dropped MODCODs and frames that end inside the header cost a few cycles each, so both counters are run
  // past 255 after the case. The other two counters must not move.
  task automatic count_saturation();
    logic [31:0] count_start;
    logic [31:0] count_end;
    logic [7:0] status;
    ring_access(1'b0, 16'h0005, 32'h0, count_start, status);
    direct_on = 1'b1;
    for (int k = 0; k < 300; k++) begin
      @(negedge clk);
      mc_valid = 1'b1;
      mc_modcod = 5'(rand_word());
      @(negedge clk);
      mc_valid = 1'b0;
    end
    for (int k = 0; k < 260; k++) begin
      direct_sample(1'b1, 1'b0);
      direct_sample(1'b0, 1'b1);
      if (k % 16 == 0) direct_sample(1'b0, 1'b0);
    end
    repeat (50) @(posedge clk);
    direct_on = 1'b0;
    ring_access(1'b0, 16'h0005, 32'h0, count_end, status);
    if (status !== 8'h01 || count_end !== {8'd255, count_start[23:8], 8'd255})
      report($sformatf("COUNT after 300 dropped MODCODs and 260 malformed frames: %h status %h, expected %h",
                       count_end, status, {8'd255, count_start[23:8], 8'd255}));
    $display("COUNT %h after the case, %h after saturation", count_start, count_end);
  endtask

  // MAIN
  function automatic bit choose_case();
    case (test_name)
      "workload", "mixed", "frame_errors", "short_frames", "drain", "ring", "carrier", "backpressure",
      "frame_register", "slicer_rings": case_name = test_name;
      "reset_clk", "reset_ring", "reset_both": case_name = "mixed";
      default: return 1'b0;
    endcase
    check_spacing = test_name == "workload";
    // Random stalls would move the timed ring operations off their cycles.
    smp_stalls = has_seed && test_name != "backpressure" && test_name != "frame_register";
    sym_stalls = has_seed && test_name != "frame_register";
    long_sym_stalls = has_seed && test_name == "backpressure";
    if (has_seed) $display("test %s, case %s, clk %0.3f ns, seed %0d", test_name, case_name, period_ns, seed);
    else $display("test %s, case %s, clk %0.3f ns, no random stalls", test_name, case_name, period_ns);
    return 1'b1;
  endfunction

  task automatic run_test();
    case (test_name)
      "reset_clk": scenario_reset_clk();
      "reset_ring": scenario_reset_ring();
      "reset_both": scenario_reset_both();
      "frame_errors": begin
        run_case();
        count_saturation();
      end
      default: run_case();
    endcase

    if (test_name == "workload") report_throughput();
    if (test_name == "workload" && stall_cycles != 0) report($sformatf("smp_ready low for %0d cycles at full rate", stall_cycles));
    if (test_name == "workload" && spacing_errors != 0) report($sformatf("%0d symbols not two cycles after the one before", spacing_errors));
    if (test_name inside {"workload", "frame_errors", "short_frames", "drain"}) check_drain();
    if (test_name == "backpressure" && stall_cycles == 0) report("the sample link never stalled, so the delay line never filled");
  endtask

  initial begin
    string next_test;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns < 1.0 || period_ns > 1000.0) period_ns = 7.14;
    if ($value$plusargs("seed=%d", seed)) begin
      has_seed = 1'b1;
      rng_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (rng_state == 0) rng_state = 1;
    end

    if (!choose_case()) begin
      report($sformatf("unknown test %s", test_name));
      finish_run();
    end
    load_case();
    if (error_count != 0) finish_run();
    power_on_reset();
    run_test();

    // Sign-off takes twelve runs at most, so a run may carry a second test. It starts from its own power-on reset.
    if ($value$plusargs("then=%s", next_test)) begin
      $display("%0d cycles, %0.1f us simulated", cycle, $realtime / 1000.0);
      test_name = next_test;
      if (!choose_case()) begin
        report($sformatf("unknown test %s", test_name));
        finish_run();
      end
      load_case();
      if (error_count != 0) finish_run();
      power_on_reset();
      run_test();
    end
    $display("%0d cycles, %0.1f us simulated", cycle, $realtime / 1000.0);
    finish_run();
  end

  // Overall limit, in case a wait never ends while some port still moves
  initial begin
    #(50.0e6);
    report("time limit of 50 ms reached");
    finish_run();
  end

endmodule

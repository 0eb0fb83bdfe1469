// Delay line, frame table, MODCOD pairing and frame release.
module header_wait #(
  parameter int FFE_TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_sn,
  input  logic        scan_en,

  // MODCOD
  input  logic        mc_valid,
  input  logic [4:0]  mc_modcod,

  // FROM INGRESS
  input  logic        frame_open,
  input  logic [9:0]  open_start,
  input  logic        header_end,
  input  logic        frame_close,
  input  logic [9:0]  close_end,
  input  logic        frame_kill,
  input  logic        malformed,
  input  logic [9:0]  write_ptr,
  input  logic        wr_bank0,
  input  logic        wr_bank1,
  input  logic [9:0]  wr_word,
  input  logic [31:0] wr_data,

  // TO INGRESS
  output logic [9:0]  free_ptr,
  output logic        wait_next,
  output logic        two_wait_next,
  output logic        drop_frame,

  // FRAME RELEASE
  output logic        rel_valid,
  output logic [4:0]  rel_modcod,
  input  logic        rel_ready,

  // SAMPLE PAIRS
  output logic        pr_valid,
  input  logic        pr_ready,
  output logic [9:0]  pr_i0,
  output logic [9:0]  pr_q0,
  output logic [9:0]  pr_i1,
  output logic [9:0]  pr_q1,
  output logic        pr_ctx,
  output logic        pr_last,
  output logic        pr_pad,

  // STATUS PULSES
  output logic        cnt_mc_dropped,
  output logic        cnt_timeout,
  output logic        cnt_dummy,
  output logic        cnt_malformed
);

  localparam int CONTEXT = FFE_TAPS + (FFE_TAPS % 2);
  // One frame being read, two waiting and one stopped in its header.
  localparam int ENTRIES = 4;
  localparam int DEPTH = 3;
  localparam int T_MC = 320;
  localparam int DATA_CTX = 20;
  localparam int DATA_PAD = 21;

  typedef struct packed {
    logic       valid;
    logic [9:0] start;     // next word to read
    logic [9:0] stop;      // first word after the frame, once closed
    logic       closed;
    logic       header;    // sample 179 accepted
    logic       paired;
    logic [4:0] modcod;
    logic       released;
    logic       dead;      // discarded, removed in the next cycle
  } entry_t;

  entry_t entry_q [ENTRIES];
  entry_t entry_upd [ENTRIES];
  entry_t entry_next [ENTRIES];
  logic [ENTRIES-1:0] keep;
  logic        kill_hit;

  logic        mc_valid_q;
  logic [4:0]  mc_modcod_q;

  logic [8:0]  age_q;
  logic [8:0]  age_next;
  logic [9:0]  done_q;
  logic [9:0]  free_q;

  logic [ENTRIES-1:0] newest_open;   // newest entry, still being written
  logic [ENTRIES-1:0] waiting_entry;
  logic        waiting_exists;
  logic        waiting_live;
  logic        modcod_good;
  logic        pair_now;
  logic        dummy_now;
  logic        dropped_now;
  logic        timeout_now;
  logic        discard_open;
  logic        release_ok;
  logic        release_now;
  logic [2:0]  held_count;

  logic [9:0]  span;
  logic [9:0]  remaining;
  logic        avail;
  logic        credit;
  logic        issue;
  logic        issue_last;

  logic        rd_en_q;
  logic [7:0]  rd_addr_q;
  logic        rd_last_q;
  logic        rd_pend_q;
  logic        rd_pend_last_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] bank0_dout;          // bits 31..22 are written as zero
  logic [31:0] bank1_dout;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [21:0] dl_capture0_q [DEPTH];
  logic [21:0] dl_capture1_q [DEPTH];
  logic        capture_last_q [DEPTH];
  logic [1:0]  capture_count_q;
  logic [1:0]  capture_fill;
  logic [DEPTH-1:0] capture_valid_q;
  logic        pop;

  logic        drop_q;
  logic        dropped_q;
  logic        timeout_q;
  logic        dummy_q;
  logic        malformed_q;

  // DELAY LINE
  sram_2p_256x32 u_dl_bank0 (
    .clk     (clk),
    .a_men   (wr_bank0),
    .a_addr  (wr_word[8:1]),
    .a_din   (wr_data),
    .b_men   (rd_en_q),
    .b_addr  (rd_addr_q),
    .b_dout  (bank0_dout),
    .test_en (scan_en)
  );

  sram_2p_256x32 u_dl_bank1 (
    .clk     (clk),
    .a_men   (wr_bank1),
    .a_addr  (wr_word[8:1]),
    .a_din   (wr_data),
    .b_men   (rd_en_q),
    .b_addr  (rd_addr_q),
    .b_dout  (bank1_dout),
    .test_en (scan_en)
  );

  // Words below this pointer are in the array.
  always_ff @(posedge clk) begin
    if (!rst_sn) begin
      done_q <= 10'd0;
    end else if (wr_bank0 || wr_bank1) begin
      done_q <= wr_word + 10'd1;
    end
  end

  // TABLE LOOKUP
  // Entries are packed from index 0, so the newest is the last valid one.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      newest_open[i] = entry_q[i].valid && !entry_q[i].closed
                    && ((i == ENTRIES - 1) || !entry_q[(i + 1) % ENTRIES].valid);
      waiting_entry[i] = entry_q[i].valid && !entry_q[i].dead && entry_q[i].header && !entry_q[i].paired;
    end
  end

  assign waiting_exists = waiting_entry != '0;

  // A frame killed by ingress in this cycle takes no MODCOD.
  assign waiting_live = waiting_exists && !(frame_kill && ((waiting_entry & newest_open) != '0));

  // MODCOD EDGE REGISTERS
  // Pairing runs one cycle after the pins, like the frame events from ingress.
  always_ff @(posedge clk) begin
    if (!rst_sn) begin
      mc_valid_q <= 1'b0;
    end else begin
      mc_valid_q <= mc_valid;
    end
  end

  always_ff @(posedge clk) begin
    mc_modcod_q <= mc_modcod;
  end

  // MODCOD PAIRING
  assign modcod_good = (mc_modcod_q != 5'd0) && (mc_modcod_q <= 5'd28);
  assign pair_now = mc_valid_q && waiting_live && modcod_good;
  assign dummy_now = mc_valid_q && waiting_live && !modcod_good;
  assign dropped_now = mc_valid_q && !waiting_live;
  assign timeout_now = waiting_live && !mc_valid_q && (age_q == 9'(T_MC));
  assign discard_open = (dummy_now || timeout_now) && ((waiting_entry & newest_open) != '0);

  always_comb begin
    if (header_end) begin
      age_next = 9'd1;
    end else if (waiting_exists) begin
      age_next = age_q + 9'd1;
    end else begin
      age_next = age_q;
    end
  end

  // READ SIDE
  // An open frame keeps its newest word back, so the pair that holds the
  // last sample is never sent before the frame is known to end there.
  assign span = done_q - entry_q[0].start;
  assign remaining = entry_q[0].stop - entry_q[0].start;
  always_comb begin
    if (entry_q[0].closed) begin
      avail = (remaining != 10'd0) && (span >= 10'd2) && (span <= 10'd512);
    end else begin
      avail = (span >= 10'd3) && (span <= 10'd512);
    end
  end

  // A read moves the frame's start in the table one cycle after it is
  // issued, so the table update never waits for the span compare. Reads are
  // therefore at most every other cycle, which is the rate of the steps.
  assign credit = ({1'b0, capture_count_q} + {2'd0, rd_en_q} + {2'd0, rd_pend_q}) < 3'(DEPTH);
  assign issue = entry_q[0].valid && entry_q[0].released && avail && credit && !rd_en_q;
  assign issue_last = entry_q[0].closed && (remaining == 10'd2);

  // A frame is released once its first payload word is stored, so a frame
  // that ends inside its header can still be removed.
  assign release_ok = entry_q[0].closed || ((span > 10'(CONTEXT)) && (span <= 10'd512));
  assign rel_valid = entry_q[0].valid && entry_q[0].paired && !entry_q[0].released && release_ok;
  assign rel_modcod = entry_q[0].modcod;
  assign release_now = rel_valid && rel_ready;

  // TABLE UPDATE
  // The compaction is selected by registered flags only. A discarded frame
  // is marked here and leaves the table in the next cycle, and so does a
  // frame after its last read. A killed frame is always the newest, so it is
  // only cleared in place.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      keep[i] = entry_q[i].valid && !entry_q[i].dead && !((i == 0) && rd_last_q);
    end
  end

  assign kill_hit = frame_kill && ((newest_open & keep) != '0);

  always_comb begin
    int position;
    for (int i = 0; i < ENTRIES; i++) begin
      entry_upd[i] = entry_q[i];
      if (newest_open[i] && frame_kill) begin
        entry_upd[i].valid = 1'b0;
      end
      if (newest_open[i] && frame_close) begin
        entry_upd[i].closed = 1'b1;
        entry_upd[i].stop = close_end;
      end
      if (newest_open[i] && header_end) begin
        entry_upd[i].header = 1'b1;
      end
      if (waiting_entry[i] && pair_now) begin
        entry_upd[i].paired = 1'b1;
        entry_upd[i].modcod = mc_modcod_q;
      end
      if (waiting_entry[i] && (dummy_now || timeout_now)) begin
        entry_upd[i].dead = 1'b1;
      end
    end

    if (release_now) begin
      entry_upd[0].released = 1'b1;
    end
    if (rd_en_q) begin
      entry_upd[0].start = entry_q[0].start + 10'd2;
    end

    // compaction, then the new frame at the end
    for (int i = 0; i < ENTRIES; i++) begin
      entry_next[i] = '0;
    end
    position = 0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (keep[i]) begin
        entry_next[position] = entry_upd[i];
        position = position + 1;
      end
    end
    if (kill_hit) begin
      position = position - 1;
    end
    if (frame_open && (position < ENTRIES)) begin
      entry_next[position] = '0;
      entry_next[position].valid = 1'b1;
      entry_next[position].start = open_start;
      entry_next[position].stop = open_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sn) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_q[i] <= '0;
      end
      age_q <= 9'd0;
      free_q <= 10'd0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_q[i] <= entry_next[i];
      end
      age_q <= age_next;
      free_q <= entry_q[0].valid ? entry_q[0].start : write_ptr;
    end
  end

  // READY INPUTS FOR INGRESS
  // Taken from the table before this cycle's update, with only the MODCOD,
  // the header end and the release applied. A timeout or a discard is seen a
  // cycle later, which only holds the link longer. The free pointer lags the
  // reads for the same reason.
  always_comb begin
    held_count = {2'd0, header_end};
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_q[i].valid && !entry_q[i].dead && entry_q[i].header && !entry_q[i].released
          && !((i == 0) && release_now)) begin
        held_count = held_count + 3'd1;
      end
    end
  end

  assign wait_next = (waiting_exists && !mc_valid_q) || header_end;
  assign two_wait_next = held_count >= 3'd2;

  assign free_ptr = free_q;

  // READ PINS
  always_ff @(posedge clk) begin
    if (!rst_sn) begin
      rd_en_q <= 1'b0;
      rd_addr_q <= 8'd0;
      rd_last_q <= 1'b0;
      rd_pend_q <= 1'b0;
      rd_pend_last_q <= 1'b0;
    end else begin
      rd_en_q <= issue;
      if (issue) begin
        rd_addr_q <= entry_q[0].start[8:1];
      end
      rd_last_q <= issue && issue_last;
      rd_pend_q <= rd_en_q;
      rd_pend_last_q <= rd_last_q;
    end
  end

  // CAPTURE QUEUE
  // Slot 0 is the head, so the pair outputs come straight from registers. A pop shifts the
  // queue down and a capture fills the first slot that is free after the shift. Both cases
  // are formed from registers and pr_ready only picks one, since it arrives late from the core.
  assign pop = pr_valid && pr_ready;
  assign capture_fill = capture_count_q - {1'b0, pop};

  always_ff @(posedge clk) begin
    for (int s = 0; s < DEPTH; s++) begin
      if (pop) begin
        if (rd_pend_q && capture_count_q == 2'(s + 1)) begin
          dl_capture0_q[s] <= bank0_dout[21:0];
          dl_capture1_q[s] <= bank1_dout[21:0];
          capture_last_q[s] <= rd_pend_last_q;
        end else if (s < DEPTH - 1) begin
          dl_capture0_q[s] <= dl_capture0_q[(s + 1) % DEPTH];
          dl_capture1_q[s] <= dl_capture1_q[(s + 1) % DEPTH];
          capture_last_q[s] <= capture_last_q[(s + 1) % DEPTH];
        end
      end else if (rd_pend_q && capture_count_q == 2'(s)) begin
        dl_capture0_q[s] <= bank0_dout[21:0];
        dl_capture1_q[s] <= bank1_dout[21:0];
        capture_last_q[s] <= rd_pend_last_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sn) begin
      capture_count_q <= 2'd0;
      capture_valid_q <= '0;
    end else begin
      capture_count_q <= capture_fill + {1'b0, rd_pend_q};
      for (int s = 0; s < DEPTH; s++) begin
        capture_valid_q[s] <= capture_fill + {1'b0, rd_pend_q} > 2'(s);
      end
    end
  end

  assign pr_valid = capture_valid_q[0];
  assign pr_i0 = dl_capture0_q[0][9:0];
  assign pr_q0 = dl_capture0_q[0][19:10];
  assign pr_i1 = dl_capture1_q[0][9:0];
  assign pr_q1 = dl_capture1_q[0][19:10];
  assign pr_ctx = dl_capture0_q[0][DATA_CTX];
  assign pr_pad = dl_capture1_q[0][DATA_PAD];
  assign pr_last = capture_last_q[0];

  // STATUS PULSES
  always_ff @(posedge clk) begin
    if (!rst_sn) begin
      drop_q <= 1'b0;
      dropped_q <= 1'b0;
      timeout_q <= 1'b0;
      dummy_q <= 1'b0;
      malformed_q <= 1'b0;
    end else begin
      drop_q <= discard_open;
      dropped_q <= dropped_now;
      timeout_q <= timeout_now;
      dummy_q <= dummy_now;
      malformed_q <= malformed;
    end
  end

  assign drop_frame = drop_q;
  assign cnt_mc_dropped = dropped_q;
  assign cnt_timeout = timeout_q;
  assign cnt_dummy = dummy_q;
  assign cnt_malformed = malformed_q;

endmodule

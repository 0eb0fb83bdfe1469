// Miter of step_control and a mutated copy step_control_mut on the same inputs.
// Define MUTANT_101 or MUTANT_102 for the properties of that mutant.
module miter
  import spey_dfe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_an,
  input  logic             scan_en,
  input  logic             rel_valid,
  input  logic [4:0]       rel_modcod,
  input  logic             init_done,
  input  logic             pr_valid,
  input  logic             pr_ctx,
  input  logic             pr_last,
  input  logic             pr_pad,
  input  logic             eg_room,
  input  logic [4:0]       set_mu_f,
  input  logic [4:0]       set_mu_b,
  input  logic [2:0]       set_mu_c,
  input  logic [11:0]      set_v0_i,
  input  logic [11:0]      set_v0_q,
  input  logic [11:0]      set_v1_i,
  input  logic [11:0]      set_v1_q,
  input  logic             seq_done,
  input  logic             last_freeze
);

  // Every output port of step_control.
  typedef struct packed {
    logic             rel_ready;
    logic             pr_ready;
    logic             pair_zero;
    logic             pair_pad;
    logic             eg_push;
    logic             eg_first;
    logic             eg_last;
    logic [4:0]       mu_f;
    logic [4:0]       mu_b;
    logic [2:0]       mu_c;
    logic [11:0]      v0_i;
    logic [11:0]      v0_q;
    logic [11:0]      v1_i;
    logic [11:0]      v1_q;
    logic             fc_pulse;
    logic [15:0]      frame_num;
    logic [4:0]       frame_modcod;
    logic [2:0]       frame_kind;
    logic             adv_a;
    logic             adv_b;
    logic             gclk_step;
    logic [3:0]       ffe_index;
    logic [9:0]       tok_valid;
    logic [9:0]       tok_last;
    logic [9:0][3:0]  tok_index;
    logic             wb_start;
    logic [4:0]       wb_modcod;
    logic             ci_start;
    logic             full_mode;
    logic             full_read;
    logic             full_real;
    logic             full_write;
    logic [4:0]       full_point;
    logic [4:0]       full_point_write;
    logic             th_start;
    logic             th_finish;
  } outs_t;

  outs_t o;                                              // original
  outs_t m;                                              // mutant

`define OUTS(x) \
    .rel_ready (x.rel_ready), .pr_ready (x.pr_ready), .pair_zero (x.pair_zero), \
    .pair_pad (x.pair_pad), .eg_push (x.eg_push), .eg_first (x.eg_first), .eg_last (x.eg_last), \
    .mu_f (x.mu_f), .mu_b (x.mu_b), .mu_c (x.mu_c), .v0_i (x.v0_i), .v0_q (x.v0_q), \
    .v1_i (x.v1_i), .v1_q (x.v1_q), .fc_pulse (x.fc_pulse), .frame_num (x.frame_num), \
    .frame_modcod (x.frame_modcod), .frame_kind (x.frame_kind), .adv_a (x.adv_a), \
    .adv_b (x.adv_b), .gclk_step (x.gclk_step), .ffe_index (x.ffe_index), \
    .tok_valid (x.tok_valid), .tok_last (x.tok_last), .tok_index (x.tok_index), \
    .wb_start (x.wb_start), .wb_modcod (x.wb_modcod), .ci_start (x.ci_start), \
    .full_mode (x.full_mode), .full_read (x.full_read), .full_real (x.full_real), \
    .full_write (x.full_write), .full_point (x.full_point), \
    .full_point_write (x.full_point_write), .th_start (x.th_start), .th_finish (x.th_finish)

  step_control u_orig (.*, `OUTS(o));
  step_control_mut u_mut (.*, `OUTS(m));

  // START: rst_an is low in the first cycle; afterwards it is free.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) assume (!rst_an);
  end

  // Encoding of state_t in step_control, whose constants are not visible here.
  localparam logic [3:0] S_IDLE = 4'd0;
  localparam logic [3:0] S_WB = 4'd1;
  localparam logic [3:0] S_WB_WAIT = 4'd2;
  localparam logic [3:0] S_SET = 4'd3;
  localparam logic [3:0] S_RUN = 4'd8;

`define SAME(r) (u_orig.r == u_mut.r)
`define REGS_BUT_MODCOD_KIND \
    `SAME(state) && `SAME(phase) && `SAME(drain) && `SAME(seen_payload) && `SAME(index_in) \
    && `SAME(prev_valid) && `SAME(prev_pad) && `SAME(pad_seen) && `SAME(ref_count) \
    && `SAME(pipe_valid) && `SAME(pipe_first) && `SAME(pipe_last) && `SAME(pipe_index) \
    && `SAME(eg_push) && `SAME(eg_first) && `SAME(eg_last) && `SAME(mu_f) && `SAME(mu_b) \
    && `SAME(mu_c) && `SAME(v0_i) && `SAME(v0_q) && `SAME(v1_i) && `SAME(v1_q) \
    && `SAME(frame_num)

`ifdef MUTANT_102
  // INVARIANT: registers equal, next_modcod equal outside S_IDLE.
  always_comb begin
    assert (`REGS_BUT_MODCOD_KIND && `SAME(frame_modcod) && `SAME(frame_kind));
    assert (u_orig.state == S_IDLE || `SAME(next_modcod));
  end

  // PROPERTY: every output equal.
  always_comb begin
    assert (o == m);
  end
`endif

`ifdef MUTANT_101
  logic wb_wait_or_set;
  outs_t m_kind;                                         // mutant outputs with the original kind

  assign wb_wait_or_set = u_orig.state inside {S_WB_WAIT, S_SET};

  // INVARIANT: registers equal but frame_kind; the original kind is the kind of frame_modcod,
  // the mutant kind is that of next_modcod except in S_WB, where next_modcod is new.
  always_comb begin
    assert (`REGS_BUT_MODCOD_KIND && `SAME(frame_modcod) && `SAME(next_modcod));
    assert (u_orig.frame_kind == modcod_kind(u_orig.frame_modcod));
    assert (u_orig.state inside {S_WB, S_WB_WAIT, S_SET}
            || u_orig.next_modcod == u_orig.frame_modcod);
    assert (u_orig.state == S_WB || u_mut.frame_kind == modcod_kind(u_mut.next_modcod));
    assert (wb_wait_or_set || o.frame_kind == m.frame_kind);
  end

  // INVARIANT: the pipeline holds no symbol below its last stage outside S_RUN, and none
  // behind the last symbol of a frame.
  localparam int DEPTH = 13;                            // DEPTH in step_control for FFE_TAPS 6

  always_comb begin
    assert ((u_orig.pipe_last & ~u_orig.pipe_valid) == '0);
    assert (u_orig.state == S_RUN || u_orig.pipe_valid[DEPTH-2:0] == '0);
    for (int s = 0; s < DEPTH - 1; s++) begin
      assert (!u_orig.pipe_last[s] || (u_orig.drain && (u_orig.pipe_valid & ((DEPTH'(1) << s) - 1)) == '0));
    end
  end

  // PROPERTY (a): every output but frame_kind equal.
  always_comb begin
    m_kind = m;
    m_kind.frame_kind = o.frame_kind;
    assert (o == m_kind);
  end

  // PROPERTY (b): where the kinds differ, and in the cycle after, which dfe_loop sees through its
  // kind register, the enables that use the kind are off. tok_valid[9] is left out: it holds the
  // last symbol of the previous frame through the frame change. fc_pulse is left out too: it marks
  // S_SET, where the mutant's kind can differ, and only ring_sync's FRAME status takes it.
  logic kind_differed = 1'b0;                            // the kinds differed in the last cycle

  always_ff @(posedge clk) begin
    kind_differed <= o.frame_kind != m.frame_kind;
  end

  always_comb begin
    if (o.frame_kind != m.frame_kind) begin
      assert (!o.adv_a && !o.adv_b && !o.eg_push && !o.ci_start && !o.wb_start);
      assert (!o.full_mode && !o.full_read && !o.full_real && !o.full_write);
      assert (!o.th_start && !o.th_finish);
      assert (o.tok_valid[8:0] == '0);
    end
    if (kind_differed) begin
      assert (!o.adv_a && !o.adv_b && o.tok_valid[8:0] == '0);
    end
  end
`endif

endmodule

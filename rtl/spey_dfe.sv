// Spey-DFE decision-feedback equalizer block.
module spey_dfe #(
  parameter int FFE_TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  // SAMPLES
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic        smp_sof,
  input  logic        smp_eof,

  // MODCOD
  input  logic        mc_valid,
  input  logic [4:0]  mc_modcod,

  // CARRIER PORT
  output logic [11:0] cr_phase_err,
  output logic        cr_strobe,
  input  logic        cr_hold,
  input  logic        cr_freeze,

  // SOFT SYMBOLS
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [15:0] sym_i,
  output logic [15:0] sym_q,
  output logic [4:0]  sym_point,
  output logic [4:0]  sym_modcod,
  output logic        sym_first,
  output logic        sym_last,

  // REGISTER RING
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,      // stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  logic        rst_an;
  logic        rst_sn;
  logic        ring_rst_an;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        ring_rst_sn;         // the ring side drives no memory
  /* verilator lint_on UNUSEDSIGNAL */

  logic        init_done;
  logic [9:0]  free_ptr;
  logic        wait_next;
  logic        two_wait_next;
  logic        drop_frame;
  logic        frame_open;
  logic [9:0]  open_start;
  logic        header_end;
  logic        frame_close;
  logic [9:0]  close_end;
  logic        frame_kill;
  logic        malformed;
  logic [9:0]  write_ptr;
  logic        wr_bank0;
  logic        wr_bank1;
  logic [9:0]  wr_word;
  logic [31:0] wr_data;

  logic        rel_valid;
  logic [4:0]  rel_modcod;
  logic        rel_ready;
  logic        pr_valid;
  logic        pr_ready;
  logic [9:0]  pr_i0;
  logic [9:0]  pr_q0;
  logic [9:0]  pr_i1;
  logic [9:0]  pr_q1;
  logic        pr_ctx;
  logic        pr_last;
  logic        pr_pad;

  logic        eg_push;
  logic [15:0] eg_i;
  logic [15:0] eg_q;
  logic [4:0]  eg_point;
  logic [4:0]  eg_modcod;
  logic        eg_first;
  logic        eg_last;
  logic        eg_room;

  logic [4:0]  set_mu_f;
  logic [4:0]  set_mu_b;
  logic [2:0]  set_mu_c;
  logic [11:0] set_v0_i;
  logic [11:0] set_v0_q;
  logic [11:0] set_v1_i;
  logic [11:0] set_v1_q;
  logic        fc_pulse;
  logic [15:0] frame_num;
  logic        ct_req;
  logic        ct_we;
  logic [9:0]  ct_addr;
  logic [31:0] ct_wdata;
  logic        ct_ack;
  logic [31:0] ct_rdata;

  logic        cnt_mc_dropped;
  logic        cnt_timeout;
  logic        cnt_dummy;
  logic        cnt_malformed;

  logic        exec_req;
  logic        exec_we;
  logic [15:0] exec_addr;
  logic [31:0] exec_wdata;
  logic        exec_done;
  logic [31:0] exec_rdata;
  logic        exec_err;

  assign scan_out = 9'd0;

  // RESETS
  reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_an    (rst_an),
    .rst_sn    (rst_sn)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst_an    (ring_rst_an),
    .rst_sn    (ring_rst_sn)
  );

  // FRAME PATH
  ingress #(.FFE_TAPS(FFE_TAPS)) u_ingress (
    .clk           (clk),
    .rst_an        (rst_an),
    .rst_sn        (rst_sn),
    .smp_valid     (smp_valid),
    .smp_ready     (smp_ready),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .smp_sof       (smp_sof),
    .smp_eof       (smp_eof),
    .init_done     (init_done),
    .free_ptr      (free_ptr),
    .wait_next     (wait_next),
    .two_wait_next (two_wait_next),
    .drop_frame    (drop_frame),
    .frame_open    (frame_open),
    .open_start    (open_start),
    .header_end    (header_end),
    .frame_close   (frame_close),
    .close_end     (close_end),
    .frame_kill    (frame_kill),
    .malformed     (malformed),
    .write_ptr     (write_ptr),
    .wr_bank0      (wr_bank0),
    .wr_bank1      (wr_bank1),
    .wr_word       (wr_word),
    .wr_data       (wr_data)
  );

  header_wait #(.FFE_TAPS(FFE_TAPS)) u_header_wait (
    .clk            (clk),
    .rst_sn         (rst_sn),
    .scan_en        (scan_en),
    .mc_valid       (mc_valid),
    .mc_modcod      (mc_modcod),
    .frame_open     (frame_open),
    .open_start     (open_start),
    .header_end     (header_end),
    .frame_close    (frame_close),
    .close_end      (close_end),
    .frame_kill     (frame_kill),
    .malformed      (malformed),
    .write_ptr      (write_ptr),
    .wr_bank0       (wr_bank0),
    .wr_bank1       (wr_bank1),
    .wr_word        (wr_word),
    .wr_data        (wr_data),
    .free_ptr       (free_ptr),
    .wait_next      (wait_next),
    .two_wait_next  (two_wait_next),
    .drop_frame     (drop_frame),
    .rel_valid      (rel_valid),
    .rel_modcod     (rel_modcod),
    .rel_ready      (rel_ready),
    .pr_valid       (pr_valid),
    .pr_ready       (pr_ready),
    .pr_i0          (pr_i0),
    .pr_q0          (pr_q0),
    .pr_i1          (pr_i1),
    .pr_q1          (pr_q1),
    .pr_ctx         (pr_ctx),
    .pr_last        (pr_last),
    .pr_pad         (pr_pad),
    .cnt_mc_dropped (cnt_mc_dropped),
    .cnt_timeout    (cnt_timeout),
    .cnt_dummy      (cnt_dummy),
    .cnt_malformed  (cnt_malformed)
  );

  // EQUALIZER
  eq_core #(.FFE_TAPS(FFE_TAPS)) u_core (
    .clk          (clk),
    .rst_an       (rst_an),
    .rst_sn       (rst_sn),
    .scan_en      (scan_en),
    .rel_valid    (rel_valid),
    .rel_modcod   (rel_modcod),
    .rel_ready    (rel_ready),
    .pr_valid     (pr_valid),
    .pr_ready     (pr_ready),
    .pr_i0        (pr_i0),
    .pr_q0        (pr_q0),
    .pr_i1        (pr_i1),
    .pr_q1        (pr_q1),
    .pr_ctx       (pr_ctx),
    .pr_last      (pr_last),
    .pr_pad       (pr_pad),
    .eg_push      (eg_push),
    .eg_i         (eg_i),
    .eg_q         (eg_q),
    .eg_point     (eg_point),
    .eg_modcod    (eg_modcod),
    .eg_first     (eg_first),
    .eg_last      (eg_last),
    .eg_room      (eg_room),
    .cr_phase_err (cr_phase_err),
    .cr_strobe    (cr_strobe),
    .cr_hold      (cr_hold),
    .cr_freeze    (cr_freeze),
    .set_mu_f     (set_mu_f),
    .set_mu_b     (set_mu_b),
    .set_mu_c     (set_mu_c),
    .set_v0_i     (set_v0_i),
    .set_v0_q     (set_v0_q),
    .set_v1_i     (set_v1_i),
    .set_v1_q     (set_v1_q),
    .fc_pulse     (fc_pulse),
    .frame_num    (frame_num),
    .ct_req       (ct_req),
    .ct_we        (ct_we),
    .ct_addr      (ct_addr),
    .ct_wdata     (ct_wdata),
    .ct_ack       (ct_ack),
    .ct_rdata     (ct_rdata),
    .init_done    (init_done)
  );

  egress u_egress (
    .clk        (clk),
    .rst_an     (rst_an),
    .eg_push    (eg_push),
    .eg_i       (eg_i),
    .eg_q       (eg_q),
    .eg_point   (eg_point),
    .eg_modcod  (eg_modcod),
    .eg_first   (eg_first),
    .eg_last    (eg_last),
    .eg_room    (eg_room),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .sym_point  (sym_point),
    .sym_modcod (sym_modcod),
    .sym_first  (sym_first),
    .sym_last   (sym_last)
  );

  // REGISTER RING
  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_an    (ring_rst_an),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .exec_req       (exec_req),
    .exec_we        (exec_we),
    .exec_addr      (exec_addr),
    .exec_wdata     (exec_wdata),
    .exec_done      (exec_done),
    .exec_rdata     (exec_rdata),
    .exec_err       (exec_err)
  );

  ring_sync #(.FFE_TAPS(FFE_TAPS)) u_ring_sync (
    .ring_clk       (ring_clk),
    .ring_rst_an    (ring_rst_an),
    .exec_req       (exec_req),
    .exec_we        (exec_we),
    .exec_addr      (exec_addr),
    .exec_wdata     (exec_wdata),
    .exec_done      (exec_done),
    .exec_rdata     (exec_rdata),
    .exec_err       (exec_err),
    .clk            (clk),
    .rst_an         (rst_an),
    .rst_sn         (rst_sn),
    .set_mu_f       (set_mu_f),
    .set_mu_b       (set_mu_b),
    .set_mu_c       (set_mu_c),
    .set_v0_i       (set_v0_i),
    .set_v0_q       (set_v0_q),
    .set_v1_i       (set_v1_i),
    .set_v1_q       (set_v1_q),
    .fc_pulse       (fc_pulse),
    .frame_num      (frame_num),
    .cnt_mc_dropped (cnt_mc_dropped),
    .cnt_timeout    (cnt_timeout),
    .cnt_dummy      (cnt_dummy),
    .cnt_malformed  (cnt_malformed),
    .ct_req         (ct_req),
    .ct_we          (ct_we),
    .ct_addr        (ct_addr),
    .ct_wdata       (ct_wdata),
    .ct_ack         (ct_ack),
    .ct_rdata       (ct_rdata)
  );

endmodule

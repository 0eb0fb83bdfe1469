`timescale 1ns/10ps

module thresholds_tb;
  import spey_dfe_pkg::*;

  localparam int MAX_FRAMES = 1024;
  localparam real CLK_HALF_NS = 3.57;

  logic clk = 1'b0;
  logic rst_an = 1'b0;
  logic rst_sn = 1'b0;

  always #(CLK_HALF_NS) clk = !clk;

  // FRAMES
  // One line per frame: MODCOD, 32 centroids as {I, Q}, expected thr0 and thr1.
  int          frames;
  logic [4:0]  frame_modcod [MAX_FRAMES];
  logic [31:0] frame_centroid [MAX_FRAMES][32];
  logic [20:0] frame_thr0 [MAX_FRAMES];
  logic [20:0] frame_thr1 [MAX_FRAMES];

  // STEP CONTROL
  logic        rel_valid = 1'b0;
  logic [4:0]  rel_modcod = '0;
  logic        rel_ready;
  logic        init_done;
  logic        pr_ready;
  logic        adv_a;
  logic        adv_b;
  logic [9:0]  tok_valid;
  logic        wb_start;
  logic [4:0]  wb_modcod;
  logic        ci_start;
  logic        seq_done;
  logic [4:0]  frame_modcod_active;
  logic [2:0]  frame_kind;
  logic        full_mode;
  logic        full_read;
  logic        full_real;
  logic        full_write;
  logic [4:0]  full_point;
  logic [4:0]  full_point_write;
  logic        th_start;
  logic        th_finish;

  step_control #(
    .FFE_TAPS (6)
  ) u_step_control (
    .clk              (clk),
    .rst_an           (rst_an),
    .scan_en          (1'b0),
    .rel_valid        (rel_valid),
    .rel_modcod       (rel_modcod),
    .rel_ready        (rel_ready),
    .init_done        (init_done),
    .pr_valid         (1'b1),
    .pr_ready         (pr_ready),
    .pr_ctx           (1'b0),
    .pr_last          (1'b1),
    .pr_pad           (1'b0),
    .pair_zero        (),
    .pair_pad         (),
    .eg_room          (1'b1),
    .eg_push          (),
    .eg_first         (),
    .eg_last          (),
    .set_mu_f         (MU_F_DEFAULT),
    .set_mu_b         (MU_B_DEFAULT),
    .set_mu_c         (MU_C_DEFAULT),
    .set_v0_i         (12'd0),
    .set_v0_q         (12'd0),
    .set_v1_i         (12'd0),
    .set_v1_q         (12'd0),
    .mu_f             (),
    .mu_b             (),
    .mu_c             (),
    .v0_i             (),
    .v0_q             (),
    .v1_i             (),
    .v1_q             (),
    .fc_pulse         (),
    .frame_num        (),
    .frame_modcod     (frame_modcod_active),
    .frame_kind       (frame_kind),
    .adv_a            (adv_a),
    .adv_b            (adv_b),
    .gclk_step        (),
    .ffe_index        (),
    .tok_valid        (tok_valid),
    .tok_last         (),
    .tok_index        (),
    .wb_start         (wb_start),
    .wb_modcod        (wb_modcod),
    .ci_start         (ci_start),
    .seq_done         (seq_done),
    .last_freeze      (1'b0),
    .full_mode        (full_mode),
    .full_read        (full_read),
    .full_real        (full_real),
    .full_write       (full_write),
    .full_point       (full_point),
    .full_point_write (full_point_write),
    .th_start         (th_start),
    .th_finish        (th_finish)
  );

  // CENTROID STORE
  // The working centroids are not updated, so the thresholds see the words the ring wrote.
  logic        ct_req = 1'b0;
  logic        ct_we = 1'b0;
  logic [9:0]  ct_addr = '0;
  logic [31:0] ct_wdata = '0;
  logic        ct_ack;
  logic [20:0] thr0;
  logic [20:0] thr1;

  centroid_store u_centroid_store (
    .clk         (clk),
    .rst_an      (rst_an),
    .rst_sn      (rst_sn),
    .scan_en     (1'b0),
    .ct_req      (ct_req),
    .ct_we       (ct_we),
    .ct_addr     (ct_addr),
    .ct_wdata    (ct_wdata),
    .ct_ack      (ct_ack),
    .ct_rdata    (),
    .init_done   (init_done),
    .init_modcod (),
    .init_point  (),
    .init_i      (16'd0),
    .init_q      (16'd0),
    .wb_start    (wb_start),
    .wb_modcod   (wb_modcod),
    .ci_start    (ci_start),
    .ci_modcod   (frame_modcod_active),
    .seq_done    (seq_done),
    .step_read   (adv_a),
    .step_point  (5'd0),
    .full_read   (full_read),
    .full_point  (full_point),
    .rd_i        (),
    .rd_q        (),
    .entries     (),
    .upd_step    (adv_b),
    .upd_write   (1'b0),
    .z_i         (16'd0),
    .z_q         (16'd0),
    .mu_c        (3'd0),
    .cu_i        (),
    .cu_q        (),
    .kind        (frame_kind),
    .th_start    (th_start),
    .th_sample   (full_real),
    .th_point    (full_point),
    .th_finish   (th_finish),
    .thr0        (thr0),
    .thr1        (thr1)
  );

  // FIRST DECISION
  // The slicer uses the thresholds in cycle B of the step whose symbol is in stage 5.
  int   cycle = 0;
  int   finish_cycle = 0;
  int   lead_min = 1 << 30;
  logic decided = 1'b0;
  logic [20:0] seen_thr0;
  logic [20:0] seen_thr1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (th_finish) begin
      finish_cycle <= cycle;
      decided <= 1'b0;
    end
    if (adv_b && tok_valid[5] && !decided) begin
      decided <= 1'b1;
      seen_thr0 <= thr0;
      seen_thr1 <= thr1;
      if (cycle - finish_cycle < lead_min) begin
        lead_min <= cycle - finish_cycle;
      end
    end
  end

  // RING WRITE
  task automatic ring_write(input logic [9:0] addr, input logic [31:0] data);
    @(posedge clk);
    ct_req <= 1'b1;
    ct_we <= 1'b1;
    ct_addr <= addr;
    ct_wdata <= data;
    do @(posedge clk); while (!ct_ack);
    ct_req <= 1'b0;
    @(posedge clk);
  endtask

  // RUN
  string vectors;
  int    file;
  int    errors = 0;
  int    fields;
  logic [31:0] word;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "thresholds_tb: no +vectors=FILE");
    end
    file = $fopen(vectors, "r");
    if (file == 0) begin
      $fatal(1, "thresholds_tb: cannot open %s", vectors);
    end
    frames = 0;
    while (!$feof(file) && frames < MAX_FRAMES) begin
      fields = $fscanf(file, "%h", frame_modcod[frames]);
      if (fields != 1) break;
      for (int p = 0; p < 32; p++) begin
        fields = $fscanf(file, "%h", word);
        frame_centroid[frames][p] = word;
      end
      fields = $fscanf(file, "%h %h\n", frame_thr0[frames], frame_thr1[frames]);
      frames++;
    end
    $fclose(file);

    #(10 * CLK_HALF_NS) rst_an = 1'b1;
    @(posedge clk);
    rst_sn <= 1'b1;
    wait (init_done);

    for (int f = 0; f < frames; f++) begin
      for (int p = 0; p < 32; p++) begin
        ring_write({frame_modcod[f], 5'(p)}, frame_centroid[f][p]);
      end
      wait (rel_ready);
      @(posedge clk);
      rel_valid <= 1'b1;
      rel_modcod <= frame_modcod[f];
      @(posedge clk);
      rel_valid <= 1'b0;
      do @(posedge clk); while (!th_finish);
      @(posedge clk);
      wait (decided);
      @(posedge clk);
      if (seen_thr0 !== frame_thr0[f] || seen_thr1 !== frame_thr1[f]) begin
        errors++;
        $display("thresholds_tb: frame %0d MODCOD %0d: thr0 %0d thr1 %0d, expected %0d %0d",
                 f, frame_modcod[f], seen_thr0, seen_thr1, frame_thr0[f], frame_thr1[f]);
      end
      wait (rel_ready);
    end

    $display("thresholds_tb: %0d frames, %0d mismatches, first decision %0d cycles after th_finish",
             frames, errors, lead_min);
    if (errors == 0) begin
      $display("thresholds_tb: PASS");
    end else begin
      $display("thresholds_tb: FAIL");
    end
    $finish;
  end

endmodule

// Released centroid_store against the present one on the same random stimulus.
module centroid_store_miter_tb;
  import spey_dfe_pkg::*;

  logic clk, rst_an, adv_a, adv_b, gclk_step;
  logic hold = 1'b1;

  logic        rst_sn, rst_meta;
  logic        scan_en = 1'b0;
  logic        ct_req = 1'b0, ct_we = 1'b0;
  logic [9:0]  ct_addr = '0;
  logic [31:0] ct_wdata = '0;
  logic [15:0] init_i = '0, init_q = '0;
  logic        wb_start = 1'b0, ci_start = 1'b0;
  logic [4:0]  wb_modcod = '0, ci_modcod = '0, step_point = '0;
  logic        full_read;
  logic [4:0]  full_point;
  logic        upd_write = 1'b0;
  logic [15:0] z_i = '0, z_q = '0;
  logic [2:0]  mu_c = '0, kind = '0;
  logic        th_start, th_sample, th_finish;

  typedef struct packed {
    logic              ct_ack;
    logic [31:0]       ct_rdata;
    logic              init_done;
    logic [4:0]        init_modcod, init_point;
    logic              seq_done;
    logic [15:0]       rd_i, rd_q;
    logic [31:0][31:0] entries;
    logic [15:0]       cu_i, cu_q;
    logic [20:0]       thr1;
  } outputs_t;

  outputs_t    released, present;
  logic [20:0] released_thr0, present_thr0;
  logic [$bits(outputs_t)+20:0] released_seen, present_seen;

  miter_bench #(.UNIT ("centroid_store"), .WIDTH ($bits(present_seen))) u_bench (
    .hold (hold), .released (released_seen), .present (present_seen),
    .clk (clk), .rst_an (rst_an), .adv_a (adv_a), .adv_b (adv_b), .gclk_step (gclk_step)
  );

  // rst_sn as reset_sync makes it, rst_an through two flops
  always @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      rst_meta <= 1'b0;
      rst_sn <= 1'b0;
    end else begin
      rst_meta <= 1'b1;
      rst_sn <= rst_meta;
    end
  end

  // UNITS
`define CENTROID_STORE_PORTS(side, thr0_out) \
    .clk (clk), .rst_an (rst_an), .rst_sn (rst_sn), .scan_en (scan_en), \
    .ct_req (ct_req), .ct_we (ct_we), .ct_addr (ct_addr), .ct_wdata (ct_wdata), \
    .ct_ack (side.ct_ack), .ct_rdata (side.ct_rdata), .init_done (side.init_done), \
    .init_modcod (side.init_modcod), .init_point (side.init_point), .init_i (init_i), .init_q (init_q), \
    .wb_start (wb_start), .wb_modcod (wb_modcod), .ci_start (ci_start), .ci_modcod (ci_modcod), \
    .seq_done (side.seq_done), .step_read (adv_a), .step_point (step_point), \
    .full_read (full_read), .full_point (full_point), .rd_i (side.rd_i), .rd_q (side.rd_q), \
    .entries (side.entries), .upd_step (adv_b), .upd_write (upd_write), .z_i (z_i), .z_q (z_q), \
    .mu_c (mu_c), .cu_i (side.cu_i), .cu_q (side.cu_q), .kind (kind), .th_start (th_start), \
    .th_sample (th_sample), .th_point (full_point), .th_finish (th_finish), .thr0 (thr0_out), .thr1 (side.thr1)

  centroid_store_released u_released (`CENTROID_STORE_PORTS(released, released_thr0));
  centroid_store u_present (`CENTROID_STORE_PORTS(present, present_thr0));

  // STIMULUS
  function automatic logic [15:0] random_value(input int unsigned range);
    case (range % 8)
      0:       return 16'h7fff;
      1:       return 16'h8000;
      2:       return 16'h8000 + 16'($urandom % 64);
      3:       return 16'h7fff - 16'($urandom % 64);
      4:       return 16'($urandom % 128) - 16'd64;
      default: return 16'($urandom);
    endcase
  endfunction

  // Now and then the ring writes 32 points of one MODCOD in a row, often all at one extreme,
  // so that the ring sums reach their bounds.
  int unsigned fill_left = 0;
  int unsigned fill_pattern = 0;
  logic [4:0]  fill_modcod = '0;
  logic [4:0]  fill_point = '0;

  function automatic logic [31:0] fill_word(input int unsigned pattern);
    case (pattern)
      0:       return 32'h80008000;
      1:       return 32'h7fff7fff;
      2:       return {random_value($urandom % 2), random_value($urandom % 2)};
      default: return {random_value($urandom), random_value($urandom)};
    endcase
  endfunction

  // FRAME CHANGES
  // As step_control runs them: steps are held off, the table is written back (not after a
  // reset), the next MODCOD is copied in, and the refresh then reads every entry twice while
  // the thresholds take their samples.
  typedef enum logic [3:0] {
    F_IDLE, F_WB, F_WB_WAIT, F_SET, F_CI, F_CI_WAIT, F_REF, F_RUN, F_DRAIN
  } frame_state_t;

  frame_state_t frame_state = F_IDLE;
  logic [6:0]   ref_count = '0;
  int unsigned  run_left = 0;
  int unsigned  frame_changes = 0;
  int unsigned  extreme_inner = 0;
  int unsigned  extreme_outer = 0;
  logic         prev_valid = 1'b0;
  logic [4:0]   frame_modcod = '0;
  logic [4:0]   next_modcod = 5'd26;

  assign full_read = frame_state == F_REF && !ref_count[0] && ref_count < 7'd64;
  assign th_sample = frame_state == F_REF && ref_count[0] && ref_count < 7'd64;
  assign full_point = ref_count[5:1];
  assign th_start = frame_state == F_CI_WAIT && released.seq_done;
  assign th_finish = frame_state == F_REF && ref_count == 7'd66;

  always @(posedge clk) begin
    init_i <= random_value($urandom);
    init_q <= random_value($urandom);
    scan_en <= ($urandom % 5000) == 0;

    // ring access, held until acknowledged
    if (released.ct_ack) begin
      ct_req <= 1'b0;
    end else if (!ct_req && ($urandom % 4) == 0) begin
      ct_req <= 1'b1;
      if (fill_left != 0) begin
        ct_we <= 1'b1;
        ct_addr <= {fill_modcod, fill_point};
        ct_wdata <= fill_word(fill_pattern);
        fill_point <= fill_point + 5'd1;
        fill_left <= fill_left - 1;
      end else begin
        ct_we <= ($urandom % 3) != 0;
        ct_addr <= ($urandom % 2) ? {frame_modcod, 5'($urandom)} : 10'($urandom);
        ct_wdata <= {random_value($urandom), random_value($urandom)};
        if (($urandom % 10) == 0) begin
          fill_left <= 32;
          fill_pattern <= $urandom % 4;
          fill_modcod <= ($urandom % 4 != 0) ? next_modcod : 5'($urandom);
          fill_point <= '0;
        end
      end
    end

    // step inputs, from registers written at the end of cycle B
    if (adv_b) begin
      step_point <= 5'($urandom);
      upd_write <= ($urandom % 4) != 0;
      z_i <= random_value($urandom);
      z_q <= random_value($urandom);
    end

    wb_start <= 1'b0;
    ci_start <= 1'b0;
    if (!rst_an) begin
      hold <= 1'b1;
      prev_valid <= 1'b0;
      frame_state <= F_IDLE;
    end else begin
      case (frame_state)
        F_IDLE: begin
          if (released.init_done && ($urandom % 16) == 0) begin
            frame_state <= F_WB;
          end
        end
        F_WB: begin
          if (prev_valid && ($urandom % 4) != 0) begin
            wb_start <= 1'b1;
            wb_modcod <= frame_modcod;
            frame_state <= F_WB_WAIT;
          end else begin
            frame_state <= F_SET;
          end
        end
        F_WB_WAIT: frame_state <= released.seq_done ? F_SET : F_WB_WAIT;
        F_SET: begin
          frame_modcod <= next_modcod;
          kind <= modcod_kind(next_modcod);
          mu_c <= 3'($urandom);
          frame_state <= F_CI;
        end
        F_CI: begin
          ci_start <= 1'b1;
          ci_modcod <= frame_modcod;
          ref_count <= '0;
          frame_state <= F_CI_WAIT;
        end
        F_CI_WAIT: frame_state <= released.seq_done ? F_REF : F_CI_WAIT;
        F_REF: begin
          ref_count <= ref_count + 7'd1;
          if (ref_count == 7'd67) begin
            if (u_released.ring_sum[0] == 24'h200000) begin
              extreme_inner++;
            end
            if (kind == KIND_32APSK && u_released.ring_sum[2] == 24'h800000) begin
              extreme_outer++;
            end
            frame_changes++;
            run_left <= 20 + $urandom % 600;
            case ($urandom % 4)
              0, 1:    next_modcod <= 5'd24 + 5'($urandom % 5);
              2:       next_modcod <= 5'd18 + 5'($urandom % 6);
              default: next_modcod <= 5'($urandom);
            endcase
            hold <= 1'b0;
            frame_state <= F_RUN;
          end
        end
        F_RUN: begin
          if (($urandom % 64) == 0) begin
            mu_c <= 3'($urandom);
          end
          run_left <= run_left - 1;
          if (run_left == 0) begin
            hold <= 1'b1;
            frame_state <= F_DRAIN;
          end
        end
        default: begin
          // Leave once a cycle has ended that was neither A nor B, so no step is open.
          if (!adv_a && !adv_b) begin
            prev_valid <= 1'b1;
            frame_state <= F_IDLE;
          end
        end
      endcase
    end
  end

  // CHECK
  // thr0 of the present unit loads in the refresh, 20 cycles before the released one, so it
  // is compared outside the refresh only. It is used only while steps run.
  assign released_seen = {released, frame_state == F_REF ? 21'd0 : released_thr0};
  assign present_seen = {present, frame_state == F_REF ? 21'd0 : present_thr0};

  final begin
    $display("centroid_store miter: %0d frame changes, %0d inner and %0d outer sums at their bound",
             frame_changes, extreme_inner, extreme_outer);
  end

endmodule

// Symbol step, token pipeline and frame-change sequence of the equalizer core.
module step_control
  import spey_dfe_pkg::*;
#(
  parameter int FFE_TAPS = 6
) (
  input  logic             clk,
  input  logic             rst_an,
  input  logic             scan_en,

  // FRAME RELEASE
  input  logic             rel_valid,
  input  logic [4:0]       rel_modcod,
  output logic             rel_ready,
  input  logic             init_done,

  // SAMPLE PAIRS
  input  logic             pr_valid,
  output logic             pr_ready,
  input  logic             pr_ctx,
  input  logic             pr_last,
  input  logic             pr_pad,
  output logic             pair_zero,        // drain step, shift in zeros
  output logic             pair_pad,         // second sample of this pair is the pad

  // EGRESS
  input  logic             eg_room,
  output logic             eg_push,
  output logic             eg_first,
  output logic             eg_last,

  // SETTINGS
  input  logic [4:0]       set_mu_f,
  input  logic [4:0]       set_mu_b,
  input  logic [2:0]       set_mu_c,
  input  logic [11:0]      set_v0_i,
  input  logic [11:0]      set_v0_q,
  input  logic [11:0]      set_v1_i,
  input  logic [11:0]      set_v1_q,
  output logic [4:0]       mu_f,
  output logic [4:0]       mu_b,
  output logic [2:0]       mu_c,
  output logic [11:0]      v0_i,
  output logic [11:0]      v0_q,
  output logic [11:0]      v1_i,
  output logic [11:0]      v1_q,
  output logic             fc_pulse,
  output logic [15:0]      frame_num,
  output logic [4:0]       frame_modcod,
  output logic [2:0]       frame_kind,

  // STEP
  output logic             adv_a,
  output logic             adv_b,
  output logic             gclk_step,
  output logic [3:0]       ffe_index,        // symbol in the filter product step
  output logic [9:0]       tok_valid,        // bit s: symbol in stage s
  output logic [9:0]       tok_last,
  output logic [9:0][3:0]  tok_index,

  // CENTROID TABLE SEQUENCE
  output logic             wb_start,
  output logic [4:0]       wb_modcod,
  output logic             ci_start,
  input  logic             seq_done,
  input  logic             last_freeze,

  // FULL REFRESH AND THRESHOLDS
  output logic             full_mode,
  output logic             full_read,
  output logic             full_real,
  output logic             full_write,
  output logic [4:0]       full_point,
  output logic [4:0]       full_point_write,
  output logic             th_start,
  output logic             th_finish
);

  localparam int NUM_TAPS = FFE_TAPS + 2;
  localparam int PAIR_AHEAD = FFE_TAPS / 4;             // steps from a symbol's pair to its FFE step
  localparam int STAGE0 = PAIR_AHEAD + 2;                // the filter and the Volterra section take stages -2 to 3
  localparam int DEPTH = STAGE0 + 10;

  typedef enum logic [3:0] {
    S_IDLE,
    S_WB,
    S_WB_WAIT,
    S_SET,
    S_CI,
    S_CI_WAIT,
    S_REF,
    S_CLEAR,
    S_RUN
  } state_t;

  state_t            state;
  logic              phase;
  logic              drain;
  logic              seen_payload;
  logic [3:0]        index_in;
  logic [4:0]        next_modcod;
  logic              prev_valid;
  logic              prev_pad;
  logic              pad_seen;
  logic [6:0]        ref_count;
  logic              go;
  logic              take;
  logic              frame_done;
  logic [DEPTH-1:0]  pipe_valid;
  logic [DEPTH-1:0]  pipe_first;
  logic [DEPTH-1:0]  pipe_last;
  logic [3:0]        pipe_index [DEPTH];

  // STEP ENABLES
  assign go = (state == S_RUN) && !phase && eg_room && (drain || pr_valid);
  assign adv_a = go;
  assign adv_b = phase;
  assign take = phase && !drain;
  assign pr_ready = take;
  assign pair_zero = drain;
  assign pair_pad = pr_pad && pr_last;
  assign rel_ready = (state == S_IDLE) && init_done;
  assign frame_done = phase && pipe_valid[STAGE0 + 8] && pipe_last[STAGE0 + 8];

  clock_gate u_step_gate (
    .clk     (clk),
    .en      (phase),
    .test_en (scan_en),
    .gclk    (gclk_step)
  );

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      phase <= 1'b0;
    end else begin
      phase <= go;
    end
  end

  // TOKENS
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      pipe_valid <= '0;
      pipe_first <= '0;
      pipe_last <= '0;
      for (int s = 0; s < DEPTH; s++) begin
        pipe_index[s] <= '0;
      end
    end else if (phase) begin
      pipe_valid <= {pipe_valid[DEPTH-2:0], take && !pr_ctx};
      pipe_first <= {pipe_first[DEPTH-2:0], take && !pr_ctx && !seen_payload};
      pipe_last <= {pipe_last[DEPTH-2:0], take && !pr_ctx && pr_last};
      pipe_index[0] <= index_in;
      for (int s = 1; s < DEPTH; s++) begin
        pipe_index[s] <= pipe_index[s-1];
      end
    end
  end

  always_comb begin
    ffe_index = pipe_index[PAIR_AHEAD];
    for (int s = 0; s < 10; s++) begin
      tok_valid[s] = pipe_valid[STAGE0 + s];
      tok_last[s] = pipe_last[STAGE0 + s];
      tok_index[s] = pipe_index[STAGE0 + s];
    end
  end

  // FRAME POSITION
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      drain <= 1'b0;
      seen_payload <= 1'b0;
      index_in <= '0;
      pad_seen <= 1'b0;
    end else if (state == S_CLEAR) begin
      drain <= 1'b0;
      seen_payload <= 1'b0;
      index_in <= '0;
      pad_seen <= 1'b0;
    end else if (take && !pr_ctx) begin
      seen_payload <= 1'b1;
      index_in <= (index_in == 4'(NUM_TAPS - 1)) ? 4'd0 : index_in + 4'd1;
      if (pr_last) begin
        drain <= 1'b1;
        pad_seen <= pr_pad;
      end
    end
  end

  // EGRESS PUSH
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      eg_push <= 1'b0;
      eg_first <= 1'b0;
      eg_last <= 1'b0;
    end else begin
      eg_push <= phase && pipe_valid[STAGE0 + 5];
      if (phase) begin
        eg_first <= pipe_first[STAGE0 + 5];
        eg_last <= pipe_last[STAGE0 + 5];
      end
    end
  end

  // FRAME CHANGE SEQUENCE
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      state <= S_IDLE;
      next_modcod <= '0;
      frame_modcod <= '0;
      frame_kind <= KIND_NONE;
      prev_valid <= 1'b0;
      prev_pad <= 1'b0;
      ref_count <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          if (rel_valid && init_done) begin
            next_modcod <= rel_modcod;
            state <= S_WB;
          end
        end
        S_WB: begin
          if (prev_valid && !prev_pad && !last_freeze) begin
            state <= S_WB_WAIT;
          end else begin
            state <= S_SET;
          end
        end
        S_WB_WAIT: begin
          if (seq_done) begin
            state <= S_SET;
          end
        end
        S_SET: begin
          frame_modcod <= next_modcod;
          frame_kind <= modcod_kind(next_modcod);
          state <= S_CI;
        end
        S_CI: begin
          state <= S_CI_WAIT;
        end
        S_CI_WAIT: begin
          if (seq_done) begin
            ref_count <= '0;
            state <= S_REF;
          end
        end
        S_REF: begin
          ref_count <= ref_count + 7'd1;
          if (ref_count == 7'd67) begin
            state <= S_CLEAR;
          end
        end
        S_CLEAR: begin
          state <= S_RUN;
        end
        default: begin
          if (frame_done) begin
            prev_valid <= 1'b1;
            prev_pad <= pad_seen;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  assign wb_start = (state == S_WB) && prev_valid && !prev_pad && !last_freeze;
  assign wb_modcod = frame_modcod;
  assign ci_start = (state == S_CI);
  assign fc_pulse = (state == S_SET);

  // Refresh of entry p: read in count 2p, real part in 2p + 1, imaginary part and write in 2p + 2.
  // full_read and full_real are registered from the count before, so that the centroid store's
  // row select and threshold parts start from a flop rather than from the state decode.
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      full_read <= 1'b0;
      full_real <= 1'b0;
    end else begin
      full_read <= (state == S_CI_WAIT && seq_done) || (state == S_REF && ref_count[0] && ref_count < 7'd63);
      full_real <= state == S_REF && !ref_count[0] && ref_count < 7'd63;
    end
  end

  assign full_mode = (state == S_REF);
  assign full_write = full_mode && !ref_count[0] && ref_count >= 7'd2 && ref_count <= 7'd64;
  assign full_point = ref_count[5:1];
  assign full_point_write = 5'(ref_count[6:1] - 6'd1);
  assign th_start = (state == S_CI_WAIT) && seq_done;
  assign th_finish = full_mode && ref_count == 7'd66;

  // ACTIVE SETTINGS
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      mu_f <= MU_F_DEFAULT;
      mu_b <= MU_B_DEFAULT;
      mu_c <= MU_C_DEFAULT;
      v0_i <= '0;
      v0_q <= '0;
      v1_i <= '0;
      v1_q <= '0;
      frame_num <= '0;
    end else begin
      if (state == S_SET) begin
        mu_f <= set_mu_f;
        mu_b <= set_mu_b;
        mu_c <= set_mu_c;
        v0_i <= set_v0_i;
        v0_q <= set_v0_q;
        v1_i <= set_v1_i;
        v1_q <= set_v1_q;
        frame_num <= frame_num + 16'd1;
      end
    end
  end

endmodule

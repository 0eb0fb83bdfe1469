// Released lms against the present lms on the same random stimulus.
module lms_miter_tb;

  localparam int N = 6;

  logic clk, rst_an, adv_a, adv_b, gclk_step;

  logic [9:0]  reg_i;
  logic [9:0]  reg_q;
  logic [15:0] rd_i;
  logic [15:0] rd_q;
  logic [15:0] cu_i;
  logic [15:0] cu_q;
  logic [15:0] z_i;
  logic [15:0] z_q;
  logic [15:0] ideal_i;
  logic [15:0] ideal_q;
  logic [4:0]  point;
  logic [4:0]  point_late;
  logic [4:0]  mu_f = 5'd15;
  logic [4:0]  mu_b = 5'd17;
  logic [3:0]  index_gather;
  logic [3:0]  index_merge;
  logic [3:0]  index_next;
  logic [3:0]  index_product;
  logic [3:0]  index_update;
  logic        valid_stage6;
  logic        valid_stage7;
  logic        valid_stage8;
  logic        hold;

  typedef struct packed {
    logic [N-2:0][11:0] w_i;
    logic [N-2:0][11:0] w_q;
    logic [11:0]        b1_i;
    logic [11:0]        b1_q;
    logic [11:0]        b2_i;
    logic [11:0]        b2_q;
    logic [11:0]        b3_i;
    logic [11:0]        b3_q;
  } taps_t;

  taps_t       released_taps;
  taps_t       present_taps;
  logic [12:0] released_a_i;
  logic [12:0] released_a_q;
  logic [12:0] present_a_i;
  logic [12:0] present_a_q;
  logic [$bits(taps_t)+25:0] released, present;

  assign released = {released_taps, released_a_i, released_a_q};
  assign present = {present_taps, present_a_i, present_a_q};

  miter_bench #(.UNIT ("lms"), .WIDTH ($bits(present))) u_bench (
    .hold (1'b0), .released (released), .present (present),
    .clk (clk), .rst_an (rst_an), .adv_a (adv_a), .adv_b (adv_b), .gclk_step (gclk_step)
  );

  // UNITS
  lms_released #(
    .FFE_TAPS (N)
  ) u_released (
    .clk           (clk),
    .rst_an        (rst_an),
    .scan_en       (1'b0),
    .adv_a         (adv_a),
    .adv_b         (adv_b),
    .gclk_step     (gclk_step),
    .reg_i         (reg_i),
    .reg_q         (reg_q),
    .rd_i          (rd_i),
    .rd_q          (rd_q),
    .cu_i          (cu_i),
    .cu_q          (cu_q),
    .point         (point),
    .point_late    (point_late),
    .index_gather  (index_gather),
    .index_merge   (index_merge),
    .index_next    (index_next),
    .index_product (index_product),
    .index_update  (index_update),
    .valid_stage6  (valid_stage6),
    .valid_stage7  (valid_stage7),
    .valid_stage8  (valid_stage8),
    .z_i           (z_i),
    .z_q           (z_q),
    .ideal_i       (ideal_i),
    .ideal_q       (ideal_q),
    .a_i           (released_a_i),
    .a_q           (released_a_q),
    .mu_f          (mu_f),
    .mu_b          (mu_b),
    .hold          (hold),
    .w_i           (released_taps.w_i),
    .w_q           (released_taps.w_q),
    .b1_i          (released_taps.b1_i),
    .b1_q          (released_taps.b1_q),
    .b2_i          (released_taps.b2_i),
    .b2_q          (released_taps.b2_q),
    .b3_i          (released_taps.b3_i),
    .b3_q          (released_taps.b3_q)
  );

  lms #(
    .FFE_TAPS (N)
  ) u_present (
    .clk           (clk),
    .rst_an        (rst_an),
    .scan_en       (1'b0),
    .adv_a         (adv_a),
    .adv_b         (adv_b),
    .gclk_step     (gclk_step),
    .reg_i         (reg_i),
    .reg_q         (reg_q),
    .rd_i          (rd_i),
    .rd_q          (rd_q),
    .cu_i          (cu_i),
    .cu_q          (cu_q),
    .point         (point),
    .point_late    (point_late),
    .index_gather  (index_gather),
    .index_merge   (index_merge),
    .index_next    (index_next),
    .index_product (index_product),
    .index_update  (index_update),
    .valid_stage6  (valid_stage6),
    .valid_stage7  (valid_stage7),
    .valid_stage8  (valid_stage8),
    .z_i           (z_i),
    .z_q           (z_q),
    .ideal_i       (ideal_i),
    .ideal_q       (ideal_q),
    .a_i           (present_a_i),
    .a_q           (present_a_q),
    .mu_f          (mu_f),
    .mu_b          (mu_b),
    .hold          (hold),
    .w_i           (present_taps.w_i),
    .w_q           (present_taps.w_q),
    .b1_i          (present_taps.b1_i),
    .b1_q          (present_taps.b1_q),
    .b2_i          (present_taps.b2_i),
    .b2_q          (present_taps.b2_q),
    .b3_i          (present_taps.b3_i),
    .b3_q          (present_taps.b3_q)
  );

  // STIMULUS
  // Errors and regressors come in several magnitude ranges, so that the taps spend time both
  // inside their range and at the limits.
  function automatic logic [15:0] random_value(input int unsigned range);
    case (range % 4)
      0:       return 16'($urandom);
      1:       return 16'($signed(7'($urandom)));
      2:       return 16'($signed(11'($urandom)));
      default: return 16'($signed(4'($urandom)));
    endcase
  endfunction

  function automatic logic [4:0] random_shift(input int unsigned range);
    case (range % 3)
      0:       return 5'($urandom);
      1:       return 5'd8 + 5'($urandom % 12);
      default: return 5'd15 + 5'($urandom % 3);
    endcase
  endfunction

  function automatic logic [3:0] random_index();
    return ($urandom % 8 == 0) ? 4'($urandom) : 4'($urandom % (N + 2));
  endfunction

  int unsigned range = 0;

  always @(posedge clk) begin
    if ($urandom % 5000 == 0) begin
      range <= $urandom;
    end
    reg_i <= 10'($urandom);
    reg_q <= 10'($urandom);
    rd_i <= random_value(range + $urandom % 2);
    rd_q <= random_value(range + $urandom % 2);
    cu_i <= random_value(range + $urandom % 2);
    cu_q <= random_value(range + $urandom % 2);
    z_i <= random_value(range);
    z_q <= random_value(range);
    ideal_i <= random_value(range);
    ideal_q <= random_value(range);
    point <= 5'($urandom % 4);
    point_late <= 5'($urandom % 4);
    index_gather <= random_index();
    index_merge <= random_index();
    index_next <= random_index();
    index_product <= random_index();
    index_update <= random_index();
    valid_stage6 <= ($urandom % 8) != 0;
    valid_stage7 <= ($urandom % 8) != 0;
    valid_stage8 <= ($urandom % 8) != 0;
    hold <= ($urandom % 6) == 0;
    if ($urandom % 64 == 0) begin
      mu_f <= random_shift(range >> 4);
      mu_b <= random_shift(range >> 6);
    end
  end

  // COVERAGE
  int unsigned writes = 0;
  int unsigned tap_changes = 0;
  taps_t       last_taps = '0;

  always @(negedge clk) begin
    if (present_taps != last_taps) begin
      tap_changes++;
    end
    last_taps <= present_taps;
    if (adv_b && valid_stage8 && !hold) begin
      writes++;
    end
  end

  final begin
    $display("lms miter: %0d tap writes, %0d cycles with a tap change", writes, tap_changes);
  end

endmodule

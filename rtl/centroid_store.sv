// Working centroids, centroid table banks, ring access and ring thresholds.
module centroid_store (
  input  logic        clk,
  input  logic        rst_an,
  input  logic        rst_sn,
  input  logic        scan_en,

  // RING ACCESS
  input  logic        ct_req,
  input  logic        ct_we,
  input  logic [9:0]  ct_addr,
  input  logic [31:0] ct_wdata,
  output logic        ct_ack,
  output logic [31:0] ct_rdata,

  // INITIALIZATION
  output logic        init_done,
  output logic [4:0]  init_modcod,
  output logic [4:0]  init_point,
  input  logic [15:0] init_i,
  input  logic [15:0] init_q,

  // FRAME CHANGE
  input  logic        wb_start,
  input  logic [4:0]  wb_modcod,
  input  logic        ci_start,
  input  logic [4:0]  ci_modcod,
  output logic        seq_done,

  // READ PORT
  input  logic        step_read,
  input  logic [4:0]  step_point,
  input  logic        full_read,
  input  logic [4:0]  full_point,
  output logic [15:0] rd_i,
  output logic [15:0] rd_q,
  output logic [31:0][31:0] entries,

  // UPDATE
  input  logic        upd_step,
  input  logic        upd_write,
  input  logic [15:0] z_i,
  input  logic [15:0] z_q,
  input  logic [2:0]  mu_c,
  output logic [15:0] cu_i,
  output logic [15:0] cu_q,

  // RING THRESHOLDS
  input  logic [2:0]  kind,
  input  logic        th_start,
  input  logic        th_sample,
  input  logic [4:0]  th_point,
  input  logic        th_finish,
  output logic [20:0] thr0,
  output logic [20:0] thr1
);

  import spey_dfe_pkg::*;

  typedef enum logic [2:0] {
    M_INIT,
    M_IDLE,
    M_WB,
    M_CI,
    M_RING
  } mode_t;

  // Working centroids, entry p in bank p[1:0] at row p[4:2].
  logic [15:0] cent_i [32];
  logic [15:0] cent_q [32];
  logic [31:0] cent_en;
  logic [31:0] cent_clk;
  logic [15:0] bus_i [4];
  logic [15:0] bus_q [4];

  // Bank pins and read pipeline
  logic [3:0]  men_q;
  logic [3:0]  wen_q;
  logic [3:0]  ren_q;
  logic [7:0]  addr_q [4];
  logic [31:0] din_q [4];
  logic [31:0] dout [4];
  logic [31:0] ct_capture_q [4];

  mode_t       mode;
  logic [9:0]  count;
  logic        wb_pending;
  logic        ci_pending;
  logic [4:0]  seq_modcod;
  logic        read_sent;
  logic        read_pending;
  logic        read_captured;
  logic [2:0]  read_row;
  logic [2:0]  pending_row;
  logic [2:0]  captured_row;
  logic        read_ring;
  logic        pending_ring;
  logic        captured_ring;
  logic        ring_wait_low;
  logic        ring_write;
  logic [1:0]  ring_bank;
  logic [4:0]  run_modcod;
  logic [31:0] ring_written;
  logic        ci_last;
  logic        ring_start;
  logic        init_issue;
  logic [1:0]  init_live;
  logic [9:0]  init_index [2];   // lookup index one and two cycles behind count
  logic [31:0] init_word;

  logic [4:0]  read_sel;
  logic [15:0] row_i [4];
  logic [15:0] row_q [4];
  logic [15:0] new_i;
  logic [15:0] new_q;

  // BANKS
  sram_1p_256x32 u_ct_bank0 (
    .clk     (clk),
    .men     (men_q[0]),
    .wen     (wen_q[0]),
    .ren     (ren_q[0]),
    .addr    (addr_q[0]),
    .din     (din_q[0]),
    .dout    (dout[0]),
    .test_en (scan_en)
  );

  sram_1p_256x32 u_ct_bank1 (
    .clk     (clk),
    .men     (men_q[1]),
    .wen     (wen_q[1]),
    .ren     (ren_q[1]),
    .addr    (addr_q[1]),
    .din     (din_q[1]),
    .dout    (dout[1]),
    .test_en (scan_en)
  );

  sram_1p_256x32 u_ct_bank2 (
    .clk     (clk),
    .men     (men_q[2]),
    .wen     (wen_q[2]),
    .ren     (ren_q[2]),
    .addr    (addr_q[2]),
    .din     (din_q[2]),
    .dout    (dout[2]),
    .test_en (scan_en)
  );

  sram_1p_256x32 u_ct_bank3 (
    .clk     (clk),
    .men     (men_q[3]),
    .wen     (wen_q[3]),
    .ren     (ren_q[3]),
    .addr    (addr_q[3]),
    .din     (din_q[3]),
    .dout    (dout[3]),
    .test_en (scan_en)
  );

  // ROW SELECT
  assign read_sel = full_read ? full_point : step_point;

  // Write-back reads a row per cycle through one-hot row selects, one set per bank. Each
  // set carries the bank's own ring-written mask, which matters nowhere else, since a
  // masked entry is not written.
  logic [7:0] wb_pick [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      row_i[b] = '0;
      row_q[b] = '0;
      for (int r = 0; r < 8; r++) begin
        row_i[b] = row_i[b] | (wb_pick[b][r] ? cent_i[4*r + b] : 16'd0);
        row_q[b] = row_q[b] | (wb_pick[b][r] ? cent_q[4*r + b] : 16'd0);
      end
    end
  end

  // TABLE SEQUENCER
  // The lookup registers its inputs, so an ideal point is captured here two cycles after its
  // index is sent and written from init_word one cycle later.
  assign init_modcod = count[9:5];
  assign init_point = count[4:0];
  assign ring_start = mode == M_IDLE && !wb_pending && !ci_pending && ct_req && !ring_wait_low;
  assign ci_last = read_captured && !captured_ring && captured_row == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_sn) begin
      mode <= M_INIT;
      count <= '0;
      init_done <= 1'b0;
      wb_pending <= 1'b0;
      ci_pending <= 1'b0;
      seq_modcod <= '0;
      seq_done <= 1'b0;
      men_q <= '0;
      wen_q <= '0;
      ren_q <= '0;
      for (int b = 0; b < 4; b++) begin
        addr_q[b] <= '0;
        din_q[b] <= '0;
      end
      read_sent <= 1'b0;
      read_pending <= 1'b0;
      read_captured <= 1'b0;
      read_row <= '0;
      pending_row <= '0;
      captured_row <= '0;
      read_ring <= 1'b0;
      pending_ring <= 1'b0;
      captured_ring <= 1'b0;
      ring_wait_low <= 1'b0;
      ring_write <= 1'b0;
      ring_bank <= '0;
      run_modcod <= '0;
      ring_written <= '0;
      ct_ack <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        wb_pick[b] <= '0;
      end
      init_issue <= 1'b1;
      init_live <= '0;
      init_index[0] <= '0;
      init_index[1] <= '0;
      init_word <= '0;
    end else begin
      men_q <= '0;
      wen_q <= '0;
      ren_q <= '0;
      seq_done <= 1'b0;
      ct_ack <= 1'b0;
      read_sent <= 1'b0;
      read_ring <= 1'b0;
      read_pending <= read_sent;
      pending_row <= read_row;
      pending_ring <= read_ring;
      read_captured <= read_pending;
      captured_row <= pending_row;
      captured_ring <= pending_ring;
      if (wb_start) begin
        wb_pending <= 1'b1;
      end
      if (ci_start) begin
        ci_pending <= 1'b1;
      end
      if (ring_wait_low && !ct_req) begin
        ring_wait_low <= 1'b0;
      end
      case (mode)
        M_INIT: begin
          for (int b = 0; b < 4; b++) begin
            men_q[b] <= init_live[1] && init_index[1][1:0] == 2'(b);
            wen_q[b] <= init_live[1] && init_index[1][1:0] == 2'(b);
            addr_q[b] <= {init_index[1][9:5], init_index[1][4:2]};
          end
          count <= count + 10'd1;
          if (count == 10'd1023) begin
            init_issue <= 1'b0;
          end
          if (init_live[1] && init_index[1] == 10'd1023) begin
            mode <= M_IDLE;
          end
        end
        M_IDLE: begin
          init_done <= 1'b1;
          count <= '0;
          if (wb_pending) begin
            for (int b = 0; b < 4; b++) begin
              wb_pick[b] <= {7'd0, !ring_written[b]};
            end
            wb_pending <= 1'b0;
            seq_modcod <= wb_modcod;
            mode <= M_WB;
          end else if (ci_pending) begin
            ci_pending <= 1'b0;
            seq_modcod <= ci_modcod;
            run_modcod <= ci_modcod;
            ring_written <= '0;
            mode <= M_CI;
          end else if (ct_req && !ring_wait_low) begin
            ring_bank <= ct_addr[1:0];
            ring_write <= ct_we;
            ring_wait_low <= 1'b1;
            men_q[ct_addr[1:0]] <= 1'b1;
            wen_q[ct_addr[1:0]] <= ct_we;
            ren_q[ct_addr[1:0]] <= !ct_we;
            addr_q[ct_addr[1:0]] <= {ct_addr[9:5], ct_addr[4:2]};
            if (ct_we && ct_addr[9:5] == run_modcod) begin
              ring_written[ct_addr[4:0]] <= 1'b1;
            end
            read_sent <= !ct_we;
            read_ring <= 1'b1;
            mode <= M_RING;
          end
        end
        M_WB: begin
          for (int b = 0; b < 4; b++) begin
            men_q[b] <= !ring_written[{count[2:0], 2'(b)}];
            wen_q[b] <= !ring_written[{count[2:0], 2'(b)}];
            addr_q[b] <= {seq_modcod, count[2:0]};
            for (int r = 0; r < 8; r++) begin
              wb_pick[b][r] <= r == int'(count[2:0]) + 1 && !ring_written[4*r + b];
            end
          end
          count <= count + 10'd1;
          if (count[2:0] == 3'd7) begin
            seq_done <= 1'b1;
            mode <= M_IDLE;
          end
        end
        M_CI: begin
          if (count[3] == 1'b0) begin
            for (int b = 0; b < 4; b++) begin
              men_q[b] <= 1'b1;
              ren_q[b] <= 1'b1;
              addr_q[b] <= {seq_modcod, count[2:0]};
            end
            read_sent <= 1'b1;
            read_row <= count[2:0];
            count <= count + 10'd1;
          end
          if (ci_last) begin
            seq_done <= 1'b1;
            mode <= M_IDLE;
          end
        end
        default: begin
          // A write is sampled by the macro at the next edge, a read is captured one edge later.
          if (ring_write || (read_captured && captured_ring)) begin
            ct_ack <= 1'b1;
            mode <= M_IDLE;
          end
        end
      endcase

      // INITIALIZATION PIPELINE
      init_live <= {init_live[0], mode == M_INIT && init_issue};
      init_index[0] <= count;
      init_index[1] <= init_index[0];
      init_word <= {init_i, init_q};

      // Only the source of the current write is nonzero.
      for (int b = 0; b < 4; b++) begin
        din_q[b] <= {row_i[b], row_q[b]} | ((mode == M_INIT) ? init_word : 32'd0)
                  | ((ring_start && ct_addr[1:0] == 2'(b)) ? ct_wdata : 32'd0);
      end
    end
  end

  // READ CAPTURE
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      for (int b = 0; b < 4; b++) begin
        ct_capture_q[b] <= '0;
      end
    end else if (read_pending) begin
      for (int b = 0; b < 4; b++) begin
        ct_capture_q[b] <= dout[b];
      end
    end
  end

  assign ct_rdata = ct_capture_q[ring_bank];

  // WORKING CENTROID UPDATE
  // c = sat(c + rsh(z - c, mu_c), 16) for the decided point, from the value read in cycle A.
  logic signed [16:0] diff_i;
  logic signed [16:0] diff_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;

  always_comb begin
    diff_i = $signed({z_i[15], z_i}) - $signed({rd_i[15], rd_i});
    diff_q = $signed({z_q[15], z_q}) - $signed({rd_q[15], rd_q});
    sum_i = $signed({{2{rd_i[15]}}, rd_i}) + 18'($signed(diff_i >>> mu_c));
    sum_q = $signed({{2{rd_q[15]}}, rd_q}) + 18'($signed(diff_q >>> mu_c));
    new_i = saturate16(sum_i);
    new_q = saturate16(sum_q);
  end

  function automatic logic [15:0] saturate16(input logic signed [17:0] value);
    logic [15:0] result;
    if (value > 18'sd32767) begin
      result = 16'h7fff;
    end else if (value < -18'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  // READ PORT AND UPDATED VALUE
  logic [31:0] read_pick;
  logic [15:0] read_i;
  logic [15:0] read_q;

  always_comb begin
    read_pick = 32'd1 << read_sel;
    read_i = '0;
    read_q = '0;
    for (int p = 0; p < 32; p++) begin
      read_i = read_i | (read_pick[p] ? cent_i[p] : 16'd0);
      read_q = read_q | (read_pick[p] ? cent_q[p] : 16'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      rd_i <= '0;
      rd_q <= '0;
      cu_i <= '0;
      cu_q <= '0;
    end else begin
      if (step_read || full_read) begin
        rd_i <= read_i;
        rd_q <= read_q;
      end
      if (upd_step) begin
        cu_i <= upd_write ? new_i : rd_i;
        cu_q <= upd_write ? new_q : rd_q;
      end
    end
  end

  // WORKING CENTROID ENTRIES
  logic ci_write;
  assign ci_write = read_captured && !captured_ring;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bus_i[b] = ci_write ? ct_capture_q[b][31:16] : new_i;
      bus_q[b] = ci_write ? ct_capture_q[b][15:0] : new_q;
    end
    for (int p = 0; p < 32; p++) begin
      cent_en[p] = (ci_write && captured_row == 3'(p >> 2)) || (upd_step && upd_write && step_point == 5'(p));
    end
  end

  for (genvar p = 0; p < 32; p++) begin : g_entry
    clock_gate u_gate (
      .clk     (clk),
      .en      (cent_en[p]),
      .test_en (scan_en),
      .gclk    (cent_clk[p])
    );

    logic [15:0] entry_i;
    logic [15:0] entry_q;

    always_ff @(posedge cent_clk[p] or negedge rst_an) begin
      if (!rst_an) begin
        entry_i <= '0;
        entry_q <= '0;
      end else begin
        entry_i <= bus_i[p % 4];
        entry_q <= bus_q[p % 4];
      end
    end

    assign cent_i[p] = entry_i;
    assign cent_q[p] = entry_q;
    assign entries[p] = {entry_i, entry_q};
  end

  // RING THRESHOLDS
  // S_r sums |rsh(c, 6)|2 over ring r; T_j = (S_j G_j + S_(j+1) G_(j+1)) >> 16.
  // One squarer takes the I part of entry p in the cycle after its read and the Q part in the
  // cycle after that, and adds each to the sum of the ring being read.
  logic [9:0]  part;              // sign and one's-complement magnitude of the part squared
  logic [9:0]  part_next;
  logic        part_q;            // part holds the Q part
  logic        ring_first;        // the entry squared in this cycle starts its ring
  logic [23:0] ring_next;
  logic [23:0] ring_sum;
  logic [21:0] inner_sum;         // S0
  logic [22:0] middle_sum;        // S1

  // COARSE PARTS
  function automatic logic [9:0] fold(input logic [9:0] value);
    return {value[9], value[8:0] ^ {9{value[9]}}};
  endfunction

  // The parts are loaded with rd in the frame change, into registers of their own beside the
  // squarer, so that the wide load of rd stays off the square's path.
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      part <= '0;
      part_next <= '0;
    end else if (full_read) begin
      part <= fold(read_i[15:6]);
      part_next <= fold(read_q[15:6]);
    end else if (th_sample) begin
      part <= part_next;
    end
  end

  // SQUARE AND RING SUM
  // (m + s)^2 = m^2 + s (2m + 1). The products m_j m_k are packed into rows with disjoint
  // columns as in the slicer, and the ring sum joins them as one more row.
  function automatic logic [23:0] product_row(input logic [8:0] magnitude, input int k);
    logic [23:0] row;
    row = '0;
    for (int j = k + 1; j < 9; j++) begin
      row[k + 1 + j] = magnitude[k] & magnitude[j];
    end
    return row;
  endfunction

  function automatic logic [47:0] add_rows(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  logic [8:0]  magnitude;
  logic        sign;
  logic [23:0] rows [7];
  logic [23:0] level1 [4];
  logic [23:0] level2 [2];
  logic [23:0] level3 [2];
  logic [23:0] level4 [2];

  always_comb begin
    {sign, magnitude} = part;
    rows[0] = product_row(magnitude, 0) | product_row(magnitude, 4) | product_row(magnitude, 6)
            | product_row(magnitude, 7);
    rows[1] = product_row(magnitude, 1) | product_row(magnitude, 5);
    rows[2] = product_row(magnitude, 2);
    rows[3] = product_row(magnitude, 3);
    rows[4] = '0;
    rows[5] = '0;
    for (int j = 0; j < 9; j++) begin
      rows[4][2*j] = magnitude[j];
    end

    // Sign term s + 2 s m in the free columns
    rows[2][0] = sign;
    rows[2][2] = sign & magnitude[1];
    rows[2][4] = sign & magnitude[3];
    rows[3][6] = sign & magnitude[5];
    rows[5][8] = sign & magnitude[7];
    for (int j = 0; j < 9; j += 2) begin
      rows[4][j + 1] = sign & magnitude[j];
    end
    rows[6] = ring_first ? 24'd0 : ring_sum;

    {level1[0], level1[1]} = add_rows(rows[0], rows[1], rows[2]);
    {level1[2], level1[3]} = add_rows(rows[3], rows[4], rows[5]);
    {level2[0], level2[1]} = add_rows(level1[0], level1[1], level1[2]);
    {level3[0], level3[1]} = add_rows(level1[3], rows[6], level2[0]);
    {level4[0], level4[1]} = add_rows(level3[0], level3[1], level2[1]);
    ring_next = level4[0] + level4[1];
  end

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      part_q <= 1'b0;
      ring_first <= 1'b0;
      ring_sum <= '0;
      inner_sum <= '0;
      middle_sum <= '0;
    end else begin
      part_q <= th_sample;
      if (th_start || (full_read && (full_point == 5'd4 || full_point == 5'd16))) begin
        ring_first <= 1'b1;
      end else if (th_sample) begin
        ring_first <= 1'b0;
      end
      if (th_sample || part_q) begin
        ring_sum <= ring_next;
      end
      if (th_sample && th_point == 5'd4) begin
        inner_sum <= ring_sum[21:0];
      end
      if (th_sample && th_point == 5'd16) begin
        middle_sum <= ring_sum[22:0];
      end
    end
  end

  // WEIGHTS
  // One adder forms M = floor(S1 2731 / 2^11) while the outer ring is read, in six steps of
  // M = (M >> 2) + S1 from M = 2 S1, since 2 x 2731 = 2 + 4 + 16 + ... + 4096. A step drops
  // only bits below the final scale, so M is exact. T0 = ((M >> 2) + S0) >> 3 follows in the
  // next sample cycle, and T1 = (M + S2) >> 5 one cycle after th_finish. S2, the sum of
  // entries 16 to 31, counts for 32APSK only.
  logic [23:0] middle_weighted;   // M
  logic        weight_step;
  logic        inner_turn;        // the adder forms T0 in this cycle
  logic        finish_late;
  logic [23:0] weight_a;
  logic [23:0] weight_b;
  logic [24:0] weight_total;
  logic [20:0] outer_threshold;

  assign weight_step = th_sample && th_point >= 5'd17 && th_point <= 5'd22;

  always_comb begin
    weight_a = finish_late ? middle_weighted : middle_weighted >> 2;
    if (inner_turn) begin
      weight_b = 24'(inner_sum);
    end else if (finish_late) begin
      weight_b = (kind == KIND_32APSK) ? ring_sum : 24'd0;
    end else begin
      weight_b = 24'(middle_sum);
    end
    weight_total = 25'(weight_a) + 25'(weight_b);
  end

  // The slicer tests T1 alone for the outer ring, which matches r = 0 below T0, 1 below T1, else 2 only
  // while T0 <= T1. Holding T1 as the larger of the two gives the same rings for every pair and keeps the
  // extra compare out of the decision loop.
  assign outer_threshold = (21'(weight_total[24:5]) < thr0) ? thr0 : 21'(weight_total[24:5]);

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      middle_weighted <= '0;
      inner_turn <= 1'b0;
      finish_late <= 1'b0;
      thr0 <= '0;
      thr1 <= '0;
    end else begin
      inner_turn <= full_read && full_point == 5'd23;
      finish_late <= th_finish;
      if (th_sample && th_point == 5'd16) begin
        middle_weighted <= {ring_sum[22:0], 1'b0};
      end else if (weight_step) begin
        middle_weighted <= weight_total[23:0];
      end
      if (inner_turn) begin
        thr0 <= 21'(weight_total[23:3]);
      end
      if (finish_late) begin
        thr1 <= outer_threshold;
      end
    end
  end

endmodule

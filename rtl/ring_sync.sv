// Handshakes between ring_clk and clk, and the clk-side register file.
module ring_sync #(
  parameter int FFE_TAPS = 6
) (
  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst_an,
  input  logic        exec_req,
  input  logic        exec_we,
  input  logic [15:0] exec_addr,
  input  logic [31:0] exec_wdata,
  output logic        exec_done,
  output logic [31:0] exec_rdata,
  output logic        exec_err,

  // CLK SIDE
  input  logic        clk,
  input  logic        rst_an,
  input  logic        rst_sn,

  // settings
  output logic [4:0]  set_mu_f,
  output logic [4:0]  set_mu_b,
  output logic [2:0]  set_mu_c,
  output logic [11:0] set_v0_i,
  output logic [11:0] set_v0_q,
  output logic [11:0] set_v1_i,
  output logic [11:0] set_v1_q,
  input  logic        fc_pulse,
  input  logic [15:0] frame_num,

  // status pulses
  input  logic        cnt_mc_dropped,
  input  logic        cnt_timeout,
  input  logic        cnt_dummy,
  input  logic        cnt_malformed,

  // centroid table
  output logic        ct_req,
  output logic        ct_we,
  output logic [9:0]  ct_addr,
  output logic [31:0] ct_wdata,
  input  logic        ct_ack,
  input  logic [31:0] ct_rdata
);

  localparam logic [31:0] ID_VALUE = {16'h5dfe, 8'h01, 8'(FFE_TAPS)};
  localparam logic [31:0] ADAPT_RESET = 32'h0005_1211;

  // ---------------------------------------------------------------------
  // RING SIDE
  // ---------------------------------------------------------------------

  typedef enum logic {
    RING_IDLE = 1'b0,
    RING_WAIT = 1'b1
  } ring_state_t;

  ring_state_t ring_state_q;
  logic        req_r;
  logic        ring_up_r;
  logic        clk_up_r;
  logic        ack_r;
  logic        busy_r;
  logic [15:0] request_addr_r;   // no reset, see the start condition
  logic [31:0] request_wdata_r;
  logic        request_we_r;
  logic        ring_start;

  logic        ack_c;
  logic        busy_c;
  logic        clk_up_c;
  logic [31:0] response_rdata_c;
  logic        response_err_c;

  sync_2ff #(.WIDTH(3)) u_ring_in_sync (
    .clk    (ring_clk),
    .rst_an (ring_rst_an),
    .d      ({clk_up_c, ack_c, busy_c}),
    .q      ({clk_up_r, ack_r, busy_r})
  );

  always_ff @(posedge ring_clk or negedge ring_rst_an) begin
    if (!ring_rst_an) begin
      ring_up_r <= 1'b0;
    end else begin
      ring_up_r <= 1'b1;
    end
  end

  // The request words change only while the clk side is seen idle, so a
  // reset of either side never lets clk sample a changing address.
  assign ring_start = (ring_state_q == RING_IDLE) && exec_req && clk_up_r && !busy_r && !ack_r;

  always_ff @(posedge ring_clk or negedge ring_rst_an) begin
    if (!ring_rst_an) begin
      ring_state_q <= RING_IDLE;
      req_r <= 1'b0;
    end else begin
      case (ring_state_q)
        RING_IDLE: begin
          if (ring_start) begin
            ring_state_q <= RING_WAIT;
            req_r <= 1'b1;
          end
        end

        RING_WAIT: begin
          if (!clk_up_r || ack_r) begin
            ring_state_q <= RING_IDLE;
            req_r <= 1'b0;
          end
        end

        default: begin
          ring_state_q <= RING_IDLE;
          req_r <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_start) begin
      request_addr_r <= exec_addr;
      request_wdata_r <= exec_wdata;
      request_we_r <= exec_we;
    end
  end

  // A request met by a clk reset is answered at once with an error.
  always_comb begin
    exec_done = 1'b0;
    if (ring_state_q == RING_IDLE) begin
      exec_done = exec_req && !clk_up_r;
    end else begin
      exec_done = !clk_up_r || ack_r;
    end
  end

  assign exec_err = !clk_up_r || response_err_c;
  assign exec_rdata = response_rdata_c;

  // ---------------------------------------------------------------------
  // CLK SIDE
  // ---------------------------------------------------------------------

  typedef enum logic [1:0] {
    CLK_IDLE     = 2'd0,
    CLK_DECODE   = 2'd1,
    CLK_CENTROID = 2'd2,
    CLK_DONE     = 2'd3
  } clk_state_t;

  clk_state_t  clk_state_q;
  logic        req_c;
  logic        ring_up_c;
  logic [15:0] capture_addr_c;
  logic [31:0] capture_wdata_c;
  logic        capture_we_c;
  logic        ct_req_q;
  logic        is_centroid;
  logic        is_register;
  logic        register_write;
  logic        settings_write;
  logic [31:0] register_rdata;

  logic [31:0] adapt_q;
  logic [23:0] volt0_q;
  logic [23:0] volt1_q;
  logic        pending_q;
  logic [14:0] applied_q;
  logic [7:0]  count_dropped_q;
  logic [7:0]  count_timeout_q;
  logic [7:0]  count_dummy_q;
  logic [7:0]  count_malformed_q;

  // TRANSFER REGISTERS AND RESET
  // The address, data and command of a transfer have no reset on either
  // side, and each changes only while the other side is idle. On this side
  // they drive the centroid SRAM pin registers through ct_req_q, which is the
  // only qualifier and takes the synchronous reset rst_sn like the rest of
  // the handshake. The request synchronizer has no asynchronous clear either,
  // so an rst_n edge can never change the capture enable near a clk edge.
  sync_2ff #(.WIDTH(2), .CLEAR(1'b0)) u_clk_in_sync (
    .clk    (clk),
    .rst_an (rst_an),
    .d      ({ring_up_r, req_r}),
    .q      ({ring_up_c, req_c})
  );

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      clk_up_c <= 1'b0;
    end else begin
      clk_up_c <= 1'b1;
    end
  end

  assign is_centroid = capture_addr_c[15:10] == 6'b100000;
  assign is_register = (capture_addr_c[15:3] == 13'd0) && (capture_addr_c[2:0] <= 3'd5);

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (!rst_sn) begin
      clk_state_q <= CLK_IDLE;
      ack_c <= 1'b0;
      busy_c <= 1'b0;
      ct_req_q <= 1'b0;
    end else begin
      case (clk_state_q)
        CLK_IDLE: begin
          if (req_c && ring_up_c) begin
            clk_state_q <= CLK_DECODE;
            busy_c <= 1'b1;
          end
        end

        CLK_DECODE: begin
          if (is_centroid) begin
            clk_state_q <= CLK_CENTROID;
            ct_req_q <= 1'b1;
          end else begin
            clk_state_q <= CLK_DONE;
            ack_c <= 1'b1;
          end
        end

        CLK_CENTROID: begin
          if (ct_ack) begin
            clk_state_q <= CLK_DONE;
            ct_req_q <= 1'b0;
            ack_c <= 1'b1;
          end
        end

        CLK_DONE: begin
          if (!req_c) begin
            clk_state_q <= CLK_IDLE;
            ack_c <= 1'b0;
            busy_c <= 1'b0;
          end
        end

        default: begin
          clk_state_q <= CLK_IDLE;
        end
      endcase
    end
  end

  // The ring words are stable while req_c is high, so they are copied once.
  always_ff @(posedge clk) begin
    if (rst_sn && (clk_state_q == CLK_IDLE) && req_c && ring_up_c) begin
      capture_addr_c <= request_addr_r;
      capture_wdata_c <= request_wdata_r;
      capture_we_c <= request_we_r;
    end
  end

  // The response holds until the next request, which the ring starts only
  // after it has taken this one.
  always_ff @(posedge clk) begin
    if (clk_state_q == CLK_DECODE) begin
      response_rdata_c <= (is_register && !capture_we_c) ? register_rdata : 32'd0;
      response_err_c <= !is_register && !is_centroid;
    end else if ((clk_state_q == CLK_CENTROID) && ct_ack) begin
      response_rdata_c <= capture_we_c ? 32'd0 : ct_rdata;
      response_err_c <= 1'b0;
    end
  end

  assign ct_req = ct_req_q;
  assign ct_we = capture_we_c;
  assign ct_addr = capture_addr_c[9:0];
  assign ct_wdata = capture_wdata_c;

  // REGISTER FILE
  assign register_write = (clk_state_q == CLK_DECODE) && is_register && capture_we_c;
  assign settings_write = register_write && (capture_addr_c[2:0] >= 3'd1) && (capture_addr_c[2:0] <= 3'd3);

  always_comb begin
    case (capture_addr_c[2:0])
      3'd0: register_rdata = ID_VALUE;
      3'd1: register_rdata = adapt_q;
      3'd2: register_rdata = {4'd0, volt0_q[23:12], 4'd0, volt0_q[11:0]};
      3'd3: register_rdata = {4'd0, volt1_q[23:12], 4'd0, volt1_q[11:0]};
      3'd4: register_rdata = {pending_q, applied_q, frame_num};
      3'd5: register_rdata = {count_malformed_q, count_dummy_q, count_timeout_q, count_dropped_q};
      default: register_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      adapt_q <= ADAPT_RESET;
      volt0_q <= 24'd0;
      volt1_q <= 24'd0;
    end else if (register_write) begin
      case (capture_addr_c[2:0])
        3'd1: adapt_q <= capture_wdata_c & 32'h0007_1f1f;
        3'd2: volt0_q <= {capture_wdata_c[27:16], capture_wdata_c[11:0]};
        3'd3: volt1_q <= {capture_wdata_c[27:16], capture_wdata_c[11:0]};
        default: begin
        end
      endcase
    end
  end

  assign set_mu_f = adapt_q[4:0];
  assign set_mu_b = adapt_q[12:8];
  assign set_mu_c = adapt_q[18:16];
  assign set_v0_i = volt0_q[11:0];
  assign set_v0_q = volt0_q[23:12];
  assign set_v1_i = volt1_q[11:0];
  assign set_v1_q = volt1_q[23:12];

  // FRAME STATUS
  // fc_pulse marks the cycle whose closing edge copies the settings and counts the frame number up, so the
  // status changes at that edge too. A write in that cycle missed the copy and stays pending, while an
  // earlier pending write was copied and names the new frame.
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      pending_q <= 1'b0;
      applied_q <= 15'd0;
    end else begin
      if (settings_write) begin
        pending_q <= 1'b1;
      end else if (fc_pulse) begin
        pending_q <= 1'b0;
      end
      if (fc_pulse && pending_q) begin
        applied_q <= 15'(frame_num[14:0] + 15'd1);
      end
    end
  end

  // SATURATING COUNTERS
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      count_dropped_q <= 8'd0;
      count_timeout_q <= 8'd0;
      count_dummy_q <= 8'd0;
      count_malformed_q <= 8'd0;
    end else begin
      if (cnt_mc_dropped && (count_dropped_q != 8'hff)) begin
        count_dropped_q <= count_dropped_q + 8'd1;
      end
      if (cnt_timeout && (count_timeout_q != 8'hff)) begin
        count_timeout_q <= count_timeout_q + 8'd1;
      end
      if (cnt_dummy && (count_dummy_q != 8'hff)) begin
        count_dummy_q <= count_dummy_q + 8'd1;
      end
      if (cnt_malformed && (count_malformed_q != 8'hff)) begin
        count_malformed_q <= count_malformed_q + 8'd1;
      end
    end
  end

endmodule

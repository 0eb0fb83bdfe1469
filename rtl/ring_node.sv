// Register-ring node: receives a packet, has it executed and forwards it.
module ring_node #(
  parameter logic [5:0] NODE = 6'd1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_an,

  // RING LINKS
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // EXECUTION
  output logic        exec_req,
  output logic        exec_we,
  output logic [15:0] exec_addr,
  output logic [31:0] exec_wdata,
  input  logic        exec_done,
  input  logic [31:0] exec_rdata,
  input  logic        exec_err
);

  typedef enum logic [1:0] {
    EMPTY   = 2'd0,
    EXECUTE = 2'd1,
    SEND    = 2'd2
  } hold_t;

  logic       in_valid_d1;
  logic       in_valid_d2;
  logic       in_valid_d3;
  logic [7:0] in_data_d1;
  logic [7:0] in_data_d2;
  logic       packet_start;
  logic       held_d1;
  logic       held_d2;

  logic       rx_active_q;
  logic       rx_keep_q;
  logic [2:0] rx_count_q;
  logic       rx_complete;
  logic [7:0] packet_q [8];

  hold_t      hold_q;
  logic [2:0] tx_count_q;
  logic       out_valid_q;
  logic [7:0] out_data_q;
  logic       for_node;

  // INPUT STAGES
  // These flops run through reset, so a packet that starts on the first
  // edge after ring_rst_n rises reaches the receiver once its reset is gone.
  // The third valid stage tells a packet start from a tail seen after reset.
  always_ff @(posedge ring_clk) begin
    in_valid_d1 <= ring_in_valid;
    in_valid_d2 <= in_valid_d1;
    in_valid_d3 <= in_valid_d2;
    in_data_d1 <= ring_in_data;
    in_data_d2 <= in_data_d1;
  end

  assign packet_start = in_valid_d2 && !in_valid_d3;

  // A packet is held from its first byte until its last byte has left, so
  // a new packet is dropped if the hold covered the edge its first byte
  // arrived (delayed copy) or an earlier packet has finished arriving since.
  always_ff @(posedge ring_clk or negedge ring_rst_an) begin
    if (!ring_rst_an) begin
      held_d1 <= 1'b0;
      held_d2 <= 1'b0;
    end else begin
      held_d1 <= hold_q != EMPTY;
      held_d2 <= held_d1;
    end
  end

  // RECEIVE
  always_ff @(posedge ring_clk or negedge ring_rst_an) begin
    if (!ring_rst_an) begin
      rx_active_q <= 1'b0;
      rx_keep_q <= 1'b0;
      rx_count_q <= 3'd0;
    end else if (packet_start) begin
      rx_active_q <= 1'b1;
      rx_keep_q <= !held_d2 && (hold_q == EMPTY);
      rx_count_q <= 3'd1;
    end else if (rx_active_q) begin
      if (!in_valid_d2 || (rx_count_q == 3'd7)) begin
        rx_active_q <= 1'b0;
      end
      rx_count_q <= rx_count_q + 3'd1;
    end
  end

  assign rx_complete = rx_active_q && rx_keep_q && in_valid_d2 && (rx_count_q == 3'd7);
  assign for_node = (packet_q[0][5:0] == NODE);

  // PACKET BUFFER
  always_ff @(posedge ring_clk) begin
    if (packet_start && !held_d2 && (hold_q == EMPTY)) begin
      packet_q[0] <= in_data_d2;
    end else if (rx_active_q && rx_keep_q && in_valid_d2) begin
      packet_q[rx_count_q] <= in_data_d2;
    end else if ((hold_q == EXECUTE) && exec_done) begin
      if (!exec_we) begin
        packet_q[3] <= exec_err ? 8'd0 : exec_rdata[31:24];
        packet_q[4] <= exec_err ? 8'd0 : exec_rdata[23:16];
        packet_q[5] <= exec_err ? 8'd0 : exec_rdata[15:8];
        packet_q[6] <= exec_err ? 8'd0 : exec_rdata[7:0];
      end
      packet_q[7] <= exec_err ? 8'h03 : 8'h01;
    end
  end

  // HOLD AND SEND
  always_ff @(posedge ring_clk or negedge ring_rst_an) begin
    if (!ring_rst_an) begin
      hold_q <= EMPTY;
      tx_count_q <= 3'd0;
      out_valid_q <= 1'b0;
      out_data_q <= 8'd0;
    end else begin
      out_valid_q <= 1'b0;
      out_data_q <= 8'd0;
      case (hold_q)
        EMPTY: begin
          if (rx_complete) begin
            hold_q <= for_node ? EXECUTE : SEND;
          end
          tx_count_q <= 3'd0;
        end

        EXECUTE: begin
          if (exec_done) begin
            hold_q <= SEND;
          end
        end

        SEND: begin
          out_valid_q <= 1'b1;
          out_data_q <= packet_q[tx_count_q];
          tx_count_q <= tx_count_q + 3'd1;
          if (tx_count_q == 3'd7) begin
            hold_q <= EMPTY;
          end
        end

        default: begin
          hold_q <= EMPTY;
        end
      endcase
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

  assign exec_req = (hold_q == EXECUTE);
  assign exec_we = packet_q[0][7];
  assign exec_addr = {packet_q[1], packet_q[2]};
  assign exec_wdata = {packet_q[3], packet_q[4], packet_q[5], packet_q[6]};

endmodule

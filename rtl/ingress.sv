// Sample link input, frame detection and delay-line write side.
module ingress #(
  parameter int FFE_TAPS = 6
) (
  input  logic        clk,
  input  logic        rst_an,
  input  logic        rst_sn,

  // SAMPLE LINK
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [9:0]  smp_i,
  input  logic [9:0]  smp_q,
  input  logic        smp_sof,
  input  logic        smp_eof,

  input  logic        init_done,

  // FROM HEADER WAIT
  input  logic [9:0]  free_ptr,      // oldest word still needed
  input  logic        wait_next,     // a frame waits for its MODCOD after this edge
  input  logic        two_wait_next, // two frames wait after this edge
  input  logic        drop_frame,    // running frame discarded, stop writing it

  // FRAME EVENTS
  output logic        frame_open,
  output logic [9:0]  open_start,
  output logic        header_end,    // sample 179 accepted in this cycle
  output logic        frame_close,
  output logic [9:0]  close_end,
  output logic        frame_kill,
  output logic        malformed,
  output logic [9:0]  write_ptr,

  // DELAY-LINE WRITE PINS
  output logic        wr_bank0,
  output logic        wr_bank1,
  output logic [9:0]  wr_word,
  output logic [31:0] wr_data
);

  localparam int CONTEXT = FFE_TAPS + (FFE_TAPS % 2);
  localparam int HEADER_LAST = 179;
  localparam int CONTEXT_FIRST = HEADER_LAST + 1 - CONTEXT;
  localparam logic [31:0] CTX_FLAG = 32'h0010_0000;
  localparam logic [31:0] PAD_FLAG = 32'h0020_0000;

  typedef enum logic [1:0] {
    OUTSIDE = 2'd0,
    HEADER  = 2'd1,
    PAYLOAD = 2'd2
  } phase_t;

  phase_t      phase_q;
  phase_t      phase_next;
  logic [7:0]  header_index_q;
  logic [7:0]  header_index_next;
  logic        payload_odd_q;     // payload length so far is odd
  logic        payload_odd_next;
  logic        payload_empty_q;
  logic        payload_empty_next;
  logic        drop_q;
  logic        drop_next;
  logic [9:0]  alloc_ptr_q;
  logic [9:0]  alloc_ptr_next;
  logic        pad_pending_q;
  logic        pad_pending_next;

  logic        port_ready_q;
  logic        ready_next;
  logic        ready_base;
  logic        waiting_any;
  logic        block_idle;
  logic        block_plain;
  logic        block_taken;
  logic        taken_now;

  logic        accept;
  logic        in_sof_q;
  logic        in_eof_q;
  logic [9:0]  in_i_q;
  logic [9:0]  in_q_q;
  logic        dropping;
  logic        drop_effective;
  logic        sof_seen_q;
  logic        write_sample;
  logic        write_context;
  logic        pad_now;
  logic        open_event;
  logic        close_event;
  logic        kill_event;
  logic        header_end_event;
  logic [9:0]  close_ptr;
  logic [9:0]  after_close_ptr;
  logic [1:0]  malformed_events;
  logic        malformed_q;
  logic        malformed_extra_q;
  logic [9:0]  used_next;
  logic        room_next;

  logic        open_q;
  logic [9:0]  open_start_q;
  logic        close_q;
  logic [9:0]  close_end_q;
  logic        kill_q;
  logic        wr_bank0_q;
  logic        wr_bank1_q;
  logic [9:0]  wr_word_q;
  logic [31:0] wr_data_q;

  // EDGE REGISTERS
  // The link is taken into flops at the pins and the frame logic below works
  // one cycle behind it. The MODCOD inputs are delayed the same way, so the
  // pairing window is unchanged.
  assign smp_ready = port_ready_q;
  assign taken_now = smp_valid && port_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_sn) begin
      accept <= 1'b0;
    end else begin
      accept <= taken_now;
    end
  end

  always_ff @(posedge clk) begin
    in_sof_q <= smp_sof;
    in_eof_q <= smp_eof;
    in_i_q <= smp_i;
    in_q_q <= smp_q;
  end

  // A discard reported just after a first sample belongs to the frame
  // that sample closed, not to the new one.
  assign drop_effective = drop_frame && !sof_seen_q;
  assign dropping = drop_q || drop_effective;

  // FRAME STATE
  always_comb begin
    phase_next = phase_q;
    header_index_next = header_index_q;
    payload_odd_next = payload_odd_q;
    payload_empty_next = payload_empty_q;
    drop_next = drop_q || drop_effective;
    alloc_ptr_next = alloc_ptr_q;
    write_sample = 1'b0;
    write_context = 1'b0;
    pad_now = 1'b0;
    open_event = 1'b0;
    close_event = 1'b0;
    kill_event = 1'b0;
    header_end_event = 1'b0;
    close_ptr = alloc_ptr_q;
    after_close_ptr = alloc_ptr_q;
    malformed_events = 2'd0;

    if (accept && in_sof_q) begin
      // running frame ends on the previous sample
      if (phase_q == HEADER) begin
        kill_event = 1'b1;
        malformed_events = 2'd1;
      end else if (phase_q == PAYLOAD) begin
        malformed_events = 2'd1;
        if (payload_empty_q) begin
          kill_event = !dropping;
        end else begin
          close_event = !dropping;
          pad_now = !dropping && payload_odd_q;
        end
      end
      if (pad_now) begin
        after_close_ptr = alloc_ptr_q + 10'd1;
      end
      close_ptr = after_close_ptr;

      // new frame starts in bank 0
      alloc_ptr_next = after_close_ptr + {9'd0, after_close_ptr[0]};
      drop_next = 1'b0;
      payload_odd_next = 1'b0;
      payload_empty_next = 1'b1;
      if (in_eof_q) begin
        phase_next = OUTSIDE;
        malformed_events = malformed_events + 2'd1;
      end else begin
        phase_next = HEADER;
        header_index_next = 8'd1;
        open_event = 1'b1;
      end
    end else if (accept) begin
      case (phase_q)
        HEADER: begin
          if (header_index_q >= 8'(CONTEXT_FIRST)) begin
            write_sample = 1'b1;
            write_context = 1'b1;
            alloc_ptr_next = alloc_ptr_q + 10'd1;
          end
          if (in_eof_q) begin
            phase_next = OUTSIDE;
            kill_event = 1'b1;
            malformed_events = 2'd1;
          end else if (header_index_q == 8'(HEADER_LAST)) begin
            phase_next = PAYLOAD;
            header_end_event = 1'b1;
          end else begin
            header_index_next = header_index_q + 8'd1;
          end
        end

        PAYLOAD: begin
          payload_odd_next = !payload_odd_q;
          payload_empty_next = 1'b0;
          if (!dropping) begin
            write_sample = 1'b1;
            alloc_ptr_next = alloc_ptr_q + 10'd1;
          end
          if (in_eof_q) begin
            phase_next = OUTSIDE;
            close_event = !dropping;
            if (!payload_odd_q) begin
              malformed_events = 2'd1;
            end
            if (!dropping && !payload_odd_q) begin
              alloc_ptr_next = alloc_ptr_q + 10'd2;
            end
            close_ptr = alloc_ptr_next;
          end
        end

        default: begin
        end
      endcase
    end

    pad_pending_next = write_sample && !write_context && in_eof_q && !payload_odd_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_sn) begin
      phase_q <= OUTSIDE;
      header_index_q <= 8'd0;
      payload_odd_q <= 1'b0;
      payload_empty_q <= 1'b1;
      drop_q <= 1'b0;
      alloc_ptr_q <= 10'd0;
      pad_pending_q <= 1'b0;
      sof_seen_q <= 1'b0;
    end else begin
      phase_q <= phase_next;
      header_index_q <= header_index_next;
      payload_odd_q <= payload_odd_next;
      payload_empty_q <= payload_empty_next;
      drop_q <= drop_next;
      alloc_ptr_q <= alloc_ptr_next;
      pad_pending_q <= pad_pending_next;
      sof_seen_q <= accept && in_sof_q;
    end
  end

  // READY FOR THE NEXT CYCLE
  // The state here is one sample behind the link, so candidates for the
  // sample now at the pins are selected late by smp_valid, smp_sof and
  // smp_eof. A MODCOD or timeout that ends a wait in this cycle is seen one
  // cycle later, which only holds the link longer. Four words are kept free
  // because the sample at the pins and the next one can each take a word and
  // a pad. The first-sample rule holds the link between frames, where the
  // next sample is the only one that can start a frame; a first sample inside
  // a payload still closes that frame, and the new frame then stops at its
  // sample 179 until fewer than two frames wait.
  assign used_next = alloc_ptr_next - free_ptr;
  assign room_next = used_next <= 10'd508;
  assign waiting_any = wait_next || two_wait_next;
  assign ready_base = init_done && room_next;
  assign block_idle = ((phase_next == HEADER) && (header_index_next == 8'(HEADER_LAST)) && waiting_any)
                   || ((phase_next == OUTSIDE) && two_wait_next);
  assign block_plain = ((phase_next == HEADER) && (header_index_next == 8'(HEADER_LAST - 1)) && waiting_any)
                    || ((phase_next == OUTSIDE) && two_wait_next);

  always_comb begin
    if (smp_eof) begin
      block_taken = two_wait_next;
    end else if (smp_sof) begin
      block_taken = 1'b0;
    end else begin
      block_taken = block_plain;
    end
    ready_next = ready_base && !(taken_now ? block_taken : block_idle);
  end

  // The port copy drops at once when rst_n falls.
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      port_ready_q <= 1'b0;
    end else begin
      port_ready_q <= ready_next && rst_sn;
    end
  end

  // DELAY-LINE WRITE PINS
  always_ff @(posedge clk) begin
    if (!rst_sn) begin
      wr_bank0_q <= 1'b0;
      wr_bank1_q <= 1'b0;
      wr_word_q <= 10'd0;
      wr_data_q <= 32'd0;
    end else if (write_sample) begin
      wr_bank0_q <= !alloc_ptr_q[0];
      wr_bank1_q <= alloc_ptr_q[0];
      wr_word_q <= alloc_ptr_q;
      wr_data_q <= (write_context ? CTX_FLAG : 32'd0) | {12'd0, in_q_q, in_i_q};
    end else if (pad_now) begin
      wr_bank0_q <= 1'b0;
      wr_bank1_q <= 1'b1;
      wr_word_q <= alloc_ptr_q;
      wr_data_q <= PAD_FLAG;
    end else if (pad_pending_q) begin
      wr_bank0_q <= 1'b0;
      wr_bank1_q <= 1'b1;
      wr_word_q <= wr_word_q + 10'd1;
      wr_data_q <= PAD_FLAG;
    end else begin
      wr_bank0_q <= 1'b0;
      wr_bank1_q <= 1'b0;
    end
  end

  // FRAME EVENTS
  always_ff @(posedge clk) begin
    if (!rst_sn) begin
      open_q <= 1'b0;
      open_start_q <= 10'd0;
      close_q <= 1'b0;
      close_end_q <= 10'd0;
      kill_q <= 1'b0;
      malformed_q <= 1'b0;
      malformed_extra_q <= 1'b0;
    end else begin
      open_q <= open_event;
      open_start_q <= alloc_ptr_next;
      close_q <= close_event;
      close_end_q <= close_ptr;
      kill_q <= kill_event;
      malformed_q <= (malformed_events != 2'd0) || malformed_extra_q;
      malformed_extra_q <= (malformed_events == 2'd2) || (malformed_extra_q && (malformed_events != 2'd0));
    end
  end

  assign frame_open = open_q;
  assign open_start = open_start_q;
  assign header_end = header_end_event;
  assign frame_close = close_q;
  assign close_end = close_end_q;
  assign frame_kill = kill_q;
  assign malformed = malformed_q;
  assign write_ptr = alloc_ptr_q;
  assign wr_bank0 = wr_bank0_q;
  assign wr_bank1 = wr_bank1_q;
  assign wr_word = wr_word_q;
  assign wr_data = wr_data_q;

endmodule

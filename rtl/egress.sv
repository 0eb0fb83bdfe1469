// Output FIFO and soft-symbol registers at the demapper edge.
module egress (
  input  logic        clk,
  input  logic        rst_an,

  // FROM THE CORE
  input  logic        eg_push,
  input  logic [15:0] eg_i,
  input  logic [15:0] eg_q,
  input  logic [4:0]  eg_point,
  input  logic [4:0]  eg_modcod,
  input  logic        eg_first,
  input  logic        eg_last,
  output logic        eg_room,

  // SOFT SYMBOLS
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [15:0] sym_i,
  output logic [15:0] sym_q,
  output logic [4:0]  sym_point,
  output logic [4:0]  sym_modcod,
  output logic        sym_first,
  output logic        sym_last
);

  localparam int ENTRIES = 4;
  localparam int WIDTH = 44;
  localparam int GROUPS = 4;
  localparam int SLICE = WIDTH / GROUPS;

  logic [WIDTH-1:0] store_q [ENTRIES];
  logic [2:0]       count_q;
  logic [1:0]       write_q;
  logic [ENTRIES-1:0] read_q;        // one-hot
  logic             push;
  logic             load;
  logic             have;
  logic             advance;
  logic [WIDTH-1:0] head_word;       // 0 when the FIFO is empty
  logic [2:0]       count_kept;
  logic [WIDTH-1:0] out_q;
  logic             out_valid_q;
  logic [GROUPS-1:0] valid_copy_q;    // out_valid_q again, one per slice of out_q
  logic [GROUPS-1:0] advance_slice;

  // sym_ready arrives late, so it only selects between values prepared from
  // registers. The output word is cleared when no symbol follows, which keeps
  // every sym_* output at 0 while sym_valid is low.
  assign push = eg_push && (count_q != 3'(ENTRIES));
  assign have = count_q != 3'd0;
  assign advance = sym_ready || !out_valid_q;
  assign advance_slice = {GROUPS{sym_ready}} | ~valid_copy_q;
  assign load = have && advance;
  always_comb begin
    head_word = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      head_word = head_word | (store_q[k] & {WIDTH{read_q[k] && have}});
    end
  end
  assign count_kept = count_q + {2'd0, push};

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) begin
      store_q[write_q] <= {eg_i, eg_q, eg_point, eg_modcod, eg_first, eg_last};
    end
  end

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      count_q <= 3'd0;
      write_q <= 2'd0;
      read_q <= ENTRIES'(1);
    end else begin
      count_q <= load ? count_kept - 3'd1 : count_kept;
      if (push) begin
        write_q <= write_q + 2'd1;
      end
      if (load) begin
        read_q <= {read_q[ENTRIES-2:0], read_q[ENTRIES-1]};
      end
    end
  end

  assign eg_room = count_q <= 3'(ENTRIES - 2);

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      out_valid_q <= 1'b0;
      out_q <= '0;
    end else if (advance) begin
      out_valid_q <= have;
    end
  end

  // The output word is loaded in slices, each under its own copy of the
  // valid flag, to keep the fanout of sym_ready small.
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      valid_copy_q <= '0;
      out_q <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (advance_slice[g]) begin
          valid_copy_q[g] <= have;
          out_q[g*SLICE +: SLICE] <= head_word[g*SLICE +: SLICE];
        end
      end
    end
  end

  assign sym_valid = out_valid_q;
  assign sym_i = out_q[43:28];
  assign sym_q = out_q[27:12];
  assign sym_point = out_q[11:7];
  assign sym_modcod = out_q[6:2];
  assign sym_first = out_q[1];
  assign sym_last = out_q[0];

endmodule

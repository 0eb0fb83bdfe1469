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

  logic [WIDTH-1:0] store_q [ENTRIES];
  logic [2:0]       count_q;
  logic [1:0]       write_q;
  logic [1:0]       read_q;
  logic             push;
  logic             load;
  logic [WIDTH-1:0] out_q;
  logic             out_valid_q;

  assign push = eg_push && (count_q != 3'(ENTRIES));
  assign load = (count_q != 3'd0) && (!out_valid_q || sym_ready);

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
      read_q <= 2'd0;
    end else begin
      count_q <= count_q + {2'd0, push} - {2'd0, load};
      if (push) begin
        write_q <= write_q + 2'd1;
      end
      if (load) begin
        read_q <= read_q + 2'd1;
      end
    end
  end

  assign eg_room = count_q <= 3'(ENTRIES - 2);

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      out_valid_q <= 1'b0;
      out_q <= '0;
    end else begin
      if (load) begin
        out_valid_q <= 1'b1;
        out_q <= store_q[read_q];
      end else if (sym_ready) begin
        out_valid_q <= 1'b0;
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

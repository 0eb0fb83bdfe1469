// Decision loop: feedback subtraction, slicer and tap-one table.
module dfe_loop (
  input  logic        clk,
  input  logic        rst_an,
  input  logic        scan_en,
  input  logic        adv_a,
  input  logic        gclk_step,

  // FEEDFORWARD PART
  input  logic [16:0] yt_i,           // y - T3
  input  logic [16:0] yt_q,
  input  logic [15:0] t2_i,
  input  logic [15:0] t2_q,

  // SLICER SETTINGS
  input  logic [2:0]  kind,
  input  logic [20:0] thr0,
  input  logic [20:0] thr1,
  input  logic        decide,         // a symbol is in the decision stage

  // TAP-ONE TABLE WRITE
  input  logic        pw_en,
  input  logic [4:0]  pw_point,
  input  logic [15:0] pw_i,
  input  logic [15:0] pw_q,

  // DECISION
  output logic [15:0] z_i,
  output logic [15:0] z_q,
  output logic [4:0]  point
);

  logic [15:0] tap_i [32];
  logic [15:0] tap_q [32];
  logic [31:0] tap_clk;
  logic [15:0] t1_i;
  logic [15:0] t1_q;

  logic [15:0] za_i;
  logic [15:0] za_q;
  logic [18:0] square_i;
  logic [18:0] square_q;
  logic [9:0]  along;
  logic [9:0]  across;
  logic [1:0]  quadrant;

  logic [15:0] next_z_i;
  logic [15:0] next_z_q;
  logic [4:0]  decision;
  logic [31:0] onehot;
  logic [15:0] select_i;
  logic [15:0] select_q;

  function automatic logic [15:0] saturate16(input logic signed [18:0] value);
    logic [15:0] result;
    if (value > 19'sd32767) begin
      result = 16'h7fff;
    end else if (value < -19'sd32768) begin
      result = 16'h8000;
    end else begin
      result = value[15:0];
    end
    return result;
  endfunction

  function automatic logic [9:0] magnitude10(input logic [9:0] value);
    return value[9] ? 10'(-value) : value;
  endfunction

  // STAGE A
  logic [9:0] coarse_i;
  logic [9:0] coarse_q;

  always_comb begin
    next_z_i = saturate16(19'($signed(yt_i)) - 19'($signed(t2_i)) - 19'($signed(t1_i)));
    next_z_q = saturate16(19'($signed(yt_q)) - 19'($signed(t2_q)) - 19'($signed(t1_q)));
    coarse_i = next_z_i[15:6];
    coarse_q = next_z_q[15:6];
  end

  always_ff @(posedge clk or negedge rst_an) begin
    if (!rst_an) begin
      za_i <= '0;
      za_q <= '0;
      square_i <= '0;
      square_q <= '0;
      along <= '0;
      across <= '0;
      quadrant <= '0;
    end else if (adv_a) begin
      za_i <= next_z_i;
      za_q <= next_z_q;
      square_i <= 19'($signed(coarse_i) * $signed(coarse_i));
      square_q <= 19'($signed(coarse_q) * $signed(coarse_q));
      quadrant <= {coarse_q[9], coarse_i[9] ^ coarse_q[9]};
      if (coarse_i[9] == coarse_q[9]) begin
        along <= magnitude10(coarse_i);
        across <= magnitude10(coarse_q);
      end else begin
        along <= magnitude10(coarse_q);
        across <= magnitude10(coarse_i);
      end
    end
  end

  // STAGE B
  slicer u_slicer (
    .kind     (kind),
    .thr0     (thr0),
    .thr1     (thr1),
    .square_i (square_i),
    .square_q (square_q),
    .along    (along),
    .across   (across),
    .quadrant (quadrant),
    .point    (decision)
  );

  always_comb begin
    onehot = 32'd1 << decision;
    select_i = '0;
    select_q = '0;
    for (int p = 0; p < 32; p++) begin
      select_i = select_i | (tap_i[p] & {16{onehot[p]}});
      select_q = select_q | (tap_q[p] & {16{onehot[p]}});
    end
  end

  always_ff @(posedge gclk_step or negedge rst_an) begin
    if (!rst_an) begin
      t1_i <= '0;
      t1_q <= '0;
      z_i <= '0;
      z_q <= '0;
      point <= '0;
    end else begin
      t1_i <= decide ? select_i : 16'd0;
      t1_q <= decide ? select_q : 16'd0;
      z_i <= za_i;
      z_q <= za_q;
      point <= decision;
    end
  end

  // TAP-ONE TABLE
  for (genvar p = 0; p < 32; p++) begin : g_entry
    clock_gate u_gate (
      .clk     (clk),
      .en      (pw_en && pw_point == 5'(p)),
      .test_en (scan_en),
      .gclk    (tap_clk[p])
    );

    logic [15:0] entry_i;
    logic [15:0] entry_q;

    always_ff @(posedge tap_clk[p] or negedge rst_an) begin
      if (!rst_an) begin
        entry_i <= '0;
        entry_q <= '0;
      end else begin
        entry_i <= pw_i;
        entry_q <= pw_q;
      end
    end

    assign tap_i[p] = entry_i;
    assign tap_q[p] = entry_q;
  end

endmodule

// Scoreboard: for every window slot, the loads that still have to merge it.
// A row is a window slot and a column a load slot, so any number of loads can wait on one
// window. A leader sets its load's bit in up to two rows a cycle after its stage 2, and a
// task clears one bit in the cycle it is sent. A load is idle when its column is empty.
module lrc_scoreboard (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cg_enable,
  input  wire        scan_mode,
  input  wire        set_valid,
  input  wire [5:0]  set_slot0,
  input  wire        set_use0,
  input  wire [5:0]  set_slot1,
  input  wire        set_use1,
  input  wire [4:0]  set_load,
  input  wire        clear_valid,
  input  wire [5:0]  clear_slot,
  input  wire [4:0]  clear_load,
  input  wire [63:0] row_select,
  output wire [31:0] row_loads,
  output wire [63:0] row_empty,
  output reg  [31:0] load_idle
);

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Sets are registered first, so that the row clock gates start from flops.
  reg       set_valid_q;
  reg [5:0] set_slot0_q;
  reg       set_use0_q;
  reg [5:0] set_slot1_q;
  reg       set_use1_q;
  reg [4:0] set_load_q;

  always @(posedge clk) begin
    if (!rst_q) begin
      set_valid_q <= 1'b0;
    end else begin
      set_valid_q <= set_valid;
    end
  end

  always @(posedge clk) begin
    set_slot0_q <= set_slot0;
    set_use0_q <= set_use0;
    set_slot1_q <= set_slot1;
    set_use1_q <= set_use1;
    set_load_q <= set_load;
  end

  wire [63:0] set_row = ({63'd0, set_valid_q & set_use0_q} << set_slot0_q) | ({63'd0, set_valid_q & set_use1_q} << set_slot1_q);
  wire [63:0] clear_row = {63'd0, clear_valid} << clear_slot;
  wire [31:0] set_column = {31'd0, 1'b1} << set_load_q;
  wire [31:0] clear_column = {31'd0, 1'b1} << clear_load;

  // rows, each behind its own clock gate
  wire [31:0] rows [0:63];
  wire [63:0] column_bits [0:31];

  genvar r;
  genvar l;
  generate
    for (r = 0; r < 64; r = r + 1) begin : g_row
      wire       row_clk;
      reg [31:0] loads;

      lrc_clock_gate u_gate (
        .clk         (clk),
        .enable      (set_row[r] | clear_row[r] | ~rst_q | ~cg_enable),
        .test_enable (scan_mode),
        .gclk        (row_clk)
      );

      always @(posedge row_clk) begin
        if (!rst_q) begin
          loads <= 32'd0;
        end else begin
          loads <= (loads & ~({32{clear_row[r]}} & clear_column)) | ({32{set_row[r]}} & set_column);
        end
      end

      assign rows[r] = loads;
      assign row_empty[r] = ~|loads;

      for (l = 0; l < 32; l = l + 1) begin : g_bit
        assign column_bits[l][r] = loads[l];
      end
    end
  endgenerate

  // row read, one-hot select
  reg [31:0] selected;
  integer    s;

  always @(*) begin
    selected = 32'd0;
    for (s = 0; s < 64; s = s + 1) begin
      selected = selected | ({32{row_select[s]}} & rows[s]);
    end
  end

  assign row_loads = selected;

  // idle loads
  integer c;

  always @(posedge clk) begin
    if (!rst_q) begin
      load_idle <= 32'd0;
    end else begin
      for (c = 0; c < 32; c = c + 1) begin
        load_idle[c] <= ~|column_bits[c];
      end
    end
  end

endmodule

// Line CAM: the line of every in-flight entry, compared with the broadcast leader.
// The compare runs in the broadcast cycle from the leader register itself, and its hit
// vector is registered for the line table. The lowest free entry is picked a cycle ahead.
module lrc_line_cam #(
  parameter LINES = 32
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               cg_enable,
  input  wire               scan_mode,
  input  wire               lookup_valid,
  input  wire [40:0]        lookup_line,
  output reg  [LINES-1:0]   hit,
  input  wire               alloc_valid,
  input  wire [5:0]         alloc_entry,
  input  wire               keep_valid,
  input  wire [5:0]         keep_entry,
  output reg  [LINES-1:0]   valid,
  input  wire               free_valid,
  input  wire [5:0]         free_entry,
  output reg  [5:0]         pick_entry,
  output wire [41*LINES-1:0] lines
);

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Valid bits. An entry kept by stage 1 is set again, over a release in the same cycle.
  reg [LINES-1:0] alloc_onehot;
  reg [LINES-1:0] keep_onehot;
  reg [LINES-1:0] free_onehot;
  integer         i;

  always @(*) begin
    for (i = 0; i < LINES; i = i + 1) begin
      alloc_onehot[i] = alloc_valid & (alloc_entry == i[5:0]);
      keep_onehot[i] = keep_valid & (keep_entry == i[5:0]);
      free_onehot[i] = free_valid & (free_entry == i[5:0]);
    end
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      valid <= {LINES{1'b0}};
    end else begin
      valid <= (valid & ~free_onehot) | alloc_onehot | keep_onehot;
    end
  end

  // lines, each behind its own clock gate
  wire [LINES-1:0] hit_now;
  genvar           e;
  generate
    for (e = 0; e < LINES; e = e + 1) begin : g_entry
      wire       line_clk;
      reg [40:0] line;

      lrc_clock_gate u_gate (
        .clk         (clk),
        .enable      (alloc_onehot[e] | ~cg_enable),
        .test_enable (scan_mode),
        .gclk        (line_clk)
      );

      always @(posedge line_clk) begin
        if (alloc_onehot[e]) begin
          line <= lookup_line;
        end
      end

      assign lines[41*e+40:41*e] = line;
      assign hit_now[e] = lookup_valid & valid[e] & (line == lookup_line);
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_q) begin
      hit <= {LINES{1'b0}};
    end else begin
      hit <= hit_now;
    end
  end

  // lowest free entry
  reg [5:0] lowest;

  always @(*) begin
    lowest = 6'd0;
    for (i = LINES - 1; i >= 0; i = i - 1) begin
      if (!valid[i]) begin
        lowest = i[5:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      pick_entry <= 6'd0;
    end else begin
      pick_entry <= lowest;
    end
  end

endmodule

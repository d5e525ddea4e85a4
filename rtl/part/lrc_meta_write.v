// Metadata write stage: the leader's match record joined with its line entry
module lrc_meta_write (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cg_enable,
  input  wire         scan_mode,
  input  wire         meta_valid,
  input  wire [5:0]   meta_entry,
  input  wire [7:0]   record_lanes,
  input  wire [4:0]   record_slot,
  input  wire [55:0]  record_offset,
  input  wire [15:0]  record_size,
  input  wire [7:0]   record_sign,
  input  wire [15:0]  record_windows,
  output reg          meta_wen,
  output wire [4:0]   meta_waddr,
  output wire [135:0] meta_wdata,
  output wire [135:0] meta_wmask,
  output wire         set_valid,
  output wire [4:0]   set_slot,
  output wire [15:0]  set_bits
);

  reg [7:0]  write_lanes;
  reg [4:0]  write_slot;
  reg [55:0] write_offset;
  reg [15:0] write_size;
  reg [7:0]  write_sign;
  reg [15:0] write_windows;
  reg [5:0]  write_entry;

  always @(posedge clk) begin
    if (!rst_n)
      meta_wen <= 1'b0;
    else
      meta_wen <= meta_valid;
  end

  wire write_clk;

  lrc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (meta_valid | ~cg_enable),
    .test_enable (scan_mode),
    .gclk        (write_clk)
  );

  always @(posedge write_clk) begin
    write_lanes <= record_lanes;
    write_slot <= record_slot;
    write_offset <= record_offset;
    write_size <= record_size;
    write_sign <= record_sign;
    write_windows <= record_windows;
    write_entry <= meta_entry;
  end

  // row layout, 17 bits a lane: {active, sign, size, offset, entry}
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      assign meta_wdata[17*lane+16:17*lane] = {1'b1, write_sign[lane], write_size[2*lane+1:2*lane], write_offset[7*lane+6:7*lane], write_entry};
      assign meta_wmask[17*lane+16:17*lane] = {17{write_lanes[lane]}};
      assign set_bits[2*lane+1:2*lane] = write_windows[2*lane+1:2*lane] & {2{write_lanes[lane]}};
    end
  endgenerate

  assign meta_waddr = write_slot;
  assign set_valid = meta_wen;
  assign set_slot = write_slot;

endmodule

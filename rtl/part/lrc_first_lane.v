// Line of the lowest-numbered lane in a lane mask, zero when the mask is empty
module lrc_first_lane (
  input  wire [7:0]   lanes,
  input  wire [327:0] lines,
  output wire         found,
  output reg  [40:0]  line
);

  reg [7:0] first;
  reg       below;
  integer   lane;

  // lowest lane, one-hot
  always @* begin
    below = 1'b0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      first[lane] = lanes[lane] & ~below;
      below = below | lanes[lane];
    end
  end

  always @* begin
    line = 41'd0;
    for (lane = 0; lane < 8; lane = lane + 1)
      line = line | (lines[41*lane +: 41] & {41{first[lane]}});
  end

  assign found = |lanes;

endmodule

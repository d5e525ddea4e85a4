// One bit of every window byte, funnel-shifted to the four result bytes of each lane.
// A lane's element bytes are consecutive in the line, so byte k of lane l always comes from
// window byte (offset + k) mod 64 whichever window holds it, and a shift by the offset's
// six low bits does the steering. The shifter runs from the largest step down and keeps
// only the positions that can still reach the four outputs (35, 19, 11, 7, 5 and 4).
module lrc_xbar_slice (
  input  wire [63:0] window_bits,
  input  wire [47:0] lane_shift,
  output wire [31:0] lane_bits
);

  genvar lane;
  genvar position;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      wire [5:0]  shift = lane_shift[6*lane+5:6*lane];
      wire [34:0] by32;
      wire [18:0] by16;
      wire [10:0] by8;
      wire [6:0]  by4;
      wire [4:0]  by2;
      wire [3:0]  by1;

      // wraps past byte 63 for an element that straddles into the next window
      for (position = 0; position < 35; position = position + 1) begin : g_by32
        assign by32[position] = shift[5] ? window_bits[(position + 32) % 64] : window_bits[position];
      end

      for (position = 0; position < 19; position = position + 1) begin : g_by16
        assign by16[position] = shift[4] ? by32[position + 16] : by32[position];
      end

      for (position = 0; position < 11; position = position + 1) begin : g_by8
        assign by8[position] = shift[3] ? by16[position + 8] : by16[position];
      end

      for (position = 0; position < 7; position = position + 1) begin : g_by4
        assign by4[position] = shift[2] ? by8[position + 4] : by8[position];
      end

      for (position = 0; position < 5; position = position + 1) begin : g_by2
        assign by2[position] = shift[1] ? by4[position + 2] : by4[position];
      end

      for (position = 0; position < 4; position = position + 1) begin : g_by1
        assign by1[position] = shift[0] ? by2[position + 1] : by2[position];
      end

      assign lane_bits[4*lane+3:4*lane] = by1;
    end
  endgenerate

endmodule

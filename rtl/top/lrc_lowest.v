// Lowest set bit of a vector, found in groups of eight so that the logic stays a few gates
// deep where a loop would build a chain. Index 0 and an empty one-hot when no bit is set.
module lrc_lowest #(
  parameter GROUPS = 8
) (
  input  wire [8*GROUPS-1:0]       bits,
  output wire [8*GROUPS-1:0]       first,
  output wire [2+$clog2(GROUPS):0] index
);

  localparam INDEX_BITS = 3 + $clog2(GROUPS);

  // lowest bit of each group
  wire [GROUPS-1:0] group_any;
  wire [GROUPS-1:0] group_pick;
  wire [INDEX_BITS*GROUPS-1:0] index_bits;

  genvar g;
  genvar k;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : g_group
      wire [7:0] b = bits[8*g+7:8*g];
      wire [7:0] below = {|b[6:0], |b[5:0], |b[4:0], |b[3:0], |b[2:0], |b[1:0], b[0], 1'b0};
      wire [7:0] low = b & ~below;

      assign group_any[g] = |b;
      if (g == 0) begin : g_lowest
        assign group_pick[g] = group_any[g];
      end else begin : g_upper
        assign group_pick[g] = group_any[g] & ~|group_any[g-1:0];
      end
      assign first[8*g+7:8*g] = low & {8{group_pick[g]}};

      // index bits of this group's pick, zero unless it is the lowest group
      assign index_bits[g] = group_pick[g] & (low[1] | low[3] | low[5] | low[7]);
      assign index_bits[GROUPS+g] = group_pick[g] & (low[2] | low[3] | low[6] | low[7]);
      assign index_bits[2*GROUPS+g] = group_pick[g] & (low[4] | low[5] | low[6] | low[7]);
      for (k = 3; k < INDEX_BITS; k = k + 1) begin : g_high
        assign index_bits[k*GROUPS+g] = group_pick[g] & (((g >> (k - 3)) % 2) == 1);
      end
    end

    for (k = 0; k < INDEX_BITS; k = k + 1) begin : g_index
      assign index[k] = |index_bits[k*GROUPS+GROUPS-1:k*GROUPS];
    end
  endgenerate

endmodule

// Current warp and the partition's half of the leader loop.
// Each lane's line is compared with the broadcast leader for both the current warp and
// the queue head, and lead_adv only picks between the two results late in the cycle.
// Matched lanes are marked served, and the next candidate, the matched sectors and a
// record of the match for the metadata write are registered at the end of the cycle.
module lrc_leader (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cg_enable,
  input  wire         scan_mode,
  input  wire         lead_valid,
  input  wire         lead_adv,
  input  wire [4:0]   lead_slot,
  input  wire [40:0]  lead_line,
  input  wire         head_valid,
  input  wire [327:0] head_line,
  input  wire [55:0]  head_offset,
  input  wire [15:0]  head_size,
  input  wire [7:0]   head_sign,
  input  wire [7:0]   head_active,
  input  wire [7:0]   head_fault,
  input  wire [31:0]  head_sectors,
  output reg          cand_valid,
  output reg  [40:0]  cand_line,
  output reg  [3:0]   match_sectors,
  output reg  [7:0]   record_lanes,
  output reg  [4:0]   record_slot,
  output reg  [55:0]  record_offset,
  output reg  [15:0]  record_size,
  output reg  [7:0]   record_sign,
  output reg  [15:0]  record_windows
);

  // current warp
  reg [327:0] warp_line;
  reg [55:0]  warp_offset;
  reg [15:0]  warp_size;
  reg [7:0]   warp_sign;
  reg [31:0]  warp_sectors;
  reg [4:0]   warp_slot;
  reg [7:0]   warp_unserved;

  // lane comparators
  wire [7:0] warp_hit;
  wire [7:0] head_hit;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_compare
      assign warp_hit[lane] = warp_line[41*lane+40:41*lane] == lead_line;
      assign head_hit[lane] = head_line[41*lane+40:41*lane] == lead_line;
    end
  endgenerate

  wire [7:0] head_eligible = head_active & ~head_fault & {8{head_valid}};
  wire [7:0] warp_match = warp_unserved & warp_hit & {8{lead_valid}};
  wire [7:0] head_match = head_eligible & head_hit & {8{lead_valid}};
  wire [7:0] warp_rest = warp_unserved & ~warp_match;
  wire [7:0] head_rest = head_eligible & ~head_match;

  // next candidate
  wire        warp_found;
  wire        head_found;
  wire [40:0] warp_first_line;
  wire [40:0] head_first_line;

  lrc_first_lane u_warp_first (
    .lanes (warp_rest),
    .lines (warp_line),
    .found (warp_found),
    .line  (warp_first_line)
  );

  lrc_first_lane u_head_first (
    .lanes (head_rest),
    .lines (head_line),
    .found (head_found),
    .line  (head_first_line)
  );

  // sectors of the matched lanes
  reg [3:0] warp_match_sectors;
  reg [3:0] head_match_sectors;
  integer   index;

  always @* begin
    warp_match_sectors = 4'd0;
    head_match_sectors = 4'd0;
    for (index = 0; index < 8; index = index + 1) begin
      warp_match_sectors = warp_match_sectors | (warp_sectors[4*index +: 4] & {4{warp_match[index]}});
      head_match_sectors = head_match_sectors | (head_sectors[4*index +: 4] & {4{head_match[index]}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      warp_unserved <= 8'd0;
      cand_valid <= 1'b0;
      cand_line <= 41'd0;
      match_sectors <= 4'd0;
    end else if (lead_adv) begin
      warp_unserved <= head_rest;
      cand_valid <= head_found;
      cand_line <= head_first_line;
      match_sectors <= head_match_sectors;
    end else begin
      warp_unserved <= warp_rest;
      cand_valid <= warp_found;
      cand_line <= warp_first_line;
      match_sectors <= warp_match_sectors;
    end
  end

  // windows touched by each lane
  wire [15:0] warp_windows;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_window
      assign warp_windows[2*lane] = warp_sectors[4*lane] | warp_sectors[4*lane+1];
      assign warp_windows[2*lane+1] = warp_sectors[4*lane+2] | warp_sectors[4*lane+3];
    end
  endgenerate

  // advance to the queue head
  wire warp_clk;

  lrc_clock_gate u_warp_gate (
    .clk         (clk),
    .enable      (lead_adv | ~cg_enable),
    .test_enable (scan_mode),
    .gclk        (warp_clk)
  );

  always @(posedge warp_clk) begin
    if (lead_adv) begin
      warp_line <= head_line;
      warp_offset <= head_offset;
      warp_size <= head_size;
      warp_sign <= head_sign;
      warp_sectors <= head_sectors;
      warp_slot <= lead_slot;
    end
  end

  // Match record for the metadata write. The lanes are taken at the end of the leader's
  // cycle, and the lane fields a cycle later from the current warp, which then holds the
  // warp that was matched, so that these fields need no choice on lead_adv.
  reg record_fields;

  always @(posedge clk) begin
    if (!rst_n)
      record_fields <= 1'b0;
    else
      record_fields <= lead_valid;
  end

  wire record_clk;

  lrc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (lead_valid | record_fields | ~cg_enable),
    .test_enable (scan_mode),
    .gclk        (record_clk)
  );

  always @(posedge record_clk) begin
    if (lead_valid)
      record_lanes <= lead_adv ? head_match : warp_match;
  end

  always @(posedge record_clk) begin
    if (record_fields) begin
      record_slot <= warp_slot;
      record_offset <= warp_offset;
      record_size <= warp_size;
      record_sign <= warp_sign;
      record_windows <= warp_windows;
    end
  end

endmodule

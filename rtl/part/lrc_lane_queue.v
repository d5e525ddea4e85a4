// Lane slice register and the two-warp queue in front of the leader loop.
// The partition's slice of the load port is registered in every cycle. When the top
// accepts a warp (acc_valid) we push the slice into a two-entry queue together with each
// lane's fault and touched sectors and the warp's first candidate line, so that the
// loop never searches a queued warp. The head's stored candidate is the queued candidate.
module lrc_lane_queue (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cg_enable,
  input  wire         scan_mode,
  input  wire [383:0] ld_addr,
  input  wire [15:0]  ld_size,
  input  wire [7:0]   ld_signed,
  input  wire [7:0]   ld_mask,
  input  wire         acc_valid,
  input  wire         lead_adv,
  output reg          head_valid,
  output reg  [327:0] head_line,
  output reg  [55:0]  head_offset,
  output reg  [15:0]  head_size,
  output reg  [7:0]   head_sign,
  output reg  [7:0]   head_active,
  output reg  [7:0]   head_fault,
  output reg  [31:0]  head_sectors,
  output wire         qcand_valid,
  output wire [40:0]  qcand_line
);

  // slice register
  reg [383:0] slice_addr;
  reg [15:0]  slice_size;
  reg [7:0]   slice_signed;
  reg [7:0]   slice_mask;

  always @(posedge clk) begin
    slice_addr <= ld_addr;
    slice_size <= ld_size;
    slice_signed <= ld_signed;
    slice_mask <= ld_mask;
  end

  // lane decode at push
  wire [327:0] push_line;
  wire [55:0]  push_offset;
  wire [7:0]   push_fault;
  wire [31:0]  push_sectors;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      wire [6:0] offset = slice_addr[48*lane+6:48*lane];
      wire [1:0] size = slice_size[2*lane+1:2*lane];
      // sector of the last byte, and bit 2 set when it lies past the line
      wire carry = (size == 2'd1) ? (offset[4:0] == 5'd31) : (size[1] & (offset[4:0] >= 5'd29));
      wire [2:0] last_sector = {1'b0, offset[6:5]} + {2'd0, carry};

      assign push_line[41*lane+40:41*lane] = slice_addr[48*lane+47:48*lane+7];
      assign push_offset[7*lane+6:7*lane] = offset;
      assign push_fault[lane] = slice_mask[lane] & ((size == 2'd3) | last_sector[2]);
      assign push_sectors[4*lane+3:4*lane] = (4'd1 << offset[6:5]) | (4'd1 << last_sector[1:0]);
    end
  endgenerate

  wire [7:0] push_eligible = slice_mask & ~push_fault;

  // first candidate of the pushed warp
  wire        push_found;
  wire [40:0] push_cand_line;

  lrc_first_lane u_push_first (
    .lanes (push_eligible),
    .lines (push_line),
    .found (push_found),
    .line  (push_cand_line)
  );

  // queue control
  reg  tail_valid;
  reg  head_cand_valid;
  reg  tail_cand_valid;

  wire push = acc_valid;
  wire push_to_tail = lead_adv ? tail_valid : head_valid;
  wire head_from_tail = lead_adv & tail_valid;
  wire head_load = head_from_tail | (push & ~push_to_tail);

  // The tail entry takes every pushed warp, which is harmless while it is empty, so that
  // its enable does not wait for lead_adv.
  wire tail_load = push;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      head_cand_valid <= 1'b0;
      tail_cand_valid <= 1'b0;
    end else begin
      head_valid <= push | (lead_adv ? tail_valid : head_valid);
      tail_valid <= (push & push_to_tail) | (~lead_adv & tail_valid);
      if (head_from_tail)
        head_cand_valid <= tail_cand_valid;
      else if (head_load)
        head_cand_valid <= push_found;
      else if (lead_adv)
        head_cand_valid <= 1'b0;
      if (push & push_to_tail)
        tail_cand_valid <= push_found;
      else if (lead_adv)
        tail_cand_valid <= 1'b0;
    end
  end

  // queue entries
  reg [327:0] tail_line;
  reg [55:0]  tail_offset;
  reg [15:0]  tail_size;
  reg [7:0]   tail_sign;
  reg [7:0]   tail_active;
  reg [7:0]   tail_fault;
  reg [31:0]  tail_sectors;
  reg [40:0]  tail_cand_line;
  reg [40:0]  head_cand_line;

  wire head_clk;
  wire tail_clk;

  lrc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n | ~cg_enable),
    .test_enable (scan_mode),
    .gclk        (head_clk)
  );

  lrc_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load | ~cg_enable),
    .test_enable (scan_mode),
    .gclk        (tail_clk)
  );

  always @(posedge head_clk) begin
    if (head_from_tail) begin
      head_line <= tail_line;
      head_offset <= tail_offset;
      head_size <= tail_size;
      head_sign <= tail_sign;
      head_active <= tail_active;
      head_fault <= tail_fault;
      head_sectors <= tail_sectors;
    end else if (head_load) begin
      head_line <= push_line;
      head_offset <= push_offset;
      head_size <= slice_size;
      head_sign <= slice_signed;
      head_active <= slice_mask;
      head_fault <= push_fault;
      head_sectors <= push_sectors;
    end
  end

  // queued candidate line, known from reset on like the other loop outputs
  always @(posedge head_clk) begin
    if (!rst_n)
      head_cand_line <= 41'd0;
    else if (head_from_tail)
      head_cand_line <= tail_cand_line;
    else if (head_load)
      head_cand_line <= push_cand_line;
  end

  always @(posedge tail_clk) begin
    if (tail_load) begin
      tail_line <= push_line;
      tail_offset <= push_offset;
      tail_size <= slice_size;
      tail_sign <= slice_signed;
      tail_active <= slice_mask;
      tail_fault <= push_fault;
      tail_sectors <= push_sectors;
      tail_cand_line <= push_cand_line;
    end
  end

  assign qcand_valid = head_cand_valid;
  assign qcand_line = head_cand_line;

endmodule

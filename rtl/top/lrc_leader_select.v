// Leader select, the top's half of the two-cycle leader loop.
// In a cycle without a broadcast the partitions' candidates are current, so we take
// the lowest partition with a candidate, or else advance to the queued warp with its
// first candidate. A leader goes out only if a line entry and two window slots can be
// reserved for it, counting a leader still in the tracking pipeline, within the cap.
module lrc_leader_select (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cg_enable,
  input  wire         scan_mode,
  input  wire [3:0]   cand_valid,
  input  wire [163:0] cand_line,
  input  wire [3:0]   qcand_valid,
  input  wire [163:0] qcand_line,
  input  wire         queue_valid,
  input  wire         slot_valid,
  input  wire [4:0]   slot_free,
  input  wire [5:0]   entries_used,
  input  wire [6:0]   windows_used,
  input  wire [5:0]   cap,
  output reg          lead_valid,
  output reg          lead_adv,
  output reg  [4:0]   lead_slot,
  output reg  [40:0]  lead_line,
  output reg  [163:0] part_lead_line,
  output reg  [4:0]   lead_load,
  output reg          close_valid,
  output reg  [4:0]   close_load,
  output wire         slot_take
);

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // reservation for a leader still in the tracking pipeline
  reg  track_one;
  reg  track_two;
  wire tracking = track_one | track_two;

  always @(posedge clk) begin
    if (!rst_q) begin
      track_one <= 1'b0;
      track_two <= 1'b0;
    end else begin
      track_one <= lead_valid;
      track_two <= track_one;
    end
  end

  wire [5:0] entries_held = entries_used + {5'd0, tracking};
  wire [6:0] windows_held = windows_used + {5'd0, tracking, 1'b0};
  wire       room = (entries_held < cap) & (windows_held <= 7'd62);

  // decision
  reg        current_open;
  reg  [4:0] current_load;
  wire       decide = ~lead_valid & ~lead_adv;
  wire       any_cand = |cand_valid;
  wire       any_qcand = |qcand_valid;
  wire       take_cand = decide & any_cand & room;
  wire       advance = decide & ~any_cand & queue_valid & slot_valid & (~any_qcand | room);
  wire       close = decide & ~any_cand & current_open;

  // lowest partition with a candidate
  wire [3:0] cand_first = cand_valid & ~{cand_valid[2:0], 1'b0} & ~{cand_valid[1:0], 2'b0} & ~{cand_valid[0], 3'b0};
  wire [3:0] qcand_first = qcand_valid & ~{qcand_valid[2:0], 1'b0} & ~{qcand_valid[1:0], 2'b0} & ~{qcand_valid[0], 3'b0};
  wire [3:0] qcand_pick = qcand_first & {4{~any_cand}};
  reg [40:0] line_pick;
  integer    k;

  always @(*) begin
    line_pick = 41'd0;
    for (k = 0; k < 4; k = k + 1) begin
      line_pick = line_pick | ({41{cand_first[k]}} & cand_line[41*k +: 41]) | ({41{qcand_pick[k]}} & qcand_line[41*k +: 41]);
    end
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      lead_valid <= 1'b0;
      lead_adv <= 1'b0;
    end else begin
      lead_valid <= take_cand | (advance & any_qcand);
      lead_adv <= advance;
    end
  end

  // The line is loaded only in decision cycles, so it still holds the leader in the
  // cycle after the broadcast, when a miss writes it into the line table. Each partition
  // gets its own copy of the register, which can then stand near that partition's pins,
  // and the CAM keeps the first.
  wire line_clk;

  lrc_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (decide | ~cg_enable),
    .test_enable (scan_mode),
    .gclk        (line_clk)
  );

  always @(posedge line_clk) begin
    if (decide) begin
      lead_line <= line_pick;
      part_lead_line <= {4{line_pick}};
    end
  end

  always @(posedge clk) begin
    lead_slot <= slot_free;
  end

  // current warp and its load slot
  always @(posedge clk) begin
    if (!rst_q) begin
      current_open <= 1'b0;
      current_load <= 5'd0;
      lead_load <= 5'd0;
      close_valid <= 1'b0;
      close_load <= 5'd0;
    end else begin
      if (advance) begin
        current_open <= any_qcand;
        current_load <= slot_free;
      end else if (close) begin
        current_open <= 1'b0;
      end
      lead_load <= advance ? slot_free : current_load;
      close_valid <= close;
      close_load <= current_load;
    end
  end

  assign slot_take = advance;

endmodule

// Line table: entries, window slots and the sector state of every window slot.
// A leader is compared in the CAM in its broadcast cycle, finds or takes its entry in the
// next cycle (meta_entry), and in the cycle after takes a window slot for each window that
// it needs and that holds none, and marks the sectors not yet requested. A slot is released
// in the cycle after its last task is sent, before any hit of that cycle looks at it, so such
// a hit requests the window again. Returns are taken only for sectors that are requested,
// sent (their request has been at the pins) and not yet arrived.
module lrc_line_table #(
  parameter LINES = 32
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                cg_enable,
  input  wire                scan_mode,
  input  wire                lead_valid,
  input  wire                lead_adv,
  input  wire [40:0]         lead_line,
  input  wire [4:0]          lead_load,
  input  wire                close_valid,
  input  wire [4:0]          close_load,
  input  wire [15:0]         match_sectors,
  output reg                 meta_valid,
  output reg  [5:0]          meta_entry,
  output reg                 init_valid,
  output reg  [4:0]          init_load,
  output reg                 init_open,
  output reg                 done_close_valid,
  output reg  [4:0]          done_close_load,
  output wire                row_set_valid,
  output wire [5:0]          row_set_slot0,
  output wire                row_set_use0,
  output wire [5:0]          row_set_slot1,
  output wire                row_set_use1,
  output wire [4:0]          row_set_load,
  output wire [5:0]          unsent_slot0,
  output wire [1:0]          unsent_set0,
  output wire [5:0]          unsent_slot1,
  output wire [1:0]          unsent_set1,
  input  wire [127:0]        unsent,
  input  wire [1:0]          return_unsent,
  output reg                 setting_valid,
  output reg  [5:0]          setting_slot0,
  output reg                 setting_use0,
  output reg  [5:0]          setting_slot1,
  output reg                 setting_use1,
  input  wire                task_valid,
  input  wire [5:0]          task_slot,
  input  wire [5:0]          task_entry,
  input  wire                task_window,
  input  wire                task_last,
  output wire [63:0]         window_complete,
  output wire                arrival_ready,
  output reg  [5:0]          entries_used,
  output reg  [6:0]          windows_used,
  output wire [41*LINES-1:0] entry_lines,
  output wire [447:0]        slot_windows,
  input  wire                sret_valid,
  input  wire [5:0]          sret_tag,
  input  wire [1:0]          sret_sectors,
  output wire [1:0]          write_sectors,
  output wire [5:0]          write_slot,
  output wire [63:0]         return_onehot
);

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // slot state
  reg [63:0]  slot_held;
  reg [6:0]   slot_window [0:63];
  reg [127:0] requested;
  reg [127:0] arrived;

  genvar g;
  generate
    for (g = 0; g < 64; g = g + 1) begin : g_window
      assign slot_windows[7*g+6:7*g] = slot_window[g];
    end
  endgenerate

  // CAM
  wire [LINES-1:0] hit;
  wire             cam_alloc;
  wire             cam_keep;
  wire [5:0]       cam_keep_entry;
  wire [LINES-1:0] entry_valid;
  wire             entry_release;
  wire [5:0]       release_entry;
  wire [5:0]       entry_pick;

  lrc_line_cam #(
    .LINES (LINES)
  ) u_cam (
    .clk          (clk),
    .rst_n        (rst_n),
    .cg_enable    (cg_enable),
    .scan_mode    (scan_mode),
    .lookup_valid (lead_valid),
    .lookup_line  (lead_line),
    .hit          (hit),
    .alloc_valid  (cam_alloc),
    .alloc_entry  (entry_pick),
    .keep_valid   (cam_keep),
    .keep_entry   (cam_keep_entry),
    .valid        (entry_valid),
    .free_valid   (entry_release),
    .free_entry   (release_entry),
    .pick_entry   (entry_pick),
    .lines        (entry_lines)
  );

  // stage 1 registers
  reg       one_valid;
  reg       one_adv;
  reg       one_close;
  reg [4:0] one_load;
  reg [4:0] one_close_load;

  always @(posedge clk) begin
    if (!rst_q) begin
      one_valid <= 1'b0;
      one_adv <= 1'b0;
      one_close <= 1'b0;
    end else begin
      one_valid <= lead_valid;
      one_adv <= lead_adv;
      one_close <= close_valid;
    end
  end

  always @(posedge clk) begin
    one_load <= lead_load;
    one_close_load <= close_load;
  end

  // stage 1: the entry, found or new
  reg [5:0] hit_entry;
  integer   e;

  always @(*) begin
    hit_entry = 6'd0;
    for (e = 0; e < LINES; e = e + 1) begin
      hit_entry = hit_entry | ({6{hit[e]}} & e[5:0]);
    end
  end

  wire       one_hit = |hit;
  wire       one_revalid = |(hit & ~entry_valid);
  wire [5:0] one_entry = one_hit ? hit_entry : entry_pick;
  wire [3:0] one_needs = match_sectors[3:0] | match_sectors[7:4] | match_sectors[11:8] | match_sectors[15:12];

  assign cam_alloc = one_valid & ~one_hit;
  assign cam_keep = one_valid & one_hit;
  assign cam_keep_entry = hit_entry;

  // stage 2 registers
  reg       two_valid;
  reg       two_alloc;
  reg [5:0] two_entry;
  reg [4:0] two_load;
  reg [3:0] two_needs;

  always @(posedge clk) begin
    if (!rst_q) begin
      two_valid <= 1'b0;
      two_alloc <= 1'b0;
      meta_valid <= 1'b0;
      meta_entry <= 6'd0;
      init_valid <= 1'b0;
      init_load <= 5'd0;
      init_open <= 1'b0;
      done_close_valid <= 1'b0;
      done_close_load <= 5'd0;
    end else begin
      two_valid <= one_valid;
      two_alloc <= one_valid & (~one_hit | one_revalid);
      meta_valid <= one_valid;
      meta_entry <= one_valid ? one_entry : 6'd0;
      init_valid <= one_adv;
      init_load <= one_load;
      init_open <= one_valid;
      done_close_valid <= one_close;
      done_close_load <= one_close_load;
    end
  end

  always @(posedge clk) begin
    two_entry <= one_entry;
    two_load <= one_load;
    two_needs <= one_needs;
  end

  // Rows that the scoreboard sets at the end of this cycle. We keep our own copy of its set
  // registers and compare slot numbers, so that the release does not wait for a 64-bit row
  // decode from the scoreboard.
  always @(posedge clk) begin
    if (!rst_q) begin
      setting_valid <= 1'b0;
    end else begin
      setting_valid <= row_set_valid;
    end
  end

  always @(posedge clk) begin
    setting_slot0 <= row_set_slot0;
    setting_use0 <= row_set_use0;
    setting_slot1 <= row_set_slot1;
    setting_use1 <= row_set_use1;
  end

  // Release, in the cycle after the slot's last task was sent, unless a leader adds a load
  // to its row in the task's cycle or in the next. Both sets are known in the task's cycle
  // (the registered one and the one stage 2 makes now), so the release is decided there and
  // starts from a flop.
  reg        window_release;
  reg  [5:0] release_slot;
  reg  [5:0] release_entry_q;
  reg        release_window;

  wire task_setting = setting_valid & ((setting_use0 & (setting_slot0 == task_slot)) | (setting_use1 & (setting_slot1 == task_slot)));
  wire task_set_now = row_set_valid & ((row_set_use0 & (row_set_slot0 == task_slot)) | (row_set_use1 & (row_set_slot1 == task_slot)));

  always @(posedge clk) begin
    if (!rst_q) begin
      window_release <= 1'b0;
    end else begin
      window_release <= task_valid & task_last & ~task_setting & ~task_set_now;
    end
  end

  always @(posedge clk) begin
    release_slot <= task_slot;
    release_entry_q <= task_entry;
    release_window <= task_window;
  end

  wire [63:0] drop = {63'd0, window_release} << release_slot;

  // stage 2: the slots that hold the entry's windows, after this cycle's release
  wire [63:0] holds0;
  wire [63:0] holds1;

  generate
    for (g = 0; g < 64; g = g + 1) begin : g_holds
      assign holds0[g] = slot_held[g] & ~drop[g] & (slot_window[g] == {two_entry, 1'b0});
      assign holds1[g] = slot_held[g] & ~drop[g] & (slot_window[g] == {two_entry, 1'b1});
    end
  endgenerate

  reg [5:0] held_slot0;
  reg [5:0] held_slot1;
  reg [1:0] held_requested0;
  reg [1:0] held_requested1;
  integer   s;

  always @(*) begin
    held_slot0 = 6'd0;
    held_slot1 = 6'd0;
    held_requested0 = 2'd0;
    held_requested1 = 2'd0;
    for (s = 0; s < 64; s = s + 1) begin
      held_slot0 = held_slot0 | ({6{holds0[s]}} & s[5:0]);
      held_slot1 = held_slot1 | ({6{holds1[s]}} & s[5:0]);
      held_requested0 = held_requested0 | ({2{holds0[s]}} & requested[2*s +: 2]);
      held_requested1 = held_requested1 | ({2{holds1[s]}} & requested[2*s +: 2]);
    end
  end

  reg  [5:0] slot_pick0;
  reg  [5:0] slot_pick1;
  wire [1:0] needs0 = two_needs[1:0];
  wire [1:0] needs1 = two_needs[3:2];
  wire       use0 = two_valid & (|needs0);
  wire       use1 = two_valid & (|needs1);
  wire       new0 = use0 & ~|holds0;
  wire       new1 = use1 & ~|holds1;
  wire [1:0] fresh0 = {2{use0}} & needs0 & ~held_requested0;
  wire [1:0] fresh1 = {2{use1}} & needs1 & ~held_requested1;
  wire [5:0] slot0 = new0 ? slot_pick0 : held_slot0;
  wire [5:0] slot1 = new1 ? slot_pick1 : held_slot1;

  assign row_set_valid = two_valid;
  assign row_set_slot0 = slot0;
  assign row_set_use0 = use0;
  assign row_set_slot1 = slot1;
  assign row_set_use1 = use1;
  assign row_set_load = two_load;
  assign unsent_slot0 = slot0;
  assign unsent_set0 = fresh0;
  assign unsent_slot1 = slot1;
  assign unsent_set1 = fresh1;

  // Free slots are picked from both ends, so that two windows of one leader never share one.
  reg [5:0] free_low;
  reg [5:0] free_high;

  always @(*) begin
    free_low = 6'd0;
    free_high = 6'd0;
    for (s = 63; s >= 0; s = s - 1) begin
      if (!slot_held[s]) begin
        free_low = s[5:0];
      end
    end
    for (s = 0; s < 64; s = s + 1) begin
      if (!slot_held[s]) begin
        free_high = s[5:0];
      end
    end
  end

  always @(posedge clk) begin
    slot_pick0 <= free_low;
    slot_pick1 <= free_high;
  end

  // Return registers at the pins. The tag is also kept predecoded, its upper half gated by
  // the valid, so that the next cycle reads the slot's state and the merge sequencer's row
  // behind a single AND. Sixteen wires leave the port fence, where a one-hot would take 64.
  reg       return_valid;
  reg [5:0] return_slot;
  reg [1:0] return_sectors;
  reg [7:0] return_upper;
  reg [7:0] return_lower;

  always @(posedge clk) begin
    if (!rst_q) begin
      return_valid <= 1'b0;
      return_slot <= 6'd0;
      return_sectors <= 2'd0;
      return_upper <= 8'd0;
      return_lower <= 8'd0;
    end else begin
      return_valid <= sret_valid;
      return_slot <= sret_tag;
      return_sectors <= sret_sectors;
      return_upper <= {7'd0, sret_valid} << sret_tag[5:3];
      return_lower <= 8'd1 << sret_tag[2:0];
    end
  end

  generate
    for (g = 0; g < 64; g = g + 1) begin : g_return
      assign return_onehot[g] = return_upper[g/8] & return_lower[g%8];
    end
  endgenerate

  // A return writes only sectors that are outstanding, others are dropped. Sectors of the
  // return's slot whose request was not yet at the pins with the return (return_unsent, from
  // the request stages) are not outstanding.
  wire [127:0] outstanding = requested & ~arrived & ~unsent;
  wire [1:0]   return_sent = ~return_unsent;
  reg  [1:0]   return_outstanding;
  reg  [1:0]   return_missing;

  always @(*) begin
    return_outstanding = 2'd0;
    return_missing = 2'd0;
    for (s = 0; s < 64; s = s + 1) begin
      return_outstanding = return_outstanding | ({2{return_onehot[s]}} & outstanding[2*s +: 2]);
      return_missing = return_missing | ({2{return_onehot[s]}} & requested[2*s +: 2] & ~arrived[2*s +: 2]);
    end
  end

  wire [1:0]   accepted = {2{return_valid}} & return_sectors & return_sent & return_outstanding;

  assign write_sectors = accepted;
  assign write_slot = return_slot;
  assign arrival_ready = (|accepted) & ~|(return_missing & ~accepted);

  // entry windows and entry release
  reg [LINES-1:0] entry_held0;
  reg [LINES-1:0] entry_held1;
  reg [LINES-1:0] release_entry_onehot;
  reg [LINES-1:0] two_entry_onehot;

  always @(*) begin
    for (e = 0; e < LINES; e = e + 1) begin
      release_entry_onehot[e] = release_entry_q == e[5:0];
      two_entry_onehot[e] = two_valid & (two_entry == e[5:0]);
    end
  end

  wire [LINES-1:0] held0_next = (entry_held0 & ~(release_entry_onehot & {LINES{window_release & ~release_window}})) | (two_entry_onehot & {LINES{new0}});
  wire [LINES-1:0] held1_next = (entry_held1 & ~(release_entry_onehot & {LINES{window_release & release_window}})) | (two_entry_onehot & {LINES{new1}});

  // The entry goes with its last window unless its other window stays held, stage 2 takes
  // a window of it in this cycle, or stage 1 holds it. A leader compared in this cycle finds
  // the entry gone in its stage 1 and takes it again (one_revalid).
  wire other_held = |(release_entry_onehot & (release_window ? entry_held0 : entry_held1));
  wire two_takes = two_valid & (two_entry == release_entry_q) & (new0 | new1);
  wire one_holds = one_valid & |(release_entry_onehot & hit);

  assign entry_release = window_release & ~other_held & ~two_takes & ~one_holds;
  assign release_entry = release_entry_q;

  always @(posedge clk) begin
    if (!rst_q) begin
      entry_held0 <= {LINES{1'b0}};
      entry_held1 <= {LINES{1'b0}};
    end else begin
      entry_held0 <= held0_next;
      entry_held1 <= held1_next;
    end
  end

  // slot updates
  wire [63:0] take0 = {63'd0, new0} << slot_pick0;
  wire [63:0] take1 = {63'd0, new1} << slot_pick1;
  wire [63:0] ask0 = {63'd0, |fresh0} << slot0;
  wire [63:0] ask1 = {63'd0, |fresh1} << slot1;

  always @(posedge clk) begin
    if (!rst_q) begin
      slot_held <= 64'd0;
    end else begin
      slot_held <= (slot_held & ~drop) | take0 | take1;
    end
  end

  generate
    for (g = 0; g < 64; g = g + 1) begin : g_slot
      always @(posedge clk) begin
        if (!rst_q || drop[g]) begin
          requested[2*g+1:2*g] <= 2'd0;
          arrived[2*g+1:2*g] <= 2'd0;
        end else begin
          requested[2*g+1:2*g] <= requested[2*g+1:2*g] | ({2{ask0[g]}} & fresh0) | ({2{ask1[g]}} & fresh1);
          arrived[2*g+1:2*g] <= arrived[2*g+1:2*g] | ({2{return_onehot[g]}} & return_sectors & return_sent & outstanding[2*g+1:2*g]);
        end
      end

      always @(posedge clk) begin
        if (take0[g]) begin
          slot_window[g] <= {two_entry, 1'b0};
        end else if (take1[g]) begin
          slot_window[g] <= {two_entry, 1'b1};
        end
      end

      assign window_complete[g] = slot_held[g] & ~|(requested[2*g+1:2*g] & ~arrived[2*g+1:2*g]);
    end
  endgenerate

  // resource counts
  // The sums are formed from early terms and picked by the late ones (entry release, new
  // windows).
  wire [5:0] entries_kept = entries_used + {5'd0, two_alloc};
  wire [5:0] entries_freed = entries_kept - 6'd1;
  wire [6:0] windows_none = windows_used - {6'd0, window_release};
  wire [6:0] windows_one = windows_none + 7'd1;
  wire [6:0] windows_two = windows_none + 7'd2;

  always @(posedge clk) begin
    if (!rst_q) begin
      entries_used <= 6'd0;
      windows_used <= 7'd0;
    end else begin
      entries_used <= entry_release ? entries_freed : entries_kept;
      windows_used <= (new0 & new1) ? windows_two : ((new0 | new1) ? windows_one : windows_none);
    end
  end

endmodule

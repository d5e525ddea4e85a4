// Merge sequencer: one task a cycle, each a load and a window slot whose sectors are all in.
// It drains one scoreboard row at a time, the lowest load first, while the next complete
// row is picked round robin a cycle ahead, so a change of row costs no cycle. With no row
// waiting, the row of a return that completes its window is started in the cycle of the
// return's write, which keeps the return-to-task path at two cycles.
module lrc_merge_seq (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [63:0]  window_complete,
  input  wire [63:0]  row_empty,
  input  wire         setting_valid,
  input  wire [5:0]   setting_slot0,
  input  wire         setting_use0,
  input  wire [5:0]   setting_slot1,
  input  wire         setting_use1,
  input  wire         arrival_ready,
  input  wire [5:0]   write_slot,
  input  wire [63:0]  write_onehot,
  input  wire [447:0] slot_windows,
  output wire [63:0]  row_select,
  input  wire [31:0]  row_loads,
  output reg          task_valid,
  output reg  [4:0]   task_load,
  output reg  [5:0]   task_entry,
  output reg          task_window,
  output reg  [5:0]   task_slot,
  output reg          task_last
);

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // A row is copied into the work register when it is started, and drained from there,
  // one load a cycle. Loads that join the row meanwhile wait for it to come round again.
  reg         work_valid;
  reg  [31:0] work_loads;
  reg  [5:0]  work_slot;
  reg  [6:0]  work_window;
  reg         next_valid;
  reg  [5:0]  next_slot;
  reg  [63:0] next_onehot;
  wire        use_next = ~work_valid & next_valid;
  wire [5:0]  select = next_valid ? next_slot : write_slot;
  wire        complete = next_valid ? |(window_complete & next_onehot) : arrival_ready;

  // The row is read with a one-hot select, which for a return comes decoded from the sector
  // port registers. It is empty in a cycle without a return, when the row is not used.
  wire [63:0] select_onehot = next_valid ? next_onehot : write_onehot;

  assign row_select = select_onehot;

  // The bit taken last cycle is cleared in the scoreboard only at the end of this one.
  wire [31:0] taken = {31'd0, task_valid & (task_slot == select)} << task_load;
  wire [31:0] start_loads = row_loads & ~taken & {32{complete}};
  wire [31:0] loads = work_valid ? work_loads : start_loads;
  wire [31:0] lowest_onehot;
  wire [4:0]  lowest;

  lrc_lowest #(
    .GROUPS (4)
  ) u_lowest_load (
    .bits  (loads),
    .first (lowest_onehot),
    .index (lowest)
  );

  wire        issue = |loads;
  wire [31:0] left = loads & ~lowest_onehot;

  // Whether loads are left after this task, from a tree of pairs beside the search for the
  // lowest load
  reg [31:0] any_pair;
  reg [31:0] many_pair;
  integer    pairs;
  integer    p;

  always @(*) begin
    any_pair = loads;
    many_pair = 32'd0;
    for (pairs = 16; pairs >= 1; pairs = pairs / 2) begin
      for (p = 0; p < pairs; p = p + 1) begin
        many_pair[p] = many_pair[2*p] | many_pair[2*p+1] | (any_pair[2*p] & any_pair[2*p+1]);
        any_pair[p] = any_pair[2*p] | any_pair[2*p+1];
      end
    end
  end

  wire more = many_pair[0];

  // slot and window of the task
  wire [5:0]  slot = work_valid ? work_slot : select;
  reg  [6:0]  select_window;
  integer     r;

  always @(*) begin
    select_window = 7'd0;
    for (r = 0; r < 64; r = r + 1) begin
      select_window = select_window | ({7{select_onehot[r]}} & slot_windows[7*r +: 7]);
    end
  end

  wire [6:0]  window = work_valid ? work_window : select_window;

  always @(posedge clk) begin
    if (!rst_q) begin
      task_valid <= 1'b0;
      task_load <= 5'd0;
      task_entry <= 6'd0;
      task_window <= 1'b0;
      task_slot <= 6'd0;
      work_valid <= 1'b0;
      work_loads <= 32'd0;
    end else begin
      task_valid <= issue;
      task_load <= issue ? lowest : 5'd0;
      task_entry <= issue ? window[6:1] : 6'd0;
      task_window <= issue & window[0];
      task_slot <= slot;
      work_valid <= more;
      work_loads <= left;
    end
  end

  always @(posedge clk) begin
    work_slot <= slot;
    work_window <= window;
  end

  // A task is the last of its row when the row holds no other load, counting loads that
  // the scoreboard adds to the row after it was copied. The line table releases the slot
  // on that, so no row has to be read again.
  reg  joined;
  wire joining = setting_valid & ((setting_use0 & (setting_slot0 == slot)) | (setting_use1 & (setting_slot1 == slot)));

  always @(posedge clk) begin
    if (!rst_q) begin
      joined <= 1'b0;
      task_last <= 1'b0;
    end else begin
      joined <= (work_valid & joined) | joining;
      task_last <= issue & ~more & ~(work_valid & joined) & ~joining;
    end
  end

  // Ready rows are registered, so the rows of the last two tasks may still show their bits.
  reg  [63:0] ready;
  reg         last_valid;
  reg  [5:0]  last_slot;

  always @(posedge clk) begin
    if (!rst_q) begin
      ready <= 64'd0;
      last_valid <= 1'b0;
      last_slot <= 6'd0;
    end else begin
      ready <= window_complete & ~row_empty;
      last_valid <= task_valid;
      last_slot <= task_slot;
    end
  end

  // next row, round robin
  reg  [5:0]  pointer;
  wire [63:0] busy = ({63'd0, work_valid} << work_slot) | ({64{use_next}} & next_onehot) | ({63'd0, task_valid} << task_slot) | ({63'd0, last_valid} << last_slot);
  wire [63:0] waiting = ready & ~busy;
  wire [63:0] above = waiting & ~({64{1'b1}} >> (6'd63 - pointer));
  wire [63:0] above_first;
  wire [63:0] waiting_first;
  wire [5:0]  above_low;
  wire [5:0]  waiting_low;

  lrc_lowest #(
    .GROUPS (8)
  ) u_lowest_above (
    .bits  (above),
    .first (above_first),
    .index (above_low)
  );

  lrc_lowest #(
    .GROUPS (8)
  ) u_lowest_waiting (
    .bits  (waiting),
    .first (waiting_first),
    .index (waiting_low)
  );

  wire [5:0] chosen = (|above) ? above_low : waiting_low;

  always @(posedge clk) begin
    if (!rst_q) begin
      next_valid <= 1'b0;
      next_slot <= 6'd0;
      next_onehot <= 64'd0;
      pointer <= 6'd0;
    end else begin
      next_valid <= |waiting;
      next_slot <= chosen;
      next_onehot <= (|above) ? above_first : waiting_first;
      if (|waiting) begin
        pointer <= chosen;
      end
    end
  end

endmodule

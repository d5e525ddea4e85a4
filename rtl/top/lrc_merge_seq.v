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
  input  wire [63:0]  row_setting,
  input  wire         arrival_ready,
  input  wire [5:0]   write_slot,
  input  wire [447:0] slot_windows,
  output wire [5:0]   row_select,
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
  wire        use_next = ~work_valid & next_valid;
  wire [5:0]  select = next_valid ? next_slot : write_slot;
  wire        complete = next_valid ? window_complete[select] : arrival_ready;

  assign row_select = select;

  // The bit taken last cycle is cleared in the scoreboard only at the end of this one.
  wire [31:0] taken = {31'd0, task_valid & (task_slot == select)} << task_load;
  wire [31:0] start_loads = row_loads & ~taken & {32{complete}};
  wire [31:0] loads = work_valid ? work_loads : start_loads;
  reg  [4:0]  lowest;
  integer     i;

  always @(*) begin
    lowest = 5'd0;
    for (i = 31; i >= 0; i = i - 1) begin
      if (loads[i]) begin
        lowest = i[4:0];
      end
    end
  end

  wire        issue = |loads;
  wire [31:0] left = loads & ~({31'd0, 1'b1} << lowest);
  wire [5:0]  slot = work_valid ? work_slot : select;
  wire [6:0]  window = work_valid ? work_window : slot_windows[7*select +: 7];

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
      work_valid <= |left;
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
  wire joining = row_setting[slot];

  always @(posedge clk) begin
    if (!rst_q) begin
      joined <= 1'b0;
      task_last <= 1'b0;
    end else begin
      joined <= (work_valid & joined) | joining;
      task_last <= issue & ~|left & ~(work_valid & joined) & ~joining;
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
  wire [63:0] busy = ({63'd0, work_valid} << work_slot) | ({63'd0, use_next} << next_slot) | ({63'd0, task_valid} << task_slot) | ({63'd0, last_valid} << last_slot);
  wire [63:0] waiting = ready & ~busy;
  wire [63:0] above = waiting & ~({64{1'b1}} >> (6'd63 - pointer));
  reg  [5:0]  above_low;
  reg  [5:0]  waiting_low;
  integer     s;

  always @(*) begin
    above_low = 6'd0;
    waiting_low = 6'd0;
    for (s = 63; s >= 0; s = s - 1) begin
      if (above[s]) begin
        above_low = s[5:0];
      end
      if (waiting[s]) begin
        waiting_low = s[5:0];
      end
    end
  end

  wire [5:0] chosen = (|above) ? above_low : waiting_low;

  always @(posedge clk) begin
    if (!rst_q) begin
      next_valid <= 1'b0;
      next_slot <= 6'd0;
      pointer <= 6'd0;
    end else begin
      next_valid <= |waiting;
      next_slot <= chosen;
      if (|waiting) begin
        pointer <= chosen;
      end
    end
  end

endmodule

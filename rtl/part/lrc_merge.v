// Merge pipeline: one task writes one window's bytes into a load's assembly row.
// The task is registered, the load's metadata row and pending bits are read, and each
// lane that is pending on this window with the task's entry gets a shift, a byte mask
// and its extension settings. A cycle later the window is steered through the eight
// crossbar slices and the bytes are written with their mask in the cycle after that.
module lrc_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cg_enable,
  input  wire         scan_mode,
  input  wire         task_valid,
  input  wire [4:0]   task_load,
  input  wire [5:0]   task_entry,
  input  wire         task_window,
  input  wire [511:0] win_data,
  output wire         meta_ren,
  output wire [4:0]   meta_raddr,
  input  wire [135:0] meta_rdata,
  output wire [4:0]   pending_slot,
  output wire         pending_window,
  input  wire [7:0]   pending_lanes,
  output wire         clear_valid,
  output wire [4:0]   clear_slot,
  output wire         clear_window,
  output wire [7:0]   clear_lanes,
  output reg          asm_wen,
  output wire [4:0]   asm_waddr,
  output wire [255:0] asm_wdata,
  output wire [255:0] asm_wmask
);

  // task register
  reg       task1_valid;
  reg [4:0] task1_load;
  reg [5:0] task1_entry;
  reg       task1_window;

  always @(posedge clk) begin
    if (!rst_n)
      task1_valid <= 1'b0;
    else
      task1_valid <= task_valid;
  end

  always @(posedge clk) begin
    task1_load <= task_load;
    task1_entry <= task_entry;
    task1_window <= task_window;
  end

  // metadata and pending read
  assign meta_ren = task1_valid;
  assign meta_raddr = task1_load;
  assign pending_slot = task1_load;
  assign pending_window = task1_window;

  reg       task2_valid;
  reg [4:0] task2_load;
  reg [5:0] task2_entry;
  reg       task2_window;
  reg [7:0] task2_pending;

  always @(posedge clk) begin
    if (!rst_n)
      task2_valid <= 1'b0;
    else
      task2_valid <= task1_valid;
  end

  always @(posedge clk) begin
    task2_load <= task1_load;
    task2_entry <= task1_entry;
    task2_window <= task1_window;
    task2_pending <= pending_lanes;
  end

  // lane selects
  wire [7:0]  lane_merge;
  wire [47:0] lane_shift;
  wire [31:0] lane_write;
  wire [7:0]  lane_sign;
  wire [15:0] lane_size;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_select
      wire [5:0] entry = meta_rdata[17*lane+5:17*lane];
      wire [6:0] offset = meta_rdata[17*lane+12:17*lane+6];
      wire [1:0] size = meta_rdata[17*lane+14:17*lane+13];

      // window of each element byte, and of the last one
      wire window1 = offset[6] ^ (offset[5:0] == 6'd63);
      wire window2 = offset[6] ^ (offset[5:0] >= 6'd62);
      wire window3 = offset[6] ^ (offset[5:0] >= 6'd61);
      wire last_window = size[1] ? window3 : (size[0] ? window1 : offset[6]);
      wire last_here = last_window == task2_window;
      wire merge = task2_pending[lane] & (entry == task2_entry);

      // bytes past the element take the extension, written with the last byte
      assign lane_write[4*lane] = merge & (offset[6] == task2_window);
      assign lane_write[4*lane+1] = merge & ((size != 2'd0) ? (window1 == task2_window) : last_here);
      assign lane_write[4*lane+2] = merge & (size[1] ? (window2 == task2_window) : last_here);
      assign lane_write[4*lane+3] = merge & (size[1] ? (window3 == task2_window) : last_here);
      assign lane_merge[lane] = merge;
      assign lane_shift[6*lane+5:6*lane] = offset[5:0];
      assign lane_sign[lane] = meta_rdata[17*lane+15];
      assign lane_size[2*lane+1:2*lane] = size;
    end
  endgenerate

  reg         select_valid;
  reg [4:0]   select_load;
  reg         select_window;
  reg [7:0]   select_merge;
  reg [47:0]  select_shift;
  reg [31:0]  select_write;
  reg [7:0]   select_sign;
  reg [15:0]  select_size;
  reg [511:0] window;

  always @(posedge clk) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else
      select_valid <= task2_valid;
  end

  wire select_clk;

  lrc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (task2_valid | ~cg_enable),
    .test_enable (scan_mode),
    .gclk        (select_clk)
  );

  always @(posedge select_clk) begin
    select_load <= task2_load;
    select_window <= task2_window;
    select_merge <= lane_merge;
    select_shift <= lane_shift;
    select_write <= lane_write;
    select_sign <= lane_sign;
    select_size <= lane_size;
    window <= win_data;
  end

  assign clear_valid = select_valid;
  assign clear_slot = select_load;
  assign clear_window = select_window;
  assign clear_lanes = select_merge;

  // byte crossbar, one slice per bit of a byte
  wire [255:0] steered;

  genvar slice;
  genvar position;
  generate
    for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice
      wire [63:0] window_bits;
      wire [31:0] lane_bits;

      for (position = 0; position < 64; position = position + 1) begin : g_gather
        assign window_bits[position] = window[8*position+slice];
      end

      lrc_xbar_slice u_slice (
        .window_bits (window_bits),
        .lane_shift  (select_shift),
        .lane_bits   (lane_bits)
      );

      for (position = 0; position < 32; position = position + 1) begin : g_scatter
        assign steered[8*position+slice] = lane_bits[position];
      end
    end
  endgenerate

  // sign or zero extension from the element's last byte
  wire [255:0] merged;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_extend
      wire [31:0] bytes = steered[32*lane+31:32*lane];
      wire [1:0]  size = select_size[2*lane+1:2*lane];
      wire last_msb = (size == 2'd0) ? bytes[7] : ((size == 2'd1) ? bytes[15] : bytes[31]);
      wire [7:0] fill = {8{select_sign[lane] & last_msb}};

      assign merged[32*lane+7:32*lane] = bytes[7:0];
      assign merged[32*lane+15:32*lane+8] = (size == 2'd0) ? fill : bytes[15:8];
      assign merged[32*lane+23:32*lane+16] = size[1] ? bytes[23:16] : fill;
      assign merged[32*lane+31:32*lane+24] = size[1] ? bytes[31:24] : fill;
    end
  endgenerate

  // assembly write
  reg [4:0]   asm_load;
  reg [255:0] asm_data;
  reg [31:0]  asm_bytes;

  always @(posedge clk) begin
    if (!rst_n)
      asm_wen <= 1'b0;
    else
      asm_wen <= select_valid;
  end

  wire asm_clk;

  lrc_clock_gate u_asm_gate (
    .clk         (clk),
    .enable      (select_valid | ~cg_enable),
    .test_enable (scan_mode),
    .gclk        (asm_clk)
  );

  always @(posedge asm_clk) begin
    asm_load <= select_load;
    asm_data <= merged;
    asm_bytes <= select_write;
  end

  generate
    for (position = 0; position < 32; position = position + 1) begin : g_mask
      assign asm_wmask[8*position+7:8*position] = {8{asm_bytes[position]}};
    end
  endgenerate

  assign asm_waddr = asm_load;
  assign asm_wdata = asm_data;

endmodule

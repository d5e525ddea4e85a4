// Partition of the load return and coalescing unit, serving eight lanes.
// Accepted warps are queued and coalesced against the leader lines broadcast by the top,
// the matched lanes are recorded in the metadata SRAMs, and every merge task steers one
// returned window into the assembly SRAMs. A read of a load's assembly row gives the
// writeback slice, with inactive and faulted lanes returned as zero.
module lrc_part (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cg_enable,
  input  wire         scan_en,
  input  wire         scan_mode,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out,
  input  wire [383:0] ld_addr,
  input  wire [15:0]  ld_size,
  input  wire [7:0]   ld_signed,
  input  wire [7:0]   ld_mask,
  output wire [255:0] wb_data,
  output wire [7:0]   wb_fault,
  input  wire         acc_valid,
  input  wire         lead_valid,
  input  wire         lead_adv,
  input  wire [4:0]   lead_slot,
  input  wire [40:0]  lead_line,
  output wire         cand_valid,
  output wire [40:0]  cand_line,
  output wire         qcand_valid,
  output wire [40:0]  qcand_line,
  output wire [3:0]   match_sectors,
  input  wire         meta_valid,
  input  wire [5:0]   meta_entry,
  input  wire         task_valid,
  input  wire [4:0]   task_load,
  input  wire [5:0]   task_entry,
  input  wire         task_window,
  input  wire [511:0] win_data,
  input  wire         rd_valid,
  input  wire [4:0]   rd_load
);

  // local reset stage
  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // lane queue
  wire         head_valid;
  wire [327:0] head_line;
  wire [55:0]  head_offset;
  wire [15:0]  head_size;
  wire [7:0]   head_sign;
  wire [7:0]   head_active;
  wire [7:0]   head_fault;
  wire [31:0]  head_sectors;

  lrc_lane_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_q),
    .cg_enable    (cg_enable),
    .scan_mode    (scan_mode),
    .ld_addr      (ld_addr),
    .ld_size      (ld_size),
    .ld_signed    (ld_signed),
    .ld_mask      (ld_mask),
    .acc_valid    (acc_valid),
    .lead_adv     (lead_adv),
    .head_valid   (head_valid),
    .head_line    (head_line),
    .head_offset  (head_offset),
    .head_size    (head_size),
    .head_sign    (head_sign),
    .head_active  (head_active),
    .head_fault   (head_fault),
    .head_sectors (head_sectors),
    .qcand_valid  (qcand_valid),
    .qcand_line   (qcand_line)
  );

  // leader loop
  wire [7:0]  record_lanes;
  wire [4:0]  record_slot;
  wire [55:0] record_offset;
  wire [15:0] record_size;
  wire [7:0]  record_sign;
  wire [15:0] record_windows;

  lrc_leader u_leader (
    .clk            (clk),
    .rst_n          (rst_q),
    .cg_enable      (cg_enable),
    .scan_mode      (scan_mode),
    .lead_valid     (lead_valid),
    .lead_adv       (lead_adv),
    .lead_slot      (lead_slot),
    .lead_line      (lead_line),
    .head_valid     (head_valid),
    .head_line      (head_line),
    .head_offset    (head_offset),
    .head_size      (head_size),
    .head_sign      (head_sign),
    .head_active    (head_active),
    .head_fault     (head_fault),
    .head_sectors   (head_sectors),
    .cand_valid     (cand_valid),
    .cand_line      (cand_line),
    .match_sectors  (match_sectors),
    .record_lanes   (record_lanes),
    .record_slot    (record_slot),
    .record_offset  (record_offset),
    .record_size    (record_size),
    .record_sign    (record_sign),
    .record_windows (record_windows)
  );

  // metadata write
  wire         meta_wen;
  wire [4:0]   meta_waddr;
  wire [135:0] meta_wdata;
  wire [135:0] meta_wmask;
  wire         set_valid;
  wire [4:0]   set_slot;
  wire [15:0]  set_bits;

  lrc_meta_write u_meta_write (
    .clk            (clk),
    .rst_n          (rst_q),
    .cg_enable      (cg_enable),
    .scan_mode      (scan_mode),
    .meta_valid     (meta_valid),
    .meta_entry     (meta_entry),
    .record_lanes   (record_lanes),
    .record_slot    (record_slot),
    .record_offset  (record_offset),
    .record_size    (record_size),
    .record_sign    (record_sign),
    .record_windows (record_windows),
    .meta_wen       (meta_wen),
    .meta_waddr     (meta_waddr),
    .meta_wdata     (meta_wdata),
    .meta_wmask     (meta_wmask),
    .set_valid      (set_valid),
    .set_slot       (set_slot),
    .set_bits       (set_bits)
  );

  // lane state per load slot
  wire [4:0] pending_slot;
  wire       pending_window;
  wire [7:0] pending_lanes;
  wire       clear_valid;
  wire [4:0] clear_slot;
  wire       clear_window;
  wire [7:0] clear_lanes;
  wire [4:0] status_slot;
  wire [7:0] status_active;
  wire [7:0] status_fault;

  lrc_slot_state u_slots (
    .clk            (clk),
    .rst_n          (rst_q),
    .cg_enable      (cg_enable),
    .scan_mode      (scan_mode),
    .take_valid     (lead_adv),
    .take_slot      (lead_slot),
    .take_active    (head_active),
    .take_fault     (head_fault),
    .set_valid      (set_valid),
    .set_slot       (set_slot),
    .set_bits       (set_bits),
    .clear_valid    (clear_valid),
    .clear_slot     (clear_slot),
    .clear_window   (clear_window),
    .clear_lanes    (clear_lanes),
    .pending_slot   (pending_slot),
    .pending_window (pending_window),
    .pending_lanes  (pending_lanes),
    .status_slot    (status_slot),
    .status_active  (status_active),
    .status_fault   (status_fault)
  );

  // merge
  wire         meta_ren;
  wire [4:0]   meta_raddr;
  wire [137:0] meta_rdata;
  wire         asm_wen;
  wire [4:0]   asm_waddr;
  wire [255:0] asm_wdata;
  wire [255:0] asm_wmask;

  lrc_merge u_merge (
    .clk            (clk),
    .rst_n          (rst_q),
    .cg_enable      (cg_enable),
    .scan_mode      (scan_mode),
    .task_valid     (task_valid),
    .task_load      (task_load),
    .task_entry     (task_entry),
    .task_window    (task_window),
    .win_data       (win_data),
    .meta_ren       (meta_ren),
    .meta_raddr     (meta_raddr),
    .meta_rdata     (meta_rdata[135:0]),
    .pending_slot   (pending_slot),
    .pending_window (pending_window),
    .pending_lanes  (pending_lanes),
    .clear_valid    (clear_valid),
    .clear_slot     (clear_slot),
    .clear_window   (clear_window),
    .clear_lanes    (clear_lanes),
    .asm_wen        (asm_wen),
    .asm_waddr      (asm_waddr),
    .asm_wdata      (asm_wdata),
    .asm_wmask      (asm_wmask)
  );

  // writeback
  wire         asm_ren;
  wire [4:0]   asm_raddr;
  wire [275:0] asm_rdata;

  lrc_writeback u_writeback (
    .clk           (clk),
    .rst_n         (rst_q),
    .rd_valid      (rd_valid),
    .rd_load       (rd_load),
    .asm_ren       (asm_ren),
    .asm_raddr     (asm_raddr),
    .asm_rdata     (asm_rdata[255:0]),
    .status_slot   (status_slot),
    .status_active (status_active),
    .status_fault  (status_fault),
    .wb_data       (wb_data),
    .wb_fault      (wb_fault)
  );

  // metadata SRAMs, row bits 0 to 135 over three macros
  wire [137:0] meta_wdata_row = {2'd0, meta_wdata};
  wire [137:0] meta_wmask_row = {2'd0, meta_wmask};

  lrc_sram_32x46 u_meta0 (
    .clk   (clk),
    .ren   (meta_ren),
    .raddr (meta_raddr),
    .rdata (meta_rdata[45:0]),
    .wen   (meta_wen),
    .waddr (meta_waddr),
    .wdata (meta_wdata_row[45:0]),
    .wmask (meta_wmask_row[45:0])
  );

  lrc_sram_32x46 u_meta1 (
    .clk   (clk),
    .ren   (meta_ren),
    .raddr (meta_raddr),
    .rdata (meta_rdata[91:46]),
    .wen   (meta_wen),
    .waddr (meta_waddr),
    .wdata (meta_wdata_row[91:46]),
    .wmask (meta_wmask_row[91:46])
  );

  lrc_sram_32x46 u_meta2 (
    .clk   (clk),
    .ren   (meta_ren),
    .raddr (meta_raddr),
    .rdata (meta_rdata[137:92]),
    .wen   (meta_wen),
    .waddr (meta_waddr),
    .wdata (meta_wdata_row[137:92]),
    .wmask (meta_wmask_row[137:92])
  );

  // assembly SRAMs, row bits 0 to 255 over six macros
  wire [275:0] asm_wdata_row = {20'd0, asm_wdata};
  wire [275:0] asm_wmask_row = {20'd0, asm_wmask};

  lrc_sram_32x46 u_asm0 (
    .clk   (clk),
    .ren   (asm_ren),
    .raddr (asm_raddr),
    .rdata (asm_rdata[45:0]),
    .wen   (asm_wen),
    .waddr (asm_waddr),
    .wdata (asm_wdata_row[45:0]),
    .wmask (asm_wmask_row[45:0])
  );

  lrc_sram_32x46 u_asm1 (
    .clk   (clk),
    .ren   (asm_ren),
    .raddr (asm_raddr),
    .rdata (asm_rdata[91:46]),
    .wen   (asm_wen),
    .waddr (asm_waddr),
    .wdata (asm_wdata_row[91:46]),
    .wmask (asm_wmask_row[91:46])
  );

  lrc_sram_32x46 u_asm2 (
    .clk   (clk),
    .ren   (asm_ren),
    .raddr (asm_raddr),
    .rdata (asm_rdata[137:92]),
    .wen   (asm_wen),
    .waddr (asm_waddr),
    .wdata (asm_wdata_row[137:92]),
    .wmask (asm_wmask_row[137:92])
  );

  lrc_sram_32x46 u_asm3 (
    .clk   (clk),
    .ren   (asm_ren),
    .raddr (asm_raddr),
    .rdata (asm_rdata[183:138]),
    .wen   (asm_wen),
    .waddr (asm_waddr),
    .wdata (asm_wdata_row[183:138]),
    .wmask (asm_wmask_row[183:138])
  );

  lrc_sram_32x46 u_asm4 (
    .clk   (clk),
    .ren   (asm_ren),
    .raddr (asm_raddr),
    .rdata (asm_rdata[229:184]),
    .wen   (asm_wen),
    .waddr (asm_waddr),
    .wdata (asm_wdata_row[229:184]),
    .wmask (asm_wmask_row[229:184])
  );

  lrc_sram_32x46 u_asm5 (
    .clk   (clk),
    .ren   (asm_ren),
    .raddr (asm_raddr),
    .rdata (asm_rdata[275:230]),
    .wen   (asm_wen),
    .waddr (asm_waddr),
    .wdata (asm_wdata_row[275:230]),
    .wmask (asm_wmask_row[275:230])
  );

endmodule

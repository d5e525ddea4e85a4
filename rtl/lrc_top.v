`ifndef LRC_LINES
`define LRC_LINES 48
`endif

// Load return and coalescing unit: four partitions and the line tracking between them.
module lrc_top #(
  parameter LINES = `LRC_LINES
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          ring_clk,
  input  wire          ring_rst_n,

  input  wire          ld_valid,
  output wire          ld_ready,
  input  wire [7:0]    ld_tag,
  input  wire [1535:0] ld_addr,
  input  wire [63:0]   ld_size,
  input  wire [31:0]   ld_signed,
  input  wire [31:0]   ld_mask,

  output wire          wb_valid,
  output wire [7:0]    wb_tag,
  output wire [1023:0] wb_data,
  output wire [31:0]   wb_fault,

  output wire          sreq_valid,
  output wire [41:0]   sreq_addr,
  output wire [1:0]    sreq_sectors,
  output wire [5:0]    sreq_tag,
  input  wire          sreq_credit,

  input  wire          sret_valid,
  input  wire [5:0]    sret_tag,
  input  wire [1:0]    sret_sectors,
  input  wire [511:0]  sret_data,

  input  wire          ring_in_valid,
  input  wire [15:0]   ring_in_data,
  output wire          ring_out_valid,
  output wire [15:0]   ring_out_data,

  input  wire          scan_en,
  input  wire          scan_mode,
  input  wire [87:0]   scan_in,
  output wire [87:0]   scan_out
);

  // resets
  wire       top_rst_n;
  wire [3:0] part_rst_n;

  lrc_core_reset u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .top_rst_n  (top_rst_n),
    .part_rst_n (part_rst_n)
  );

  // ring stop and settings
  wire       set_unit_enable;
  wire       set_cg_enable;
  wire [7:0] set_cap;
  wire       set_toggle;
  wire       resend_req;
  wire       configured;
  wire       unit_enable;
  wire       cg_enable;
  wire [5:0] cap;

  lrc_ring_stop u_ring_stop (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .resend_req      (resend_req),
    .set_unit_enable (set_unit_enable),
    .set_cg_enable   (set_cg_enable),
    .set_cap         (set_cap),
    .set_toggle      (set_toggle)
  );

  lrc_settings #(
    .LINES (LINES)
  ) u_settings (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .set_unit_enable (set_unit_enable),
    .set_cg_enable   (set_cg_enable),
    .set_cap         (set_cap),
    .set_toggle      (set_toggle),
    .resend_req      (resend_req),
    .configured      (configured),
    .unit_enable     (unit_enable),
    .cg_enable       (cg_enable),
    .cap             (cap)
  );

  // accept
  wire       acc_valid;
  wire       queue_valid;
  wire [7:0] queue_tag;
  wire         lead_valid;
  wire         lead_adv;
  wire [4:0]   lead_slot;
  wire [40:0]  lead_line;
  wire [163:0] part_lead_line;

  lrc_accept u_accept (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .enable      (configured & unit_enable),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_tag      (ld_tag),
    .acc_valid   (acc_valid),
    .pop         (lead_adv),
    .queue_valid (queue_valid),
    .queue_tag   (queue_tag)
  );

  // load slots
  wire       slot_take;
  wire       slot_valid;
  wire [4:0] slot_free;
  wire       rd_valid;
  wire [4:0] rd_load;

  lrc_load_slots u_load_slots (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .take          (slot_take),
    .take_slot     (slot_free),
    .release_valid (rd_valid),
    .release_slot  (rd_load),
    .free_valid    (slot_valid),
    .free_slot     (slot_free)
  );

  // leader select
  wire [3:0]   cand_valid;
  wire [163:0] cand_line;
  wire [3:0]   qcand_valid;
  wire [163:0] qcand_line;
  wire [15:0]  match_sectors;
  wire [5:0]   entries_used;
  wire [6:0]   windows_used;
  wire [4:0]   lead_load;
  wire         close_valid;
  wire [4:0]   close_load;

  lrc_leader_select u_leader_select (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .cg_enable      (cg_enable),
    .scan_mode      (scan_mode),
    .cand_valid     (cand_valid),
    .cand_line      (cand_line),
    .qcand_valid    (qcand_valid),
    .qcand_line     (qcand_line),
    .queue_valid    (queue_valid),
    .slot_valid     (slot_valid),
    .slot_free      (slot_free),
    .entries_used   (entries_used),
    .windows_used   (windows_used),
    .cap            (cap),
    .lead_valid     (lead_valid),
    .lead_adv       (lead_adv),
    .lead_slot      (lead_slot),
    .lead_line      (lead_line),
    .part_lead_line (part_lead_line),
    .lead_load      (lead_load),
    .close_valid    (close_valid),
    .close_load     (close_load),
    .slot_take      (slot_take)
  );

  // line tracking
  wire         task_valid;
  wire [4:0]   task_load;
  wire [5:0]   task_entry;
  wire         task_window;
  wire [5:0]   task_slot;
  wire         task_last;
  wire         meta_valid;
  wire [5:0]   meta_entry;
  wire         init_valid;
  wire [4:0]   init_load;
  wire         init_open;
  wire         done_close_valid;
  wire [4:0]   done_close_load;
  wire         row_set_valid;
  wire [5:0]   row_set_slot0;
  wire         row_set_use0;
  wire [5:0]   row_set_slot1;
  wire         row_set_use1;
  wire [4:0]   row_set_load;
  wire [5:0]   unsent_slot0;
  wire [1:0]   unsent_set0;
  wire [5:0]   unsent_slot1;
  wire [1:0]   unsent_set1;
  wire [127:0] unsent;
  wire [1:0]   return_unsent;
  wire [63:0]  window_complete;
  wire [63:0]  row_empty;
  wire         setting_valid;
  wire [5:0]   setting_slot0;
  wire         setting_use0;
  wire [5:0]   setting_slot1;
  wire         setting_use1;
  wire         arrival_ready;
  wire [1:0]   write_sectors;
  wire [5:0]   write_slot;
  wire [63:0]  write_onehot;
  wire [41*LINES-1:0] entry_lines;
  wire [447:0] slot_windows;

  lrc_line_table #(
    .LINES (LINES)
  ) u_line_table (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .cg_enable        (cg_enable),
    .scan_mode        (scan_mode),
    .lead_valid       (lead_valid),
    .lead_adv         (lead_adv),
    .lead_line        (lead_line),
    .lead_load        (lead_load),
    .close_valid      (close_valid),
    .close_load       (close_load),
    .match_sectors    (match_sectors),
    .meta_valid       (meta_valid),
    .meta_entry       (meta_entry),
    .init_valid       (init_valid),
    .init_load        (init_load),
    .init_open        (init_open),
    .done_close_valid (done_close_valid),
    .done_close_load  (done_close_load),
    .row_set_valid    (row_set_valid),
    .row_set_slot0    (row_set_slot0),
    .row_set_use0     (row_set_use0),
    .row_set_slot1    (row_set_slot1),
    .row_set_use1     (row_set_use1),
    .row_set_load     (row_set_load),
    .unsent_slot0     (unsent_slot0),
    .unsent_set0      (unsent_set0),
    .unsent_slot1     (unsent_slot1),
    .unsent_set1      (unsent_set1),
    .unsent           (unsent),
    .return_unsent    (return_unsent),
    .setting_valid    (setting_valid),
    .setting_slot0    (setting_slot0),
    .setting_use0     (setting_use0),
    .setting_slot1    (setting_slot1),
    .setting_use1     (setting_use1),
    .task_valid       (task_valid),
    .task_slot        (task_slot),
    .task_entry       (task_entry),
    .task_window      (task_window),
    .task_last        (task_last),
    .window_complete  (window_complete),
    .arrival_ready    (arrival_ready),
    .entries_used     (entries_used),
    .windows_used     (windows_used),
    .entry_lines      (entry_lines),
    .slot_windows     (slot_windows),
    .sret_valid       (sret_valid),
    .sret_tag         (sret_tag),
    .sret_sectors     (sret_sectors),
    .write_sectors    (write_sectors),
    .write_slot       (write_slot),
    .return_onehot    (write_onehot)
  );

  // sector requests
  lrc_requests #(
    .LINES (LINES)
  ) u_requests (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .set_slot0    (unsent_slot0),
    .set_sectors0 (unsent_set0),
    .set_slot1    (unsent_slot1),
    .set_sectors1 (unsent_set1),
    .unsent       (unsent),
    .probe_slot   (write_slot),
    .probe_unsent (return_unsent),
    .entry_lines  (entry_lines),
    .slot_windows (slot_windows),
    .sreq_valid   (sreq_valid),
    .sreq_addr    (sreq_addr),
    .sreq_sectors (sreq_sectors),
    .sreq_tag     (sreq_tag),
    .sreq_credit  (sreq_credit)
  );

  // scoreboard and merge sequencer
  wire [63:0]  row_select;
  wire [31:0]  row_loads;
  wire [31:0]  load_idle;

  lrc_scoreboard u_scoreboard (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .cg_enable   (cg_enable),
    .scan_mode   (scan_mode),
    .set_valid   (row_set_valid),
    .set_slot0   (row_set_slot0),
    .set_use0    (row_set_use0),
    .set_slot1   (row_set_slot1),
    .set_use1    (row_set_use1),
    .set_load    (row_set_load),
    .clear_valid (task_valid),
    .clear_slot  (task_slot),
    .clear_load  (task_load),
    .row_select  (row_select),
    .row_loads   (row_loads),
    .row_empty   (row_empty),
    .load_idle   (load_idle)
  );

  lrc_merge_seq u_merge_seq (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .window_complete (window_complete),
    .row_empty       (row_empty),
    .setting_valid   (setting_valid),
    .setting_slot0   (setting_slot0),
    .setting_use0    (setting_use0),
    .setting_slot1   (setting_slot1),
    .setting_use1    (setting_use1),
    .arrival_ready   (arrival_ready),
    .write_slot      (write_slot),
    .write_onehot    (write_onehot),
    .slot_windows    (slot_windows),
    .row_select      (row_select),
    .row_loads       (row_loads),
    .task_valid      (task_valid),
    .task_load       (task_load),
    .task_entry      (task_entry),
    .task_window     (task_window),
    .task_slot       (task_slot),
    .task_last       (task_last)
  );

  // line buffer
  wire [511:0] win_data;

  lrc_line_buffer u_line_buffer (
    .clk           (clk),
    .cg_enable     (cg_enable),
    .scan_mode     (scan_mode),
    .sret_valid    (sret_valid),
    .sret_data     (sret_data),
    .write_sectors (write_sectors),
    .write_slot    (write_slot),
    .read_valid    (task_valid),
    .read_slot     (task_slot),
    .win_data      (win_data)
  );

  // retire
  lrc_retire u_retire (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .cg_enable   (cg_enable),
    .scan_mode   (scan_mode),
    .tag_write   (lead_adv),
    .tag_slot    (lead_slot),
    .tag_value   (queue_tag),
    .init_valid  (init_valid),
    .init_load   (init_load),
    .init_open   (init_open),
    .close_valid (done_close_valid),
    .close_load  (done_close_load),
    .load_idle   (load_idle),
    .rd_valid    (rd_valid),
    .rd_load     (rd_load),
    .wb_valid    (wb_valid),
    .wb_tag      (wb_tag)
  );

  // partition scan ports
  // Both ends of the partitions' chains are gated by scan_mode, so that in functional mode no
  // path runs between the east-edge scan pins and the partitions across the die.
  wire [63:0] part_scan_in;
  wire [63:0] part_scan_out;

  assign part_scan_in = scan_in[63:0] & {64{scan_mode}};
  assign scan_out[63:0] = part_scan_out & {64{scan_mode}};

  // partitions
  lrc_part u_part0 (
    .clk           (clk),
    .rst_n         (part_rst_n[0]),
    .cg_enable     (cg_enable),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (part_scan_in[15:0]),
    .scan_out      (part_scan_out[15:0]),
    .ld_addr       (ld_addr[383:0]),
    .ld_size       (ld_size[15:0]),
    .ld_signed     (ld_signed[7:0]),
    .ld_mask       (ld_mask[7:0]),
    .wb_data       (wb_data[255:0]),
    .wb_fault      (wb_fault[7:0]),
    .acc_valid     (acc_valid),
    .lead_valid    (lead_valid),
    .lead_adv      (lead_adv),
    .lead_slot     (lead_slot),
    .lead_line     (part_lead_line[40:0]),
    .cand_valid    (cand_valid[0]),
    .cand_line     (cand_line[40:0]),
    .qcand_valid   (qcand_valid[0]),
    .qcand_line    (qcand_line[40:0]),
    .match_sectors (match_sectors[3:0]),
    .meta_valid    (meta_valid),
    .meta_entry    (meta_entry),
    .task_valid    (task_valid),
    .task_load     (task_load),
    .task_entry    (task_entry),
    .task_window   (task_window),
    .win_data      (win_data),
    .rd_valid      (rd_valid),
    .rd_load       (rd_load)
  );

  lrc_part u_part1 (
    .clk           (clk),
    .rst_n         (part_rst_n[1]),
    .cg_enable     (cg_enable),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (part_scan_in[31:16]),
    .scan_out      (part_scan_out[31:16]),
    .ld_addr       (ld_addr[767:384]),
    .ld_size       (ld_size[31:16]),
    .ld_signed     (ld_signed[15:8]),
    .ld_mask       (ld_mask[15:8]),
    .wb_data       (wb_data[511:256]),
    .wb_fault      (wb_fault[15:8]),
    .acc_valid     (acc_valid),
    .lead_valid    (lead_valid),
    .lead_adv      (lead_adv),
    .lead_slot     (lead_slot),
    .lead_line     (part_lead_line[81:41]),
    .cand_valid    (cand_valid[1]),
    .cand_line     (cand_line[81:41]),
    .qcand_valid   (qcand_valid[1]),
    .qcand_line    (qcand_line[81:41]),
    .match_sectors (match_sectors[7:4]),
    .meta_valid    (meta_valid),
    .meta_entry    (meta_entry),
    .task_valid    (task_valid),
    .task_load     (task_load),
    .task_entry    (task_entry),
    .task_window   (task_window),
    .win_data      (win_data),
    .rd_valid      (rd_valid),
    .rd_load       (rd_load)
  );

  lrc_part u_part2 (
    .clk           (clk),
    .rst_n         (part_rst_n[2]),
    .cg_enable     (cg_enable),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (part_scan_in[47:32]),
    .scan_out      (part_scan_out[47:32]),
    .ld_addr       (ld_addr[1151:768]),
    .ld_size       (ld_size[47:32]),
    .ld_signed     (ld_signed[23:16]),
    .ld_mask       (ld_mask[23:16]),
    .wb_data       (wb_data[767:512]),
    .wb_fault      (wb_fault[23:16]),
    .acc_valid     (acc_valid),
    .lead_valid    (lead_valid),
    .lead_adv      (lead_adv),
    .lead_slot     (lead_slot),
    .lead_line     (part_lead_line[122:82]),
    .cand_valid    (cand_valid[2]),
    .cand_line     (cand_line[122:82]),
    .qcand_valid   (qcand_valid[2]),
    .qcand_line    (qcand_line[122:82]),
    .match_sectors (match_sectors[11:8]),
    .meta_valid    (meta_valid),
    .meta_entry    (meta_entry),
    .task_valid    (task_valid),
    .task_load     (task_load),
    .task_entry    (task_entry),
    .task_window   (task_window),
    .win_data      (win_data),
    .rd_valid      (rd_valid),
    .rd_load       (rd_load)
  );

  lrc_part u_part3 (
    .clk           (clk),
    .rst_n         (part_rst_n[3]),
    .cg_enable     (cg_enable),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (part_scan_in[63:48]),
    .scan_out      (part_scan_out[63:48]),
    .ld_addr       (ld_addr[1535:1152]),
    .ld_size       (ld_size[63:48]),
    .ld_signed     (ld_signed[31:24]),
    .ld_mask       (ld_mask[31:24]),
    .wb_data       (wb_data[1023:768]),
    .wb_fault      (wb_fault[31:24]),
    .acc_valid     (acc_valid),
    .lead_valid    (lead_valid),
    .lead_adv      (lead_adv),
    .lead_slot     (lead_slot),
    .lead_line     (part_lead_line[163:123]),
    .cand_valid    (cand_valid[3]),
    .cand_line     (cand_line[163:123]),
    .qcand_valid   (qcand_valid[3]),
    .qcand_line    (qcand_line[163:123]),
    .match_sectors (match_sectors[15:12]),
    .meta_valid    (meta_valid),
    .meta_entry    (meta_entry),
    .task_valid    (task_valid),
    .task_load     (task_load),
    .task_entry    (task_entry),
    .task_window   (task_window),
    .win_data      (win_data),
    .rd_valid      (rd_valid),
    .rd_load       (rd_load)
  );

  // The top's own chains are stitched after placement.
  assign scan_out[87:64] = 24'd0;

endmodule

// Per-slot lane flops: active, fault and one pending bit per window.
// A row is written when its slot is taken by an advance, which loads the head warp's
// active and fault bits and clears every pending bit. The metadata write sets the pending
// bits of the matched lanes, and a merge task clears those of the lanes it wrote. Each
// row has its own clock gate that opens only for these three events and for reset.
module lrc_slot_state (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cg_enable,
  input  wire        scan_mode,
  input  wire        take_valid,
  input  wire [4:0]  take_slot,
  input  wire [7:0]  take_active,
  input  wire [7:0]  take_fault,
  input  wire        set_valid,
  input  wire [4:0]  set_slot,
  input  wire [15:0] set_bits,
  input  wire        clear_valid,
  input  wire [4:0]  clear_slot,
  input  wire        clear_window,
  input  wire [7:0]  clear_lanes,
  input  wire [4:0]  pending_slot,
  input  wire        pending_window,
  output wire [7:0]  pending_lanes,
  input  wire [4:0]  status_slot,
  output wire [7:0]  status_active,
  output wire [7:0]  status_fault
);

  // pending bit 2l+w is lane l, window w
  wire [15:0] clear_bits;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_clear
      assign clear_bits[2*lane] = clear_lanes[lane] & ~clear_window;
      assign clear_bits[2*lane+1] = clear_lanes[lane] & clear_window;
    end
  endgenerate

  wire [255:0] all_active;
  wire [255:0] all_fault;
  wire [511:0] all_pending;

  genvar slot;
  generate
    for (slot = 0; slot < 32; slot = slot + 1) begin : g_slot
      wire take_hit = take_valid & (take_slot == slot);
      wire set_hit = set_valid & (set_slot == slot);
      wire clear_hit = clear_valid & (clear_slot == slot);
      wire row_clk;
      reg [7:0]  row_active;
      reg [7:0]  row_fault;
      reg [15:0] row_pending;

      lrc_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (take_hit | set_hit | clear_hit | ~rst_n | ~cg_enable),
        .test_enable (scan_mode),
        .gclk        (row_clk)
      );

      always @(posedge row_clk) begin
        if (take_hit) begin
          row_active <= take_active;
          row_fault <= take_fault;
        end
      end

      always @(posedge row_clk) begin
        if (!rst_n)
          row_pending <= 16'd0;
        else if (take_hit)
          row_pending <= 16'd0;
        else
          row_pending <= (row_pending | (set_bits & {16{set_hit}})) & ~(clear_bits & {16{clear_hit}});
      end

      assign all_active[8*slot+7:8*slot] = row_active;
      assign all_fault[8*slot+7:8*slot] = row_fault;
      assign all_pending[16*slot+15:16*slot] = row_pending;
    end
  endgenerate

  // read ports
  wire [15:0] pending_row = all_pending[16*pending_slot +: 16];

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_read
      assign pending_lanes[lane] = pending_window ? pending_row[2*lane+1] : pending_row[2*lane];
    end
  endgenerate

  assign status_active = all_active[8*status_slot +: 8];
  assign status_fault = all_fault[8*status_slot +: 8];

endmodule

// Ring stop: forwards ring words and holds the settings registers.
// A word with a non-zero hop count is passed on with the count lowered by one, and a
// word with hop 0 is consumed and may write register 0 or 1. The toggle flips one ring
// cycle after such a write, so the core always finds the settings bus settled at the edge.
// It also flips in the first cycle after a ring reset and in every cycle in which the
// core's resend request is seen.
module lrc_ring_stop (
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_in_valid,
  input  wire [15:0] ring_in_data,
  output reg         ring_out_valid,
  output reg  [15:0] ring_out_data,
  input  wire        resend_req,
  output wire        set_unit_enable,
  output wire        set_cg_enable,
  output wire [7:0]  set_cap,
  output reg         set_toggle
);

  // ring reset synchronizer and local stage
  wire rst_sync_n;
  reg  rst_q;

  lrc_sync u_rst_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (rst_sync_n)
  );

  always @(posedge ring_clk) begin
    rst_q <= rst_sync_n;
  end

  // resend request from the core
  wire resend_seen;

  lrc_sync u_resend_sync (
    .clk (ring_clk),
    .d   (resend_req),
    .q   (resend_seen)
  );

  // word decode
  wire [3:0] hop = ring_in_data[15:12];
  wire [3:0] register_number = ring_in_data[11:8];
  wire [7:0] value = ring_in_data[7:0];
  wire       consume = ring_in_valid & (hop == 4'd0);
  wire       write_control = consume & (register_number == 4'd0);
  wire       write_cap = consume & (register_number == 4'd1);

  // forwarding
  always @(posedge ring_clk) begin
    if (!rst_q) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else if (ring_in_valid && hop != 4'd0) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= {hop - 4'd1, ring_in_data[11:0]};
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end
  end

  // settings registers
  reg [1:0] control;
  reg [7:0] cap;

  // register 0 keeps only its two defined bits
  always @(posedge ring_clk) begin
    if (!rst_q) begin
      control <= 2'b11;
      cap <= 8'hff;
    end else begin
      if (write_control) begin
        control <= value[1:0];
      end
      if (write_cap) begin
        cap <= value;
      end
    end
  end

  assign set_unit_enable = control[0];
  assign set_cg_enable = control[1];
  assign set_cap = cap;

  // toggle
  reg written;
  reg started;

  always @(posedge ring_clk) begin
    if (!rst_q) begin
      written <= 1'b0;
      started <= 1'b0;
      set_toggle <= 1'b0;
    end else begin
      written <= write_control | write_cap;
      started <= 1'b1;
      if (written || !started || resend_seen) begin
        set_toggle <= ~set_toggle;
      end
    end
  end

endmodule

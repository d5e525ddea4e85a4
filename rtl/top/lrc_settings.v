// Core side of the settings crossing.
// The ring's toggle is synchronized and the settings bus is captured on each of its
// edges. After a core reset the resend request stays raised until the first capture,
// so the ring repeats the bus whatever it did while the core was in reset.
module lrc_settings #(
  parameter LINES = 32
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       set_unit_enable,
  input  wire       set_cg_enable,
  input  wire [7:0] set_cap,
  input  wire       set_toggle,
  output reg        resend_req,
  output reg        configured,
  output reg        unit_enable,
  output reg        cg_enable,
  output reg  [5:0] cap
);

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // toggle synchronizer and edge
  wire toggle_sync;
  reg  toggle_seen;

  lrc_sync u_toggle_sync (
    .clk (clk),
    .d   (set_toggle),
    .q   (toggle_sync)
  );

  wire capture = rst_q & (toggle_sync != toggle_seen);

  // Track the toggle during reset, so that only an edge after reset captures.
  always @(posedge clk) begin
    toggle_seen <= toggle_sync;
  end

  // capture
  reg [7:0] cap_raw;

  always @(posedge clk) begin
    if (!rst_q) begin
      configured <= 1'b0;
      unit_enable <= 1'b0;
      cg_enable <= 1'b0;
      cap_raw <= 8'd1;
    end else if (capture) begin
      configured <= 1'b1;
      unit_enable <= set_unit_enable;
      cg_enable <= set_cg_enable;
      cap_raw <= set_cap;
    end
  end

  // cap clamp to 1..LINES
  localparam [7:0] LINES_CAP = LINES;

  always @(posedge clk) begin
    if (!rst_q) begin
      cap <= 6'd1;
    end else if (cap_raw == 8'd0) begin
      cap <= 6'd1;
    end else if (cap_raw > LINES_CAP) begin
      cap <= LINES_CAP[5:0];
    end else begin
      cap <= cap_raw[5:0];
    end
  end

  // resend request
  always @(posedge clk) begin
    if (!rst_q) begin
      resend_req <= 1'b0;
    end else begin
      resend_req <= ~configured & ~capture;
    end
  end

endmodule

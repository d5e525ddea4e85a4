// Line buffer of 64 window slots in eight macros, with the return and window registers.
// Macros 0 to 3 hold sector 0 of every window and macros 4 to 7 sector 1, so a return
// writes only the macros of the sectors that it brings.
module lrc_line_buffer (
  input  wire         clk,
  input  wire         cg_enable,
  input  wire         scan_mode,
  input  wire         sret_valid,
  input  wire [511:0] sret_data,
  input  wire [1:0]   write_sectors,
  input  wire [5:0]   write_slot,
  input  wire         read_valid,
  input  wire [5:0]   read_slot,
  output reg  [511:0] win_data
);

  // return data register
  wire       return_clk;
  reg [511:0] return_data;

  lrc_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (sret_valid | ~cg_enable),
    .test_enable (scan_mode),
    .gclk        (return_clk)
  );

  always @(posedge return_clk) begin
    return_data <= sret_data;
  end

  // macros
  wire [511:0] read_data;

  genvar m;
  generate
    for (m = 0; m < 8; m = m + 1) begin : g_macro
      lrc_sram_64x64 u_sram (
        .clk   (clk),
        .ren   (read_valid),
        .raddr (read_slot),
        .rdata (read_data[64*m+63:64*m]),
        .wen   (write_sectors[m/4]),
        .waddr (write_slot),
        .wdata (return_data[64*m+63:64*m]),
        .wmask ({64{1'b1}})
      );
    end
  endgenerate

  // window register, loaded in the cycle after a read
  reg  read_done;
  wire window_clk;

  always @(posedge clk) begin
    read_done <= read_valid;
  end

  lrc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (read_done | ~cg_enable),
    .test_enable (scan_mode),
    .gclk        (window_clk)
  );

  always @(posedge window_clk) begin
    win_data <= read_data;
  end

endmodule

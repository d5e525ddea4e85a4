// Two-port 64x64 SRAM with bit write mask, one clock for both ports
module lrc_sram_64x64 (
  input  wire        clk,
  input  wire        ren,
  input  wire [5:0]  raddr,
  output wire [63:0] rdata,
  input  wire        wen,
  input  wire [5:0]  waddr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask
);

  fakeregfile_64x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .rclk      (clk),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  (wmask),
    .wclk      (clk)
  );

endmodule

// Two-port 32x46 SRAM with bit write mask, one clock for both ports
module lrc_sram_32x46 (
  input  wire        clk,
  input  wire        ren,
  input  wire [4:0]  raddr,
  output wire [45:0] rdata,
  input  wire        wen,
  input  wire [4:0]  waddr,
  input  wire [45:0] wdata,
  input  wire [45:0] wmask
);

  fakeregfile_32x46 u_macro (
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

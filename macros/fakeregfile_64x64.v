// Behavioural model of the two-port 64x64 register file macro with a bit-masked write
module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input  wire [5:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [63:0] wdata_in,
  input  wire [5:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in,
  input  wire        wclk
);

  reg [63:0] mem [0:63];

  // A read of the row written at the same edge returns the old row
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule

// Core reset synchronizer and its distribution flops, one for the top and one a partition.
module lrc_core_reset (
  input  wire       clk,
  input  wire       rst_n,
  output reg        top_rst_n,
  output reg  [3:0] part_rst_n
);

  wire rst_sync_n;

  lrc_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  always @(posedge clk) begin
    top_rst_n <= rst_sync_n;
    part_rst_n <= {4{rst_sync_n}};
  end

endmodule

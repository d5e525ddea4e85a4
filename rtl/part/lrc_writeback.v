// Writeback read: assembly row of the load, zeroed where a lane is inactive or faulted
module lrc_writeback (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         rd_valid,
  input  wire [4:0]   rd_load,
  output wire         asm_ren,
  output wire [4:0]   asm_raddr,
  input  wire [255:0] asm_rdata,
  output wire [4:0]   status_slot,
  input  wire [7:0]   status_active,
  input  wire [7:0]   status_fault,
  output reg  [255:0] wb_data,
  output reg  [7:0]   wb_fault
);

  // read address
  reg       read1_valid;
  reg [4:0] read1_load;

  always @(posedge clk) begin
    if (!rst_n)
      read1_valid <= 1'b0;
    else
      read1_valid <= rd_valid;
  end

  always @(posedge clk) begin
    read1_load <= rd_load;
  end

  assign asm_ren = read1_valid;
  assign asm_raddr = read1_load;
  assign status_slot = read1_load;

  // lane status, taken before the slot can be reused
  reg [7:0] read2_keep;
  reg [7:0] read2_fault;

  always @(posedge clk) begin
    if (!rst_n) begin
      read2_keep <= 8'd0;
      read2_fault <= 8'd0;
    end else begin
      read2_keep <= status_active & ~status_fault & {8{read1_valid}};
      read2_fault <= status_fault & {8{read1_valid}};
    end
  end

  // output flops
  wire [255:0] keep_bits;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_keep
      assign keep_bits[32*lane+31:32*lane] = {32{read2_keep[lane]}};
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      wb_data <= 256'd0;
      wb_fault <= 8'd0;
    end else begin
      wb_data <= asm_rdata & keep_bits;
      wb_fault <= read2_fault;
    end
  end

endmodule

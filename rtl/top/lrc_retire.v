// Load retirement: completion, assembly read and writeback control.
// A load slot is busy from the time its warp takes it until its assembly read, and open
// while the warp may still send leaders. A busy load that is closed and has no window left
// to merge is picked and read (rd_*) in the next cycle, which puts the read four cycles
// after its last task at the earliest. wb_valid and the stored tag follow three cycles
// after the read.
module lrc_retire (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cg_enable,
  input  wire        scan_mode,
  input  wire        tag_write,
  input  wire [4:0]  tag_slot,
  input  wire [7:0]  tag_value,
  input  wire        init_valid,
  input  wire [4:0]  init_load,
  input  wire        init_open,
  input  wire        close_valid,
  input  wire [4:0]  close_load,
  input  wire [31:0] load_idle,
  output reg         rd_valid,
  output reg  [4:0]  rd_load,
  output reg         wb_valid,
  output reg  [7:0]  wb_tag
);

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // load state
  reg  [31:0] busy;
  reg  [31:0] open;
  reg         pick_valid;
  reg  [4:0]  pick_load;

  wire [31:0] init_onehot = {31'd0, init_valid} << init_load;
  wire [31:0] close_onehot = {31'd0, close_valid} << close_load;
  wire [31:0] pick_onehot = {31'd0, pick_valid} << pick_load;
  wire [31:0] ready = busy & ~open & load_idle & ~pick_onehot;

  always @(posedge clk) begin
    if (!rst_q) begin
      busy <= 32'd0;
      open <= 32'd0;
    end else begin
      busy <= (busy & ~pick_onehot) | init_onehot;
      open <= (open & ~close_onehot & ~init_onehot) | (init_onehot & {32{init_open}});
    end
  end

  // completion pick
  reg [4:0] lowest;
  integer   i;

  always @(*) begin
    lowest = 5'd0;
    for (i = 31; i >= 0; i = i - 1) begin
      if (ready[i]) begin
        lowest = i[4:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      pick_valid <= 1'b0;
      pick_load <= 5'd0;
      rd_valid <= 1'b0;
      rd_load <= 5'd0;
    end else begin
      pick_valid <= |ready;
      pick_load <= lowest;
      rd_valid <= pick_valid;
      rd_load <= pick_load;
    end
  end

  // tag table
  wire      tag_clk;
  reg [7:0] tag_table [0:31];

  lrc_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_write | ~cg_enable),
    .test_enable (scan_mode),
    .gclk        (tag_clk)
  );

  always @(posedge tag_clk) begin
    if (tag_write) begin
      tag_table[tag_slot] <= tag_value;
    end
  end

  // writeback pipeline
  reg       read_valid;
  reg       data_valid;
  reg [7:0] read_tag;
  reg [7:0] data_tag;

  always @(posedge clk) begin
    if (!rst_q) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      read_valid <= rd_valid;
      data_valid <= read_valid;
      wb_valid <= data_valid;
    end
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      read_tag <= 8'd0;
      data_tag <= 8'd0;
      wb_tag <= 8'd0;
    end else begin
      read_tag <= rd_valid ? tag_table[rd_load] : 8'd0;
      data_tag <= read_tag;
      wb_tag <= data_valid ? data_tag : 8'd0;
    end
  end

endmodule

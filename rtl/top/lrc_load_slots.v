// Free list of the 32 load slots, with the next free slot picked a cycle ahead.
module lrc_load_slots (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       take,
  input  wire [4:0] take_slot,
  input  wire       release_valid,
  input  wire [4:0] release_slot,
  output reg        free_valid,
  output reg  [4:0] free_slot
);

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  reg [31:0] free;

  always @(posedge clk) begin
    if (!rst_q) begin
      free <= {32{1'b1}};
    end else begin
      free <= (free & ~({31'd0, take} << take_slot)) | ({31'd0, release_valid} << release_slot);
    end
  end

  // lowest free slot, not counting one taken at this edge
  wire [31:0] available = free & ~({31'd0, take} << take_slot);
  reg  [4:0]  lowest;
  integer     i;

  always @(*) begin
    lowest = 5'd0;
    for (i = 31; i >= 0; i = i - 1) begin
      if (available[i]) begin
        lowest = i[4:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_q) begin
      free_valid <= 1'b0;
      free_slot <= 5'd0;
    end else begin
      free_valid <= |available;
      free_slot <= lowest;
    end
  end

endmodule

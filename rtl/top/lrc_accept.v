// Load handshake and the top's copy of the partitions' warp queue.
// A warp taken at the pins is pushed into the partitions' two-entry queue one cycle
// later (acc_valid) and popped by lead_adv. We count the warps taken and not yet popped,
// and drop ld_ready whenever one more could overflow the queue.
module lrc_accept (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       enable,
  input  wire       ld_valid,
  output reg        ld_ready,
  input  wire [7:0] ld_tag,
  output reg        acc_valid,
  input  wire       pop,
  output wire       queue_valid,
  output wire [7:0] queue_tag
);

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // handshake and occupancy
  wire      take = ld_valid & ld_ready;
  reg [1:0] held;
  reg [1:0] queued;

  wire [1:0] held_next = held + {1'b0, take} - {1'b0, pop};

  always @(posedge clk) begin
    if (!rst_q) begin
      ld_ready <= 1'b0;
      acc_valid <= 1'b0;
      held <= 2'd0;
      queued <= 2'd0;
    end else begin
      ld_ready <= enable & (held_next < 2'd2);
      acc_valid <= take;
      held <= held_next;
      queued <= queued + {1'b0, acc_valid} - {1'b0, pop};
    end
  end

  // tags of the taken warps, in queue order
  reg [7:0] tag_taken;
  reg [7:0] tag_head;
  reg [7:0] tag_next;

  always @(posedge clk) begin
    if (take) begin
      tag_taken <= ld_tag;
    end
  end

  always @(posedge clk) begin
    if (acc_valid && (queued == 2'd0 || (queued == 2'd1 && pop))) begin
      tag_head <= tag_taken;
    end else if (pop) begin
      tag_head <= tag_next;
    end
    if (acc_valid) begin
      tag_next <= tag_taken;
    end
  end

  assign queue_valid = queued != 2'd0;
  assign queue_tag = tag_head;

endmodule

// Sector requests: unsent sectors as a bit per window slot and sector.
// While a credit is left, one slot with unsent sectors is picked round robin each cycle
// and all of its unsent sectors go out as one request. The slot's window is looked up with
// the pick and its line in the next cycle, so the line has a cycle of its own to reach the
// request registers at the sector ports. Nothing is queued, so withheld credits can never
// overflow anything. A picked request is at the pins three cycles after its pick: for the
// slot of a registered return, the sectors held in the three stages (picked, lookup and
// request registers) are given back as not yet requested.
module lrc_requests #(
  parameter LINES = 32
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire [5:0]          set_slot0,
  input  wire [1:0]          set_sectors0,
  input  wire [5:0]          set_slot1,
  input  wire [1:0]          set_sectors1,
  output reg  [127:0]        unsent,
  input  wire [5:0]          probe_slot,
  output wire [1:0]          probe_unsent,
  input  wire [41*LINES-1:0] entry_lines,
  input  wire [447:0]        slot_windows,
  output reg                 sreq_valid,
  output reg  [41:0]         sreq_addr,
  output reg  [1:0]          sreq_sectors,
  output reg  [5:0]          sreq_tag,
  input  wire                sreq_credit
);

  reg rst_q;

  always @(posedge clk) begin
    rst_q <= rst_n;
  end

  // credits
  reg       credit_in;
  reg [6:0] credits;
  wire      send;

  always @(posedge clk) begin
    if (!rst_q) begin
      credit_in <= 1'b0;
      credits <= 7'd0;
    end else begin
      credit_in <= sreq_credit;
      credits <= credits + {6'd0, credit_in} - {6'd0, send};
    end
  end

  // round robin pick of a slot with unsent sectors
  reg  [5:0]  pointer;
  wire [63:0] waiting;
  genvar g;

  generate
    for (g = 0; g < 64; g = g + 1) begin : g_waiting
      assign waiting[g] = unsent[2*g] | unsent[2*g+1];
    end
  endgenerate

  wire [63:0] above = waiting & ~({64{1'b1}} >> (6'd63 - pointer));
  wire [5:0]  above_low;
  wire [5:0]  waiting_low;

  lrc_lowest #(
    .GROUPS (8)
  ) u_lowest_above (
    .bits  (above),
    .first (),
    .index (above_low)
  );

  lrc_lowest #(
    .GROUPS (8)
  ) u_lowest_waiting (
    .bits  (waiting),
    .first (),
    .index (waiting_low)
  );

  wire [5:0] chosen = (|above) ? above_low : waiting_low;

  assign send = (credits != 7'd0) & (|waiting);

  // unsent bits
  wire [127:0] sent_mask = {126'd0, {2{send}}} << {chosen, 1'b0};
  wire [127:0] set_mask0 = {126'd0, set_sectors0} << {set_slot0, 1'b0};
  wire [127:0] set_mask1 = {126'd0, set_sectors1} << {set_slot1, 1'b0};

  always @(posedge clk) begin
    if (!rst_q) begin
      unsent <= 128'd0;
    end else begin
      unsent <= (unsent & ~sent_mask) | set_mask0 | set_mask1;
    end
  end

  // picked request
  reg       picked_valid;
  reg [5:0] picked_slot;
  reg [1:0] picked_sectors;
  reg [6:0] picked_window;

  always @(posedge clk) begin
    if (!rst_q) begin
      picked_valid <= 1'b0;
      picked_slot <= 6'd0;
      picked_sectors <= 2'd0;
      pointer <= 6'd0;
    end else begin
      picked_valid <= send;
      picked_slot <= chosen;
      picked_sectors <= unsent[2*chosen +: 2];
      if (send) begin
        pointer <= chosen;
      end
    end
  end

  // A slot with unsent sectors keeps its window until they have been sent and returned, so
  // the window read with the pick is still the slot's one a cycle later.
  always @(posedge clk) begin
    picked_window <= slot_windows[7*chosen +: 7];
  end

  // line lookup
  reg [40:0] line;
  integer    e;

  always @(*) begin
    line = 41'd0;
    for (e = 0; e < LINES; e = e + 1) begin
      line = line | ({41{picked_window[6:1] == e[5:0]}} & entry_lines[41*e +: 41]);
    end
  end

  reg        lookup_valid;
  reg [5:0]  lookup_slot;
  reg [1:0]  lookup_sectors;
  reg [41:0] lookup_addr;

  always @(posedge clk) begin
    if (!rst_q) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= picked_valid;
    end
  end

  always @(posedge clk) begin
    lookup_slot <= picked_slot;
    lookup_sectors <= picked_sectors;
    lookup_addr <= {line, picked_window[0]};
  end

  // request registers
  always @(posedge clk) begin
    if (!rst_q) begin
      sreq_valid <= 1'b0;
      sreq_addr <= 42'd0;
      sreq_sectors <= 2'd0;
      sreq_tag <= 6'd0;
    end else if (lookup_valid) begin
      sreq_valid <= 1'b1;
      sreq_addr <= lookup_addr;
      sreq_sectors <= lookup_sectors;
      sreq_tag <= lookup_slot;
    end else begin
      sreq_valid <= 1'b0;
      sreq_addr <= 42'd0;
      sreq_sectors <= 2'd0;
      sreq_tag <= 6'd0;
    end
  end

  // Sectors of probe_slot held in the three stages. A registered return was at the pins in the
  // cycle before this one, before any of these requests: the request registers' content is at
  // the pins only in this cycle.
  assign probe_unsent = ({2{picked_valid & (picked_slot == probe_slot)}} & picked_sectors)
                      | ({2{lookup_valid & (lookup_slot == probe_slot)}} & lookup_sectors)
                      | ({2{sreq_valid & (sreq_tag == probe_slot)}} & sreq_sectors);

endmodule

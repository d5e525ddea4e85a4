`timescale 1ns/1ps

// Self-checking testbench of lrc_top
module lrc_tb;
  import lrc_ref_pkg::*;

  // Only the cap measurements at LINES read the define. Every other check holds for any LINES
  // from 24 to 48, so that a run stays valid on a netlist built at another LINES than the bench's.
`ifdef LRC_LINES
  localparam int LINES = `LRC_LINES;
`else
  localparam int LINES = 0;
`endif
  localparam int LEAST_LINES = 24;
  localparam int MOST_LINES = 48;
  localparam int LINE_BOUND = (LINES > 0) ? LINES : MOST_LINES;

  localparam int PHASE_FALLING = 0;
  localparam int PHASE_HELD = 1;
  localparam int PHASE_WAKING = 2;
  localparam int PHASE_RUN = 3;

  localparam int CREDIT_ALWAYS = 0;
  localparam int CREDIT_RANDOM = 1;
  localparam int CREDIT_WITHHELD = 2;
  localparam int CREDIT_NONE = 3;
  localparam int CREDIT_COUNTED = 4;

  localparam int STALL_CYCLES = 1500;

  // Pins
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          ring_clk = 1'b0;
  logic          ring_rst_n = 1'b0;
  logic          ld_valid = 1'b0;
  logic          ld_ready;
  logic [7:0]    ld_tag = '0;
  logic [1535:0] ld_addr = '0;
  logic [63:0]   ld_size = '0;
  logic [31:0]   ld_signed = '0;
  logic [31:0]   ld_mask = '0;
  logic          wb_valid;
  logic [7:0]    wb_tag;
  logic [1023:0] wb_data;
  logic [31:0]   wb_fault;
  logic          sreq_valid;
  logic [41:0]   sreq_addr;
  logic [1:0]    sreq_sectors;
  logic [5:0]    sreq_tag;
  logic          sreq_credit = 1'b0;
  logic          sret_valid = 1'b0;
  logic [5:0]    sret_tag = '0;
  logic [1:0]    sret_sectors = '0;
  logic [511:0]  sret_data = '0;
  logic          ring_in_valid = 1'b0;
  logic [15:0]   ring_in_data = '0;
  logic          ring_out_valid;
  logic [15:0]   ring_out_data;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [87:0]   scan_in = '0;
  logic [87:0]   scan_out;

  lrc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .ld_tag         (ld_tag),
    .ld_addr        (ld_addr),
    .ld_size        (ld_size),
    .ld_signed      (ld_signed),
    .ld_mask        (ld_mask),
    .wb_valid       (wb_valid),
    .wb_tag         (wb_tag),
    .wb_data        (wb_data),
    .wb_fault       (wb_fault),
    .sreq_valid     (sreq_valid),
    .sreq_addr      (sreq_addr),
    .sreq_sectors   (sreq_sectors),
    .sreq_tag       (sreq_tag),
    .sreq_credit    (sreq_credit),
    .sret_valid     (sret_valid),
    .sret_tag       (sret_tag),
    .sret_sectors   (sret_sectors),
    .sret_data      (sret_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks
  real clk_period_ns = 0.937;
  int  clk_high_ps;
  int  clk_low_ps;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high_ps = $rtoi(clk_period_ns * 500.0 + 0.5);
    clk_low_ps = $rtoi(clk_period_ns * 1000.0 + 0.5) - clk_high_ps;
    forever begin
      #(clk_low_ps / 1000.0) clk = 1'b1;
      #(clk_high_ps / 1000.0) clk = 1'b0;
    end
  end

  // The ring clock starts at an odd offset so that its edges wander across the core cycle.
  initial begin
    #3.141;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Random numbers, one stream per process so that the order of events does not move them
  logic [63:0] test_rng;
  logic [63:0] drive_rng;
  logic [63:0] memory_rng;
  logic [63:0] ring_rng;

  function automatic logic [31:0] next_word(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[47:16];
  endfunction

  function automatic int draw(inout logic [63:0] state, input int range);
    logic [31:0] word;
    word = next_word(state);
    return (range <= 1) ? 0 : int'(word % range);
  endfunction

  function automatic int below(int range);
    return draw(test_rng, range);
  endfunction

  // Shared state
  int cycle = 0;
  int ring_cycle = 0;
  lrc_memory memory;

  int core_phase = PHASE_FALLING;
  int core_fall_cycle = 1;
  int core_rise_cycle = -100;
  bit core_reset_high = 1'b0;
  bit core_checks_on = 1'b0;
  int ring_phase = PHASE_FALLING;
  int ring_fall_cycle = 1;
  int ring_rise_cycle = -100;
  bit ring_reset_high = 1'b0;
  bit ring_checks_on = 1'b0;

  // Settings captures after a core reset
  real core_release_time = 0.0;
  bit  first_ready_pending = 1'b0;
  real toggle_flip_times [$];
  int  early_ready_total = 0;

  // Reporting
  int    errors = 0;
  int    watchdog_cycles = 30000;
  string test_name = "workload";
  int    seed = 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  endfunction

  // Scoreboard
  lrc_writeback_t expected [logic [7:0]];
  lrc_load_t      accepted [logic [7:0]];
  int             accept_cycle [logic [7:0]];
  int             needed [logic [42:0]];
  int             accept_total = 0;
  int             writeback_total = 0;
  int             last_writeback_cycle = 0;
  int             accept_pin_cycle = 0;
  int             writeback_pin_cycle = 0;
  int             ready_cycle = 0;
  bit             record_writebacks = 1'b0;
  int             writeback_cycles [$];
  realtime        writeback_times [$];
  bit             ready_low_expected = 1'b0;

  // Load driver
  lrc_load_t load_queue [$];
  lrc_load_t current_load;
  bit        presenting = 1'b0;
  bit        load_hold = 1'b0;
  int        load_gap_max = 0;
  int        gap_left = 0;
  logic [7:0] next_tag = '0;
  bit        junk_inputs = 1'b0;

  // Memory side
  typedef struct packed {
    logic [31:0] due;
    logic [5:0]  tag;
    logic [1:0]  sectors;
    logic [41:0] window;
  } pending_return_t;

  pending_return_t return_queue [$];
  pending_return_t stale_queue [$];
  logic [41:0]     outstanding_window [64];
  logic [1:0]      outstanding_sectors [64];
  int              lines_in_flight [logic [40:0]];
  int              window_slot [logic [41:0]];
  int              peak_lines = 0;
  int              cap_limit = MOST_LINES;
  int              capacity_seen = 0;
  int              credit_count = 0;
  int              credit_mode = CREDIT_ALWAYS;
  int              credits_to_grant = 0;
  bit              credit_in_reset = 1'b0;
  bit              credit_since_reset = 1'b0;
  int              credits_spendable = 0;
  int              recent_credits [$];
  int              requests_since_reset = 0;
  int              first_tag_since_reset = -1;
  bit              stale_hold = 1'b0;
  int              last_stale_cycle = -1;
  int              credit_percent = 100;
  int              credit_on_cycles = 100;
  int              credit_off_cycles = 50;
  bit              credit_single_after_reset = 1'b0;
  int              latency_min = 40;
  int              latency_max = 40;
  int              latency_window0 = -1;
  int              latency_window1 = -1;
  int              latency_of [logic [41:0]];
  bit              return_held [logic [41:0]];
  int              request_cycle_of [logic [41:0]];
  int              return_cycle_of [logic [41:0]];
  bit              return_shuffle = 1'b0;
  int              split_percent = 0;
  int              request_total = 0;
  int              return_total = 0;
  int              stale_total = 0;
  int              last_return_cycle = 0;
  int              early_offset = -1;
  int              early_cycle = -1;
  int              early_credit_cycle = -1;
  logic [41:0]     early_window = '0;
  logic [1:0]      early_sectors = '0;

  // Ring side
  logic [15:0] ring_queue [$];
  int          ring_queued_sent = 0;
  int          ring_background_percent = 0;
  bit          ring_scheduled = 1'b0;
  int          ring_scheduled_cycle = 0;
  logic [15:0] ring_scheduled_word = '0;
  logic        ring_sample_valid = 1'b0;
  logic [15:0] ring_sample_data = '0;
  bit          ring_sample_must = 1'b0;
  int          ring_forward_total = 0;
  int          ring_first_taken = -1;

  // ---------------------------------------------------------------------------
  // Load shapes

  logic [40:0] line_pool [128];
  int          pool_size = 32;
  int          gen_lines_max = 4;
  int          gen_inactive_percent = 10;
  int          gen_fault_percent = 2;

  function automatic logic [40:0] random_line();
    logic [31:0] high;
    logic [31:0] low;
    high = next_word(test_rng);
    low = next_word(test_rng);
    return {high[8:0], low};
  endfunction

  // Some pool lines differ from another by one bit, to catch a comparator that looks at part of the line.
  function automatic void fill_pool();
    for (int i = 0; i < 128; i++) begin
      if (i > 0 && below(4) == 0)
        line_pool[i] = line_pool[below(i)] ^ (41'd1 << below(41));
      else
        line_pool[i] = random_line();
    end
  endfunction

  function automatic void set_lane(inout lrc_load_t load, input int lane, input logic [47:0] address,
                                   input logic [1:0] size, input logic sign, input logic active);
    load.addr[48*lane +: 48] = address;
    load.size[2*lane +: 2] = size;
    load.signs[lane] = sign;
    load.mask[lane] = active;
  endfunction

  // Lane i reads element i of an aligned block in one line
  function automatic lrc_load_t coalesced_load(logic [40:0] line, logic [1:0] size, int start);
    lrc_load_t load;
    logic      sign;
    load = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sign = below(2) == 1;
      set_lane(load, lane, {line, 7'd0} + 48'(start + lane * element_bytes(size)), size, sign, 1'b1);
    end
    return load;
  endfunction

  // Lane i in line first + i, every lane at one offset
  function automatic lrc_load_t stride_load(logic [40:0] first, int offset, logic [1:0] size);
    lrc_load_t load;
    logic      sign;
    load = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sign = below(2) == 1;
      set_lane(load, lane, {first + 41'(lane), 7'(offset)}, size, sign, 1'b1);
    end
    return load;
  endfunction

  // Lanes 0 to count-1 each in a line of its own, inside window 0
  function automatic lrc_load_t spread_load(logic [40:0] first, int count);
    lrc_load_t load;
    load = '0;
    for (int lane = 0; lane < count && lane < LANES; lane++)
      set_lane(load, lane, {first + 41'(3 * lane), 7'((4 * lane) % 64)}, 2'd2, 1'b1, 1'b1);
    return load;
  endfunction

  function automatic lrc_load_t random_load();
    lrc_load_t   load;
    logic [40:0] lines [8];
    int          line_count;
    int          style;
    int          base;
    int          offset;
    int          common_size;
    int          size;
    int          line_index;
    logic        sign;
    logic        active;
    load = '0;
    line_count = 1 + below(gen_lines_max);
    for (int i = 0; i < line_count; i++)
      lines[i] = line_pool[below(pool_size)];
    style = below(5);
    base = below(128);
    common_size = below(3);
    for (int lane = 0; lane < LANES; lane++) begin
      size = (style == 0) ? common_size : below(3);
      if (below(100) < gen_fault_percent)
        size = 3;
      case (style)
        0: offset = (base + lane * element_bytes(2'(common_size))) % 128;
        1: offset = below(128);
        2: offset = 32 * (1 + below(4)) - 1 - below(3);
        3: offset = base;
        default: offset = (32 * below(4) + below(32)) & ~(element_bytes(2'(size)) - 1);
      endcase
      line_index = (style == 0) ? (lane * line_count) / LANES : below(line_count);
      sign = below(2) == 1;
      active = below(100) >= gen_inactive_percent;
      set_lane(load, lane, {lines[line_index], 7'd0} + 48'(offset), 2'(size), sign, active);
    end
    if (below(40) == 0)
      load.mask = '0;
    else if (below(40) == 0)
      load.size = '1;
    return load;
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock: reset phase, output checks, scoreboard, memory side, load driver

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("ERROR cycle %0d: watchdog, test %s has not finished", cycle, test_name);
      report_outstanding();
      $display("BENCH FAIL");
      $finish;
    end
    step_core_phase();
    check_core_outputs();
    check_first_ready();
    monitor_writeback();
    monitor_accept();
    monitor_request();
    drive_return();
    drive_credit();
    drive_load();
  end

  // A falling reset reaches every register within four edges of the pin (one more is allowed), and a
  // rising one leaves the logic running from the fourth edge that sees it high (cycle rise + 3).
  task automatic step_core_phase();
    bit high;
    high = rst_n === 1'b1;
    if (!high && core_reset_high)
      core_fall_cycle = cycle;
    if (high && !core_reset_high)
      core_rise_cycle = cycle;
    core_reset_high = high;
    if (core_phase == PHASE_RUN && !high) begin
      core_phase = PHASE_FALLING;
      first_ready_pending = 1'b0;
    end
    if (core_phase == PHASE_FALLING && cycle >= core_fall_cycle + 6) begin
      clear_core_side();
      core_phase = PHASE_HELD;
      core_checks_on = 1'b1;
    end
    if (core_phase == PHASE_HELD && high)
      core_phase = PHASE_WAKING;
    if (core_phase == PHASE_WAKING) begin
      if (!high)
        core_phase = PHASE_FALLING;
      else if (cycle >= core_rise_cycle + 3)
        core_phase = PHASE_RUN;
    end
    if (core_phase == PHASE_RUN && cycle == core_rise_cycle + 4) begin
      core_release_time = $realtime;
      first_ready_pending = 1'b1;
    end
  endtask

  // Loads in flight are lost, and returns still owed become stale.
  task automatic clear_core_side();
    expected.delete();
    accepted.delete();
    accept_cycle.delete();
    needed.delete();
    foreach (return_queue[i])
      stale_queue.push_back(return_queue[i]);
    return_queue.delete();
    for (int slot = 0; slot < 64; slot++) begin
      outstanding_sectors[slot] = '0;
      outstanding_window[slot] = '0;
    end
    lines_in_flight.delete();
    window_slot.delete();
    credit_count = 0;
    credit_since_reset = 1'b0;
    credits_spendable = 0;
    recent_credits.delete();
    requests_since_reset = 0;
    first_tag_since_reset = -1;
  endtask

  // The core's first capture after a reset needs a toggle change that it sees after the reset.
  // The ring stop answers the resend request two ring cycles after the end of reset at the
  // earliest, so an earlier ld_ready needs a write or a ring reset that flips the toggle near
  // the end of the core reset. A capture on a toggle left standing at 1 fails here.
  task automatic check_first_ready();
    real changed;
    bit  flipped;
    if (!first_ready_pending || ld_ready !== 1'b1)
      return;
    first_ready_pending = 1'b0;
    changed = $realtime - clk_period_ns;
    if (changed >= core_release_time + 20.0)
      return;
    early_ready_total++;
    flipped = 1'b0;
    foreach (toggle_flip_times[i])
      if (toggle_flip_times[i] >= core_release_time - 4.0 * clk_period_ns && toggle_flip_times[i] <= changed)
        flipped = 1'b1;
    assert (flipped)
      else fail($sformatf("ld_ready rose %0.1f ns after the end of the core reset with no toggle change since",
                          changed - core_release_time));
  endtask

  task automatic check_core_outputs();
    bit in_reset;
    if (!core_checks_on)
      return;
    assert (!$isunknown({ld_ready, wb_valid, sreq_valid}))
      else fail("unknown value on ld_ready, wb_valid or sreq_valid");
    in_reset = core_phase == PHASE_HELD || core_phase == PHASE_WAKING ||
               (core_phase == PHASE_RUN && cycle <= core_rise_cycle + 4);
    if (in_reset) begin
      assert (ld_ready === 1'b0) else fail("ld_ready high while the core is in reset");
      assert (wb_valid === 1'b0) else fail("wb_valid high while the core is in reset");
      assert (sreq_valid === 1'b0) else fail("sreq_valid high while the core is in reset");
    end
    if (ready_low_expected)
      assert (ld_ready === 1'b0) else fail("ld_ready high while the unit is disabled or has no settings");
    if (core_phase != PHASE_FALLING) begin
      if (wb_valid !== 1'b1)
        assert ({wb_tag, wb_data, wb_fault} === '0) else fail("wb payload not zero without wb_valid");
      if (sreq_valid !== 1'b1)
        assert ({sreq_addr, sreq_sectors, sreq_tag} === '0) else fail("sreq payload not zero without sreq_valid");
    end
  endtask

  // Sectors that the eligible lanes of a load touch
  task automatic add_needed(lrc_load_t load, int delta);
    bit          seen [logic [42:0]];
    logic [47:0] address;
    logic [47:0] last;
    logic [1:0]  size;
    for (int lane = 0; lane < LANES; lane++) begin
      address = load.addr[48*lane +: 48];
      size = load.size[2*lane +: 2];
      if (!load.mask[lane] || lane_fault(1'b1, size, address))
        continue;
      last = address + 48'(element_bytes(size) - 1);
      for (logic [42:0] sector = address[47:5]; sector <= last[47:5]; sector++) begin
        if (seen.exists(sector))
          continue;
        seen[sector] = 1'b1;
        if (!needed.exists(sector))
          needed[sector] = 0;
        needed[sector] += delta;
        if (needed[sector] <= 0)
          needed.delete(sector);
      end
    end
  endtask

  task automatic report_mismatch(logic [7:0] tag, lrc_writeback_t seen);
    lrc_writeback_t want;
    lrc_load_t      load;
    int             shown;
    want = expected[tag];
    load = accepted[tag];
    shown = 0;
    fail($sformatf("writeback of tag %0d (accepted in cycle %0d) differs from the reference",
                   tag, accept_cycle[tag]));
    for (int lane = 0; lane < LANES && shown < 6; lane++) begin
      if (want.data[32*lane +: 32] === seen.data[32*lane +: 32] && want.fault[lane] === seen.fault[lane])
        continue;
      shown++;
      $display("  lane %0d addr %h size %0d signed %0d active %0d: expected %h fault %0d, seen %h fault %0d",
               lane, load.addr[48*lane +: 48], load.size[2*lane +: 2], load.signs[lane], load.mask[lane],
               want.data[32*lane +: 32], want.fault[lane], seen.data[32*lane +: 32], seen.fault[lane]);
    end
  endtask

  // Nothing is judged before the first reset has reached the logic.
  task automatic monitor_writeback();
    lrc_writeback_t seen;
    if (!core_checks_on || wb_valid !== 1'b1)
      return;
    writeback_total++;
    if (!expected.exists(wb_tag)) begin
      fail($sformatf("writeback of tag %0d, which no outstanding load has", wb_tag));
      return;
    end
    seen.data = wb_data;
    seen.fault = wb_fault;
    if (seen !== expected[wb_tag])
      report_mismatch(wb_tag, seen);
    add_needed(accepted[wb_tag], -1);
    expected.delete(wb_tag);
    accepted.delete(wb_tag);
    accept_cycle.delete(wb_tag);
    last_writeback_cycle = cycle - 1;
    writeback_pin_cycle = cycle;
    if (record_writebacks) begin
      writeback_cycles.push_back(cycle - 1);
      writeback_times.push_back($realtime);
    end
  endtask

  task automatic monitor_accept();
    if (!core_checks_on || !(ld_valid === 1'b1 && ld_ready === 1'b1))
      return;
    expected[current_load.tag] = lrc_expect(current_load, memory);
    accepted[current_load.tag] = current_load;
    accept_cycle[current_load.tag] = cycle - 1;
    add_needed(current_load, 1);
    accept_total++;
    accept_pin_cycle = cycle;
    presenting = 1'b0;
  endtask

  function automatic int pick_latency(logic [41:0] window);
    logic window_bit;
    window_bit = window[0];
    if (latency_of.exists(window))
      return latency_of[window];
    if (!window_bit && latency_window0 >= 0)
      return latency_window0;
    if (window_bit && latency_window1 >= 0)
      return latency_window1;
    return latency_min + draw(memory_rng, latency_max - latency_min + 1);
  endfunction

  task automatic monitor_request();
    logic [42:0]     sector;
    pending_return_t item;
    int              count;
    if (!core_checks_on)
      return;

    // A credit counts from the sixth cycle after rst_n rises and may be spent five cycles later.
    if (sreq_credit === 1'b1 && core_phase == PHASE_RUN && cycle >= core_rise_cycle + 5)
      recent_credits.push_back(cycle);
    while (recent_credits.size() > 0 && recent_credits[0] <= cycle - 5) begin
      void'(recent_credits.pop_front());
      credits_spendable++;
    end

    if (sreq_valid === 1'b1) begin
      request_total++;
      requests_since_reset++;
      assert (requests_since_reset <= credits_spendable)
        else fail($sformatf("request %0d since the reset (slot %0d) with only %0d credits received five cycles before",
                            requests_since_reset, sreq_tag, credits_spendable));
      if (first_tag_since_reset < 0)
        first_tag_since_reset = int'(sreq_tag);
      request_cycle_of[sreq_addr] = cycle;
      assert (sreq_sectors != 2'b00) else fail("request with no sector");
      if (outstanding_sectors[sreq_tag] != 2'b00)
        assert (outstanding_window[sreq_tag] == sreq_addr)
          else fail($sformatf("slot %0d requested for window %h while window %h is outstanding in it",
                              sreq_tag, sreq_addr, outstanding_window[sreq_tag]));
      // A slot is released only after all its sectors have arrived, so a window is never
      // outstanding in two slots.
      if (window_slot.exists(sreq_addr))
        assert (window_slot[sreq_addr] == int'(sreq_tag))
          else fail($sformatf("window %h requested in slot %0d while outstanding in slot %0d", sreq_addr,
                              sreq_tag, window_slot[sreq_addr]));
      window_slot[sreq_addr] = int'(sreq_tag);
      count = 0;
      for (int j = 0; j < 2; j++) begin
        if (!sreq_sectors[j])
          continue;
        count++;
        sector = {sreq_addr, 1'(j)};
        assert (!outstanding_sectors[sreq_tag][j])
          else fail($sformatf("slot %0d sector %0d requested again while outstanding", sreq_tag, j));
        assert (needed.exists(sector))
          else fail($sformatf("request for sector %h that no outstanding load needs", sector));
      end
      outstanding_window[sreq_tag] = sreq_addr;
      outstanding_sectors[sreq_tag] = outstanding_sectors[sreq_tag] | sreq_sectors;
      if (!lines_in_flight.exists(sreq_addr[41:1]))
        lines_in_flight[sreq_addr[41:1]] = 0;
      lines_in_flight[sreq_addr[41:1]] += count;
      if (lines_in_flight.num() > peak_lines)
        peak_lines = lines_in_flight.num();
      assert (lines_in_flight.num() <= cap_limit)
        else fail($sformatf("%0d lines in flight, above the limit of %0d", lines_in_flight.num(), cap_limit));

      item.tag = sreq_tag;
      item.window = sreq_addr;
      item.due = 32'(cycle - 1 + pick_latency(sreq_addr));
      if (sreq_sectors == 2'b11 && draw(memory_rng, 100) < split_percent) begin
        item.sectors = 2'b01;
        return_queue.push_back(item);
        item.sectors = 2'b10;
        count = draw(memory_rng, 6);
        item.due = item.due + 32'(count);
        return_queue.push_back(item);
      end else begin
        item.sectors = sreq_sectors;
        return_queue.push_back(item);
      end
    end
    credit_count += int'(sreq_credit === 1'b1 && core_phase == PHASE_RUN && cycle >= core_rise_cycle + 5) -
                    int'(sreq_valid === 1'b1);
    assert (credit_count <= 64) else fail("bench: the memory side holds more than 64 credits unspent");
  endtask

  // Returns owed at a core reset come in any order, some during the reset and the rest from the
  // sixth cycle after rst_n rises, and all before the first new credit.
  function automatic bit stale_due();
    if (stale_queue.size() == 0 || stale_hold)
      return 1'b0;
    if (core_phase == PHASE_HELD)
      return draw(memory_rng, 4) == 0;
    return core_phase == PHASE_RUN && cycle >= core_rise_cycle + 4;
  endfunction

  task automatic drive_return();
    pending_return_t item;
    int              eligible [$];
    int              pick;
    logic [511:0]    data;
    logic [31:0]     junk;
    bit              stale;
    pick = -1;
    stale = 1'b0;

    // A return placed ahead of its request carries the complement of the memory image.
    if (cycle == early_cycle) begin
      for (int b = 0; b < 64; b++)
        data[8*b +: 8] = memory.stale_byte_at({early_window, 6'(b)});
      sret_valid <= 1'b1;
      sret_tag <= 6'd0;
      sret_sectors <= early_sectors;
      sret_data <= data;
      early_cycle = -1;
      return;
    end

    if (stale_due()) begin
      pick = draw(memory_rng, stale_queue.size());
      item = stale_queue[pick];
      stale_queue.delete(pick);
      stale = 1'b1;
      stale_total++;
      last_stale_cycle = cycle;
      assert (!credit_since_reset)
        else fail($sformatf("bench: return to slot %0d of a request made before the core reset, after the first credit since",
                            item.tag));
    end else if (core_phase == PHASE_RUN || core_phase == PHASE_FALLING) begin
      foreach (return_queue[i])
        if (int'(return_queue[i].due) <= cycle && !return_held.exists(return_queue[i].window) &&
            eligible.size() < 16)
          eligible.push_back(i);
      if (eligible.size() > 0) begin
        if (return_shuffle) begin
          pick = eligible[draw(memory_rng, eligible.size())];
        end else begin
          pick = eligible[0];
          foreach (eligible[k])
            if (return_queue[eligible[k]].due < return_queue[pick].due)
              pick = eligible[k];
        end
        item = return_queue[pick];
        return_queue.delete(pick);
      end
    end

    if (pick < 0 && !stale) begin
      data = '0;
      junk = '0;
      if (junk_inputs) begin
        for (int i = 0; i < 16; i++)
          data[32*i +: 32] = next_word(drive_rng);
        junk = next_word(drive_rng);
      end
      sret_valid <= 1'b0;
      sret_tag <= junk[5:0];
      sret_sectors <= junk[7:6];
      sret_data <= data;
      return;
    end

    for (int b = 0; b < 64; b++) begin
      junk = next_word(memory_rng);
      if (!item.sectors[b / 32])
        data[8*b +: 8] = junk[7:0];
      else if (stale)
        data[8*b +: 8] = memory.stale_byte_at({item.window, 6'(b)});
      else
        data[8*b +: 8] = memory.byte_at({item.window, 6'(b)});
    end
    sret_valid <= 1'b1;
    sret_tag <= item.tag;
    sret_sectors <= item.sectors;
    sret_data <= data;
    last_return_cycle = cycle;
    return_total++;
    if (stale)
      return;
    return_cycle_of[item.window] = cycle + 1;
    outstanding_sectors[item.tag] = outstanding_sectors[item.tag] & ~item.sectors;
    if (outstanding_sectors[item.tag] == 2'b00 && window_slot.exists(item.window) &&
        window_slot[item.window] == int'(item.tag))
      window_slot.delete(item.window);
    if (lines_in_flight.exists(item.window[41:1])) begin
      lines_in_flight[item.window[41:1]] -= int'(item.sectors[0]) + int'(item.sectors[1]);
      if (lines_in_flight[item.window[41:1]] <= 0)
        lines_in_flight.delete(item.window[41:1]);
    end
  endtask

  // Credits come from the sixth cycle after rst_n rises, once every return owed from before the
  // reset has been delivered. Credits while the core is held in reset are lost and not counted.
  task automatic drive_credit();
    bit grant;
    grant = 1'b0;
    if (core_phase == PHASE_RUN && cycle >= core_rise_cycle + 4 && stale_queue.size() == 0 &&
        cycle > last_stale_cycle && credit_count < 64) begin
      case (credit_mode)
        CREDIT_ALWAYS: grant = 1'b1;
        CREDIT_RANDOM: grant = draw(memory_rng, 100) < credit_percent;
        CREDIT_WITHHELD: grant = (cycle % (credit_on_cycles + credit_off_cycles)) < credit_on_cycles;
        CREDIT_COUNTED: grant = credits_to_grant > 0;
        default: grant = 1'b0;
      endcase
      if (credit_single_after_reset && cycle == core_rise_cycle + 4) begin
        grant = 1'b1;
        credit_single_after_reset = 1'b0;
      end
      if (grant && credit_mode == CREDIT_COUNTED)
        credits_to_grant--;
      if (grant && early_offset > 0) begin
        early_credit_cycle = cycle;
        early_cycle = cycle + early_offset;
        early_offset = -1;
      end
      if (grant)
        credit_since_reset = 1'b1;
    end else if (credit_in_reset) begin
      grant = core_phase == PHASE_HELD || (core_phase == PHASE_WAKING && cycle <= core_rise_cycle + 2);
    end
    sreq_credit <= grant;
  endtask

  function automatic logic [7:0] pick_tag();
    logic [7:0] tag;
    do begin
      tag = next_tag;
      next_tag = next_tag + 8'd1;
    end while (expected.exists(tag));
    return tag;
  endfunction

  task automatic drive_load();
    logic [1535:0] junk_addr;
    logic [159:0]  junk_other;
    if (!presenting && !load_hold && load_queue.size() > 0) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        current_load = load_queue.pop_front();
        current_load.tag = pick_tag();
        presenting = 1'b1;
        gap_left = draw(drive_rng, load_gap_max + 1);
      end
    end
    if (presenting) begin
      ld_valid <= 1'b1;
      ld_tag <= current_load.tag;
      ld_addr <= current_load.addr;
      ld_size <= current_load.size;
      ld_signed <= current_load.signs;
      ld_mask <= current_load.mask;
    end else if (junk_inputs) begin
      for (int i = 0; i < 48; i++)
        junk_addr[32*i +: 32] = next_word(drive_rng);
      for (int i = 0; i < 5; i++)
        junk_other[32*i +: 32] = next_word(drive_rng);
      ld_valid <= 1'b0;
      ld_tag <= junk_other[7:0];
      ld_addr <= junk_addr;
      ld_size <= junk_other[95:32];
      ld_signed <= junk_other[127:96];
      ld_mask <= junk_other[159:128];
    end else begin
      ld_valid <= 1'b0;
      ld_tag <= '0;
      ld_addr <= '0;
      ld_size <= '0;
      ld_signed <= '0;
      ld_mask <= '0;
    end
  endtask

  task automatic report_outstanding();
    int shown;
    shown = 0;
    $display("  %0d loads outstanding, %0d queued, presenting %0d, ld_ready %b", expected.num(),
             load_queue.size(), presenting, ld_ready);
    foreach (expected[tag]) begin
      if (shown++ < 8)
        $display("  tag %0d accepted in cycle %0d", tag, accept_cycle[tag]);
    end
    $display("  memory side: %0d returns owed, %0d credits unused, %0d lines in flight",
             return_queue.size(), credit_count, lines_in_flight.num());
    foreach (return_queue[i])
      if (i < 4)
        $display("  return owed to slot %0d, sectors %b of window %h, due in cycle %0d", return_queue[i].tag,
                 return_queue[i].sectors, return_queue[i].window, return_queue[i].due);
  endtask

  // ---------------------------------------------------------------------------
  // Ring clock: reset phase, forwarding check, ring driver

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    step_ring_phase();
    check_ring_output();
    note_toggle_flips();
    ring_sample_valid = ring_in_valid;
    ring_sample_data = ring_in_data;
    ring_sample_must = ring_phase == PHASE_RUN;
    drive_ring();
  end

  // The stop may take words from the third ring cycle after ring_rst_n rises and must from the fourth.
  task automatic step_ring_phase();
    bit high;
    high = ring_rst_n === 1'b1;
    if (!high && ring_reset_high)
      ring_fall_cycle = ring_cycle;
    if (high && !ring_reset_high)
      ring_rise_cycle = ring_cycle;
    ring_reset_high = high;
    if (ring_phase == PHASE_RUN && !high)
      ring_phase = PHASE_FALLING;
    if (ring_phase == PHASE_FALLING && ring_cycle >= ring_fall_cycle + 5) begin
      ring_phase = PHASE_HELD;
      ring_checks_on = 1'b1;
    end
    if (ring_phase == PHASE_HELD && high) begin
      ring_phase = PHASE_WAKING;
      ring_first_taken = -1;
    end
    if (ring_phase == PHASE_WAKING) begin
      if (!high)
        ring_phase = PHASE_FALLING;
      else if (ring_cycle >= ring_rise_cycle + 4)
        ring_phase = PHASE_RUN;
    end
  endtask

  // The ring stop may flip its toggle a ring cycle after it takes a write to register 0 or 1,
  // and in its first cycles after a ring reset.
  task automatic note_toggle_flips();
    if (ring_in_valid === 1'b1 && ring_in_data[15:12] == 4'd0 && ring_in_data[11:9] == 3'd0)
      toggle_flip_times.push_back($realtime + 10.0);
    if (ring_phase != PHASE_HELD && ring_cycle >= ring_rise_cycle + 1 && ring_cycle <= ring_rise_cycle + 5)
      toggle_flip_times.push_back($realtime);
    while (toggle_flip_times.size() > 64)
      void'(toggle_flip_times.pop_front());
  endtask

  task automatic check_ring_output();
    bit          forward;
    logic [15:0] word;
    if (!ring_checks_on)
      return;
    assert (!$isunknown(ring_out_valid)) else fail("unknown value on ring_out_valid");
    if (ring_out_valid !== 1'b1)
      assert (ring_out_data === '0) else fail("ring_out_data not zero without ring_out_valid");
    forward = ring_sample_valid === 1'b1 && ring_sample_data[15:12] != 4'd0;
    word = {ring_sample_data[15:12] - 4'd1, ring_sample_data[11:0]};
    if (ring_out_valid === 1'b1) begin
      ring_forward_total++;
      if (ring_first_taken < 0 && (ring_phase == PHASE_WAKING || ring_phase == PHASE_RUN))
        ring_first_taken = ring_cycle - 2 - ring_rise_cycle;
    end
    if (ring_phase == PHASE_HELD) begin
      assert (ring_out_valid === 1'b0) else fail("ring_out_valid high during ring reset");
    end else if (ring_sample_must) begin
      if (forward)
        assert (ring_out_valid === 1'b1 && ring_out_data === word)
          else fail($sformatf("ring word %h not forwarded as %h (seen valid %b data %h)",
                              ring_sample_data, word, ring_out_valid, ring_out_data));
      else
        assert (ring_out_valid === 1'b0) else fail("ring_out_valid high with nothing to forward");
    end else if (ring_out_valid === 1'b1) begin
      assert (forward && ring_out_data === word)
        else fail($sformatf("ring_out %h near a ring reset does not forward the word %h", ring_out_data,
                            ring_sample_data));
    end
  endtask

  task automatic drive_ring();
    logic [31:0] bits;
    logic [15:0] word;
    if (ring_scheduled && cycle >= ring_scheduled_cycle) begin
      ring_scheduled = 1'b0;
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_scheduled_word;
    end else if (ring_queue.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_queue.pop_front();
      ring_queued_sent++;
    end else if (ring_background_percent > 0 && draw(ring_rng, 100) < ring_background_percent) begin
      bits = next_word(ring_rng);
      word = bits[15:0];
      word[15:12] = 4'(1 + draw(ring_rng, 15));
      ring_in_valid <= 1'b1;
      ring_in_data <= word;
    end else begin
      bits = next_word(ring_rng);
      word = bits[15:0];
      ring_in_valid <= 1'b0;
      ring_in_data <= junk_inputs ? word : '0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test steps

  task automatic core_wait(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_ready(int timeout, string what);
    int start;
    start = cycle;
    while (ld_ready !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("ld_ready still low %0d cycles after %s", timeout, what));
        return;
      end
    end
    ready_cycle = cycle;
  endtask

  // The timeout counts cycles without an accepted load, a return or a writeback.
  task automatic wait_idle(string what);
    int start;
    int progress;
    start = cycle;
    progress = writeback_total + accept_total + return_total;
    while (load_queue.size() > 0 || presenting || expected.num() > 0) begin
      @(negedge clk);
      if (writeback_total + accept_total + return_total != progress) begin
        start = cycle;
        progress = writeback_total + accept_total + return_total;
      end
      if (cycle - start > STALL_CYCLES) begin
        fail($sformatf("%s: no load accepted, returned or written back for %0d cycles", what, STALL_CYCLES));
        report_outstanding();
        finish_test();
      end
    end
  endtask

  task automatic wait_accepts(int count);
    int target;
    target = accept_total + count;
    while (accept_total < target)
      @(negedge clk);
  endtask

  task automatic wait_requests(int count);
    int target;
    target = request_total + count;
    while (request_total < target)
      @(negedge clk);
  endtask

  task automatic wait_writebacks(int count);
    int target;
    target = writeback_total + count;
    while (writeback_total < target)
      @(negedge clk);
  endtask

  task automatic ring_send(logic [15:0] word);
    int target;
    target = ring_queued_sent + ring_queue.size() + 1;
    ring_queue.push_back(word);
    while (ring_queued_sent < target)
      @(negedge ring_clk);
  endtask

  // Wait for the stop, the toggle crossing and the core's capture.
  task automatic ring_write(int register, int value);
    ring_send({4'd0, 4'(register), 8'(value)});
    ring_wait(5);
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_wait(4);
    ring_rst_n = 1'b1;
    core_wait(3);
    rst_n = 1'b1;
    wait_ready(600, "start-up");
    $display("start-up: ld_ready high in cycle %0d after rst_n rose", ready_cycle - core_rise_cycle);
  endtask

  task automatic core_reset_pulse(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_wait(cycles);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_wait(cycles);
    ring_rst_n = 1'b1;
  endtask

  task automatic set_memory(int minimum, int maximum, bit shuffle, int split);
    latency_min = minimum;
    latency_max = maximum;
    latency_window0 = -1;
    latency_window1 = -1;
    return_shuffle = shuffle;
    split_percent = split;
  endtask

  task automatic set_credits(int mode, int percent);
    credit_mode = mode;
    credit_percent = percent;
  endtask

  // Entries of the unit: the define where it is given, else what a probe has measured
  function automatic int known_lines();
    return (LINES > 0) ? LINES : capacity_seen;
  endfunction

  function automatic int clamp_cap(int value);
    if (value < 1)
      return 1;
    if (value > known_lines())
      return known_lines();
    return value;
  endfunction

  // With a long latency, lines - 2 single-window lines fill the in-flight limit exactly.
  task automatic fill_lines(int lines, int limit, string what);
    int saved_min;
    int saved_max;
    int saved_mode;
    bit saved_shuffle;
    wait_idle(what);
    saved_min = latency_min;
    saved_max = latency_max;
    saved_shuffle = return_shuffle;
    saved_mode = credit_mode;
    set_memory(2 * lines + 40, 2 * lines + 40, 1'b0, 0);
    credit_mode = CREDIT_ALWAYS;
    peak_lines = 0;
    cap_limit = limit;
    for (int done = 0; done < lines; done += 32)
      load_queue.push_back(spread_load(random_line(), (lines - done > 32) ? 32 : lines - done));
    wait_idle(what);
    cap_limit = MOST_LINES;
    set_memory(saved_min, saved_max, saved_shuffle, split_percent);
    credit_mode = saved_mode;
  endtask

  task automatic measure_cap(int cap, string what);
    fill_lines(cap + 2, cap, what);
    $display("%s: peak of %0d lines in flight, cap %0d", what, peak_lines, cap);
    assert (peak_lines == cap)
      else fail($sformatf("%s: peak of %0d lines in flight, expected the cap of %0d", what, peak_lines, cap));
  endtask

  // Lines in flight at a cap of LINES or above, without the define. A later probe must find the
  // same number, so that an entry that is never freed shows up.
  task automatic measure_capacity(string what);
    fill_lines(MOST_LINES + 2, MOST_LINES, what);
    $display("%s: %0d lines in flight at most", what, peak_lines);
    assert (peak_lines >= LEAST_LINES && peak_lines <= MOST_LINES)
      else fail($sformatf("%s: %0d lines in flight at most, outside %0d to %0d", what, peak_lines,
                          LEAST_LINES, MOST_LINES));
    if (capacity_seen == 0)
      capacity_seen = peak_lines;
    else
      assert (peak_lines == capacity_seen)
        else fail($sformatf("%s: %0d lines in flight at most, %0d before", what, peak_lines, capacity_seen));
  endtask

  // Exact when the define is given, else against the first probe
  task automatic measure_full_cap(string what);
    if (known_lines() > 0)
      measure_cap(known_lines(), what);
    else
      measure_capacity(what);
  endtask

  task automatic push_random(int count);
    for (int i = 0; i < count; i++)
      load_queue.push_back(random_load());
  endtask

  task automatic finish_test();
    $display("summary: %0d cycles, %0d loads accepted, %0d written back, %0d requests, %0d returns (%0d stale), %0d %s",
             cycle, accept_total, writeback_total, request_total, return_total, stale_total, ring_forward_total,
             "ring words forwarded");
    if (expected.num() != 0)
      fail($sformatf("%0d loads never written back", expected.num()));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // Stream of fully coalesced word loads with every pair returned after 40 cycles
  task automatic test_workload(int latency, string figure);
    int   count;
    int   first;
    int   last;
    int   worst;
    int   latency_seen;
    real  rate;
    count = 240;
    set_memory(latency, latency, 1'b0, 0);
    start_up();
    record_writebacks = 1'b1;
    for (int i = 0; i < count; i++)
      load_queue.push_back(coalesced_load(line_pool[0] + 41'(7 * i), 2'd2, 0));
    wait_idle("stream");
    record_writebacks = 1'b0;
    first = writeback_cycles[40];
    last = writeback_cycles[count - 20];
    rate = real'(last - first) / real'(count - 60);
    $display("FIGURE %s %0.3f", figure, rate);
    if (latency == 40) begin
      $display("FIGURE steady_start_ns %0.1f", writeback_times[40]);
      $display("FIGURE steady_end_ns %0.1f", writeback_times[count - 20]);
    end

    worst = 0;
    for (int i = 0; i < 4; i++) begin
      core_wait(20);
      load_queue.push_back(coalesced_load(line_pool[1] + 41'(11 * i), 2'd2, 0));
      wait_idle("isolated load");
      latency_seen = last_writeback_cycle - last_return_cycle;
      $display("isolated load %0d: writeback %0d cycles after its last return", i, latency_seen);
      if (latency_seen > worst)
        worst = latency_seen;
    end
    if (latency == 40)
      $display("FIGURE return_latency_cycles %0d", worst);
  endtask

  // Random traffic in three mixes
  task automatic test_random(string mix);
    int count;
    case (mix)
      "mixed": begin
        set_memory(8, 60, 1'b1, 30);
        set_credits(CREDIT_RANDOM, 70);
        pool_size = 24;
        gen_lines_max = 6;
        load_gap_max = 3;
        junk_inputs = 1'b1;
        ring_background_percent = 20;
      end
      "credits": begin
        set_memory(20, 120, 1'b1, 20);
        set_credits(CREDIT_WITHHELD, 0);
        credit_on_cycles = 70;
        credit_off_cycles = 50;
        pool_size = 128;
        gen_lines_max = 4;
        junk_inputs = 1'b1;
      end
      default: begin
        set_memory(4, 30, 1'b0, 0);
        set_credits(CREDIT_ALWAYS, 100);
        pool_size = 6;
        gen_lines_max = 3;
        gen_fault_percent = 4;
      end
    endcase
    start_up();
    if (mix == "credits") begin
      credit_count_steps();
      early_return_steps();
    end
    measure_capacity("capacity before traffic");
    count = mix == "credits" ? 150 : 250;
    void'($value$plusargs("loads=%d", count));
    peak_lines = 0;
    push_random(count);
    wait_idle(mix);
    $display("%s: peak of %0d lines in flight", mix, peak_lines);
    measure_capacity("capacity after traffic");
  endtask

  // 32 lanes on a 128-byte stride need more lines than there are entries at 24 lines,
  // then slots come back with other lane masks.
  task automatic test_stride();
    lrc_load_t load;
    int        size;
    int        offset;
    set_memory(30, 60, 1'b1, 0);
    start_up();
    for (int i = 0; i < 4; i++) begin
      load_queue.push_back(stride_load(random_line(), below(128) & ~3, 2'd2));
      wait_idle("single stride load");
    end
    for (int i = 0; i < 4; i++)
      load_queue.push_back(stride_load(random_line(), 4 * i + 60, 2'd2));
    wait_idle("stride loads back to back");

    // A cap below 32 frees and reuses entries within one load at any LINES. Lanes at their own
    // offsets leave pending bits in both windows across that reuse.
    for (int round = 0; round < 4; round++) begin
      cap_limit = (round == 0) ? 24 : (round == 1) ? 6 : round - 1;
      ring_write(1, cap_limit);
      if (round == 2)
        set_memory(8, 16, 1'b1, 0);
      for (int i = 0; i < (round < 2 ? 2 : 1); i++) begin
        if (round < 2) begin
          load_queue.push_back(stride_load(random_line(), 8 * i, 2'(i)));
        end else begin
          load = stride_load(random_line(), 0, 2'd0);
          for (int lane = 0; lane < LANES; lane++) begin
            size = below(3);
            offset = below(128 - element_bytes(2'(size)) + 1);
            load.addr[48*lane +: 7] = 7'(offset);
            load.size[2*lane +: 2] = 2'(size);
          end
          load_queue.push_back(load);
        end
      end
      wait_idle($sformatf("stride loads under a cap of %0d", cap_limit));
    end
    cap_limit = MOST_LINES;
    ring_write(1, 255);

    pool_size = 40;
    gen_inactive_percent = 0;
    gen_fault_percent = 0;
    for (int i = 0; i < 40; i++) begin
      load = random_load();
      load.mask = '1;
      load_queue.push_back(load);
    end
    gen_inactive_percent = 30;
    gen_fault_percent = 5;
    for (int i = 0; i < 80; i++) begin
      load = random_load();
      if (i % 2 == 0)
        load.mask[3] = 1'b0;
      load_queue.push_back(load);
    end
    wait_idle("slot reuse");
  endtask

  // Hits on a line whose first window was merged and released while the second is still out,
  // then hits around an arrival and around the release of an entry
  task automatic test_release();
    lrc_load_t first;
    lrc_load_t second;
    logic [40:0] line;
    set_memory(30, 30, 1'b0, 0);
    start_up();
    for (int delay = 0; delay < 64; delay += 3) begin
      latency_window0 = 20;
      latency_window1 = 90;
      line = random_line();
      first = coalesced_load(line, 2'd2, 0);
      second = coalesced_load(line, 2'd2, 0);
      case ((delay / 3) % 3)
        0: second.mask = 32'h0000ffff;
        1: second.mask = 32'h0f0f0f0f;
        default: second.mask = 32'h00ff00ff;
      endcase
      load_queue.push_back(first);
      wait_accepts(1);
      core_wait(delay);
      load_queue.push_back(second);
      wait_idle($sformatf("hit %0d cycles after a two-window load", delay));
    end

    // The second load always needs the last sector of the line.
    latency_window0 = -1;
    latency_window1 = -1;
    for (int delay = 20; delay < 60; delay++) begin
      line = random_line();
      load_queue.push_back(coalesced_load(line, 2'd2, 0));
      second = coalesced_load(line, 2'd2, 0);
      case (delay % 3)
        0: second.mask = 32'hffffffff;
        1: second.mask = 32'hff000000;
        default: second.mask = 32'hffff0000;
      endcase
      wait_accepts(1);
      core_wait(delay);
      load_queue.push_back(second);
      wait_idle($sformatf("hit %0d cycles after a load, near its arrival and release", delay));
    end
  endtask

  // One lane reads a line, then a second load hits it while the request is outstanding.
  task automatic hit_twice(logic [40:0] line, logic [6:0] offset);
    lrc_load_t load;
    load = '0;
    set_lane(load, 0, {line, offset}, 2'd2, 1'b1, 1'b1);
    load_queue.push_back(load);
    wait_requests(1);
    set_lane(load, 0, {line, offset + 7'd4}, 2'd2, 1'b0, 1'b1);
    load_queue.push_back(load);
    wait_idle("hit on a window in an outlying slot");
  endtask

  // Entries and window slots run full, then a miss stream meets 50 cycles without credits.
  task automatic test_full();
    lrc_load_t   load;
    logic [40:0] line;
    logic [6:0]  offsets [4];
    int          floor;
    set_memory(120, 120, 1'b0, 0);
    start_up();
    offsets = '{7'd31, 7'd62, 7'd63, 7'd95};
    for (int i = 0; i < 12; i++) begin
      load = '0;
      line = random_line();
      for (int lane = 0; lane < LANES; lane++)
        set_lane(load, lane, {line + 41'(lane / 4), offsets[lane % 4]}, 2'd1, 1'b1, 1'b1);
      load_queue.push_back(load);
    end
    wait_idle("entries and slots full");
    $display("full: peak of %0d lines in flight", peak_lines);
    floor = LEAST_LINES - 2;
    assert (peak_lines >= floor)
      else fail($sformatf("only %0d lines in flight with entries and slots to fill", peak_lines));

    // Every line in two loads in a row, both windows, so that hits find windows still
    // outstanding while the slots run full and come free at every position
    set_memory(100, 140, 1'b1, 0);
    line = random_line();
    for (int i = 0; i < 48; i++) begin
      load = '0;
      for (int lane = 0; lane < LANES; lane++)
        set_lane(load, lane, {line + 41'(i + lane / 16), 7'(8 * (lane % 16) + below(5))}, 2'(below(3)),
                 1'b1, below(8) != 0);
      load_queue.push_back(load);
    end
    wait_idle("hits with the window slots full");
    $display("full: peak of %0d lines in flight with hits", peak_lines);

    // Window 0 takes the lowest free slot and window 1 the highest. A hit on a window 1 held in
    // one of the lowest slots needs the other 60 busy: four short lines hold slots 0 to 3 while
    // 30 long two-window lines take the rest, and a new window 1 then lands in slot 3.
    set_memory(100, 100, 1'b0, 0);
    load_queue.push_back(spread_load(random_line(), 4));
    wait_requests(4);
    set_memory(400, 400, 1'b0, 0);
    line = random_line();
    for (int i = 0; i < 2; i++) begin
      load = '0;
      for (int lane = 0; lane < LANES; lane++)
        set_lane(load, lane, {line + 41'(16 * i + lane / 2), 7'(64 * (lane % 2) + 8)}, 2'd2, 1'b1,
                 16 * i + lane / 2 < 30);
      load_queue.push_back(load);
    end
    wait_writebacks(1);
    hit_twice(random_line(), 7'd100);

    // A hit on a window 0 held in the upper half of the slots, which only LINES above 32 reach
    set_memory(400, 400, 1'b0, 0);
    load_queue.push_back(spread_load(random_line(), 32));
    load_queue.push_back(spread_load(random_line(), 5));
    wait_requests(37);
    hit_twice(random_line(), 7'd8);

    set_memory(40, 80, 1'b1, 0);
    set_credits(CREDIT_WITHHELD, 0);
    credit_on_cycles = 20;
    credit_off_cycles = 50;
    pool_size = 128;
    gen_lines_max = 3;
    push_random(60);
    wait_idle("miss stream with credits withheld");

    set_credits(CREDIT_ALWAYS, 100);
    set_memory(60, 100, 1'b1, 0);
    ring_write(1, LINE_BOUND - 1);
    cap_limit = LINE_BOUND - 1;
    gen_lines_max = 8;
    push_random(40);
    wait_idle("cap one below the entries");
    cap_limit = MOST_LINES;
    ring_write(1, 255);
  endtask

  // Core reset alone in mid-traffic, with the settings kept and the ring running
  task automatic test_core_reset();
    set_memory(20, 80, 1'b1, 20);
    set_credits(CREDIT_RANDOM, 80);
    ring_background_percent = 30;
    pool_size = 16;
    start_up();
    push_random(90);
    wait_accepts(30);
    core_reset_pulse(24);
    wait_ready(600, "a core reset in mid-traffic");
    $display("core reset: ld_ready high in cycle %0d after rst_n rose, %0d stale returns so far",
             ready_cycle - core_rise_cycle, stale_total);
    wait_idle("loads after a core reset");

    // Settings are kept across a core reset
    ring_background_percent = 0;
    ring_write(1, 3);
    core_reset_pulse(20);
    wait_ready(600, "a core reset with a cap of 3");
    measure_cap(3, "cap of 3 kept across a core reset");
    ring_write(1, 255);

    ring_write(0, 2);
    ready_low_expected = 1'b1;
    core_reset_pulse(20);
    load_queue.push_back(random_load());
    core_wait(300);
    ready_low_expected = 1'b0;
    ring_write(0, 3);
    wait_idle("unit enabled after a core reset");

    // The core waits for the ring while the ring is held in reset.
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_wait(20);
    rst_n = 1'b1;
    ready_low_expected = 1'b1;
    load_queue.push_back(random_load());
    core_wait(300);
    ready_low_expected = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_ready(300, "the ring left reset");
    wait_idle("load after both resets");

    // A credit in the sixth cycle after rst_n rises, the first that the memory side may give, is
    // counted.
    set_credits(CREDIT_NONE, 0);
    credit_single_after_reset = 1'b1;
    core_reset_pulse(20);
    wait_ready(600, "a core reset with one credit");
    load_queue.push_back(spread_load(random_line(), 1));
    begin
      int start;
      start = request_total;
      core_wait(200);
      assert (request_total == start + 1)
        else fail("the credit given in the sixth cycle after rst_n rose was not used");
    end
    set_credits(CREDIT_ALWAYS, 100);
    wait_idle("load on the first credit after reset");

    // Loads presented through a reset and taken in the first ready cycle
    set_memory(10, 40, 1'b1, 0);
    push_random(20);
    wait_accepts(5);
    core_reset_pulse(16);
    wait_idle("loads presented across a core reset");
  endtask

  // Ring reset alone in mid-traffic, with the settings back at their reset values
  task automatic test_ring_reset();
    set_memory(10, 50, 1'b1, 20);
    ring_background_percent = 60;
    pool_size = 20;
    start_up();
    push_random(120);
    wait_accepts(20);
    ring_reset_pulse(6);
    wait_accepts(30);
    ring_reset_pulse(3);
    wait_idle("loads across ring resets");
    $display("ring reset: first word forwarded from ring cycle %0d after ring_rst_n rose", ring_first_taken);

    // An odd and an even number of writes before the reset, so that a toggle which only the
    // reset moves can't pass by chance
    ring_background_percent = 0;
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        ring_write(1, 9);
      ring_write(1, 2);
      measure_cap(2, "cap of 2 before a ring reset");
      ring_reset_pulse(4);
      ring_wait(8);
      measure_full_cap("cap back to its reset value after a ring reset");
    end

    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        ring_write(0, 2);
      ring_write(0, 0);
      ready_low_expected = 1'b1;
      load_queue.push_back(random_load());
      core_wait(100);
      ready_low_expected = 1'b0;
      ring_reset_pulse(4);
      wait_ready(300, "a ring reset with the unit disabled");
      wait_idle("unit enabled again by a ring reset");
    end

    // Words in each of the first ring cycles after reset
    for (int offset = 0; offset < 5; offset++) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_wait(5);
      ring_rst_n = 1'b1;
      ring_wait(offset);
      ring_send({4'd0, 4'd1, 8'd4});
      ring_send({4'd3, 4'd1, 8'd9});
      ring_wait(6);
      if (offset >= 3)
        measure_cap(4, $sformatf("cap written in ring cycle %0d after ring reset", offset));
      else
        wait_idle("ring reset");
      ring_write(1, 255);
    end
    ring_background_percent = 40;
    push_random(30);
    wait_idle("traffic after the ring tests");
  endtask

  // Every setting through the ring, forwarding and unused registers
  task automatic test_settings();
    int          lines;
    logic [31:0] bits;
    logic [15:0] word;
    int values [7];
    set_memory(10, 40, 1'b1, 0);
    start_up();

    for (int i = 0; i < 120; i++) begin
      bits = next_word(test_rng);
      word = bits[15:0];
      word[15:12] = 4'(1 + below(15));
      ring_queue.push_back(word);
      if (below(4) == 0)
        ring_queue.push_back({4'd0, 4'(2 + below(14)), 8'(below(256))});
    end
    ring_queue.push_back({4'd0, 4'd1, 8'd0});
    ring_queue.push_back({4'd0, 4'd0, 8'd0});
    ring_queue.push_back({4'd1, 4'd0, 8'd0});
    ring_queue.push_back({4'd1, 4'd1, 8'd0});
    ring_queue.push_back({4'd0, 4'd0, 8'd3});
    ring_queue.push_back({4'd0, 4'd1, 8'd255});
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    ring_wait(5);
    pool_size = 24;
    push_random(20);
    wait_idle("traffic after forwarding and unused registers");
    measure_full_cap("cap after writes to other registers");

    // Unit enable and clock-gating enable
    for (int value = 0; value < 4; value++) begin
      load_hold = 1'b1;
      ring_write(0, value | (below(64) << 2));
      load_hold = 1'b0;
      ready_low_expected = !value[0];
      push_random(20);
      if (value[0]) begin
        wait_idle($sformatf("traffic with register 0 at %0d", value));
      end else begin
        core_wait(200);
        ready_low_expected = 1'b0;
        ring_write(0, 3);
        wait_idle("traffic after the unit was enabled again");
      end
    end

    // Loads in flight retire after a disable, and no new one is taken.
    set_memory(60, 60, 1'b0, 0);
    push_random(10);
    wait_accepts(4);
    ring_write(0, 2);
    ready_low_expected = 1'b1;
    begin
      int taken;
      taken = accept_total;
      core_wait(400);
      assert (expected.num() == 0) else fail("loads in flight not written back while disabled");
      assert (accept_total == taken) else fail("load accepted while the unit is disabled");
    end
    ready_low_expected = 1'b0;
    ring_write(0, 3);
    wait_idle("loads after the unit was enabled again");
    set_memory(10, 40, 1'b1, 0);

    // Caps, clamped to 1 to LINES
    lines = known_lines();
    values = '{0, 1, 5, lines - 1, lines + 1, 255, lines};
    foreach (values[i]) begin
      ring_write(1, values[i]);
      measure_cap(clamp_cap(values[i]), $sformatf("cap written as %0d", values[i]));
    end
    ring_write(0, 1);
    push_random(30);
    wait_idle("traffic with clock gating off");
    ring_write(0, 3);
  endtask

  // A cap write that reaches the core around its first cycle after reset
  task automatic test_first_write();
    int release_cycle;
    set_memory(60, 60, 1'b0, 0);
    start_up();
    for (int offset = -30; offset <= 6; offset += 3) begin
      ring_write(1, 16);
      @(negedge clk);
      rst_n = 1'b0;
      core_wait(16);
      release_cycle = cycle + 30;
      ring_scheduled_word = {4'd0, 4'd1, 8'd15};
      ring_scheduled_cycle = release_cycle + offset;
      ring_scheduled = 1'b1;
      core_wait(30);
      rst_n = 1'b1;
      wait_ready(600, $sformatf("reset with a cap write at offset %0d", offset));
      ring_wait(4);
      measure_cap(15, $sformatf("cap written %0d cycles from the end of reset", offset));
    end
    ring_write(1, 255);
    set_memory(10, 40, 1'b1, 0);
    push_random(30);
    wait_idle("traffic after the reset sweep");
  endtask

  // Requests are outstanding at a core reset, the first in window slot 0. Their returns come
  // after the reset, with data that no request made after it could have, while a new load
  // already holds slot 0 for another line and waits for its first credit.
  task automatic stale_return_steps();
    lrc_load_t load;
    for (int hold = 0; hold <= 30; hold += 10) begin
      wait_idle("traffic before requests outstanding at a core reset");
      set_memory(400, 400, 1'b0, 0);
      set_credits(CREDIT_ALWAYS, 100);
      load_queue.push_back(spread_load(random_line(), 1));
      wait_requests(1);
      assert (outstanding_sectors[0] != 2'b00)
        else fail("the first request after an idle period did not take window slot 0");
      load_queue.push_back(spread_load(random_line(), 6));
      wait_requests(6);

      stale_hold = 1'b1;
      core_reset_pulse(20);
      set_memory(20, 40, 1'b1, 0);
      load = spread_load(random_line(), 1);
      set_lane(load, 1, load.addr[47:0] + 48'd36, 2'd1, 1'b1, 1'b1);
      load_queue.push_back(load);
      wait_accepts(1);
      core_wait(hold);
      $display("stale returns: %0d owed, released %0d cycles after the load was taken", stale_queue.size(), hold);
      assert (stale_queue.size() > 0) else fail("no request was outstanding at the core reset");
      stale_hold = 1'b0;
      wait_idle("a load in window slot 0 after returns owed from before the reset");
      assert (first_tag_since_reset == 0)
        else fail($sformatf("the first request after the reset took slot %0d, not 0", first_tag_since_reset));
    end
  endtask

  // No request before the first credit, credits given during a reset are lost, and a request
  // takes one credit whether it carries one sector or two.
  task automatic credit_count_steps();
    lrc_load_t   load;
    logic [40:0] line;
    int          start;
    int          grants [4];
    set_memory(30, 30, 1'b0, 0);
    set_credits(CREDIT_COUNTED, 0);
    credits_to_grant = 0;
    credit_in_reset = 1'b1;
    core_reset_pulse(20);
    wait_ready(600, "a core reset with credits given during it");
    credit_in_reset = 1'b0;

    // Twelve windows of both sectors, then four of one
    load = '0;
    line = random_line();
    for (int lane = 0; lane < 24; lane++)
      set_lane(load, lane, {line + 41'(lane / 2), 7'(32 * (lane % 2) + 4)}, 2'd2, 1'b0, 1'b1);
    for (int lane = 24; lane < 28; lane++)
      set_lane(load, lane, {line + 41'(lane), 7'd72}, 2'd2, 1'b0, 1'b1);
    start = request_total;
    load_queue.push_back(load);
    wait_accepts(1);
    core_wait(60);
    assert (request_total == start)
      else fail($sformatf("%0d requests before the first credit after reset", request_total - start));

    // The first twelve requests carry both sectors and the last four one.
    grants = '{3, 1, 5, 7};
    foreach (grants[i]) begin
      credits_to_grant = grants[i];
      start = request_total;
      core_wait(40);
      assert (request_total == start + grants[i])
        else fail($sformatf("%0d requests for %0d credits", request_total - start, grants[i]));
    end
    set_credits(CREDIT_ALWAYS, 100);
    wait_idle("load on counted credits");
  endtask

  // A return for a sector whose request is not yet at the pins is dropped, because that sector
  // has never been requested. After a core reset the unit holds no credit, one load needs both
  // sectors of window 0 of a line, which takes window slot 0, and one credit is granted. A return
  // to slot 0 with the complement of the memory image comes one to four cycles after the credit,
  // ahead of the request five cycles after it, and the load must still get the memory's data.
  task automatic early_return_steps();
    lrc_load_t   load;
    logic [40:0] line;
    int          start;
    for (int offset = 1; offset <= 4; offset++) begin
      wait_idle("traffic before a return ahead of its request");
      set_memory(10, 30, 1'b0, 0);
      set_credits(CREDIT_COUNTED, 0);
      credits_to_grant = 0;
      core_reset_pulse(20);
      wait_ready(600, "a core reset before a return ahead of its request");
      line = random_line();
      load = coalesced_load(line, 2'd1, 0);
      start = request_total;
      load_queue.push_back(load);
      wait_accepts(1);
      core_wait(20);
      assert (request_total == start) else fail("a request before the first credit after reset");
      early_window = {line, 1'b0};
      early_sectors = 2'b11;
      early_offset = offset;
      credits_to_grant = 1;
      wait_idle("a load after a return ahead of its request");
      assert (first_tag_since_reset == 0)
        else fail($sformatf("window 0 of the first line after the reset took slot %0d, not 0", first_tag_since_reset));
      assert (request_cycle_of[early_window] == early_credit_cycle + 6)
        else fail($sformatf("the request came %0d cycles after its credit, not 5",
                            request_cycle_of[early_window] - early_credit_cycle - 1));
      $display("early return: %0d cycles after the credit, the request 5 cycles after it", offset);
    end
    set_memory(30, 30, 1'b0, 0);
    set_credits(CREDIT_ALWAYS, 100);
  endtask

  // A load takes the slot of an earlier one whose metadata row names entry 0 in every lane, and
  // its first line takes entry 0 again. Lanes 1 to 7 of each partition follow on lines of
  // their own, one leader every two cycles, and the return of the first line is swept so that
  // its merge reads the row at the edge where a later leader writes one of those lanes. The
  // read then returns the old row, with entry 0 and the task's window, while the lane's
  // pending bit is being set, and only the pending bit as it stood before that edge keeps the
  // lane from taking the first line's bytes.
  task automatic pending_row_steps();
    lrc_load_t   earlier;
    lrc_load_t   later;
    logic [40:0] lines [8];
    logic [41:0] first_window;
    logic [41:0] window_address;
    int          base;
    int          meetings;
    meetings = 0;
    for (int window = 0; window < 2; window++) begin
      for (int delay = 1; delay <= 12; delay++) begin
        base = 64 * window;
        set_memory(10, 10, 1'b0, 0);
        latency_of.delete();
        earlier = '0;
        lines[0] = random_line();
        for (int lane = 0; lane < LANES; lane++)
          set_lane(earlier, lane, {lines[0], 7'(base + 4 * (lane % 16))}, 2'd2, below(2) == 1, 1'b1);
        load_queue.push_back(earlier);
        wait_idle("load that leaves its slot's metadata at entry 0");

        for (int k = 0; k < 8; k++)
          lines[k] = random_line();
        later = '0;
        for (int lane = 0; lane < LANES; lane++)
          set_lane(later, lane, {lines[lane % 8], 7'(base + 4 * ((lane + 5) % 16))}, 2'd2, below(2) == 1, 1'b1);
        first_window = {lines[0], 1'(window)};
        latency_of[first_window] = delay;
        for (int k = 1; k < 8; k++)
          latency_of[{lines[k], 1'(window)}] = 60;
        load_queue.push_back(later);
        wait_idle($sformatf("merge of the first line %0d cycles after its request", delay));

        // The merge reads the row three cycles after the return reaches the pins, and a leader
        // writes it three cycles before its request does.
        for (int k = 1; k < 8; k++) begin
          window_address = {lines[k], 1'(window)};
          if (return_cycle_of.exists(first_window) && request_cycle_of.exists(window_address) &&
              return_cycle_of[first_window] + 6 == request_cycle_of[window_address])
            meetings++;
        end
      end
    end
    latency_of.delete();
    $display("pending_row: %0d merges read a row at the edge that wrote a lane pending on the same window",
             meetings);
    assert (meetings > 0) else fail("no merge read a metadata row at the edge of a write to it");
    pending_hit_steps();
  endtask

  // The same with the first line a hit on a window that another load waits for, so that lanes
  // 2 and 3 can meet the merge as well. A load in slot 0 holds entry 0 throughout. The earlier
  // load takes slot 1 and entry 1, and the other load is taken two cycles after the earlier
  // one's return, after its entry is freed and before its slot is, so that the first line
  // takes entry 1 again and the other load slot 2. The later load then takes slot 1.
  task automatic pending_hit_steps();
    lrc_load_t   holder;
    lrc_load_t   earlier;
    lrc_load_t   other;
    lrc_load_t   later;
    logic [40:0] lines [8];
    logic [40:0] earlier_line;
    logic [41:0] holder_window;
    logic [41:0] earlier_window;
    logic [41:0] first_window;
    logic [41:0] window_address;
    int          base;
    int          earlier_return;
    int          other_accept;
    int          earlier_writeback;
    int          later_accept;
    int          meetings;
    meetings = 0;
    for (int window = 0; window < 2; window++) begin
      for (int delay = 4; delay <= 19; delay++) begin
        base = 64 * window;
        set_memory(10, 10, 1'b0, 0);
        latency_of.delete();
        holder = spread_load(random_line(), 1);
        holder_window = {holder.addr[47:7], 1'b0};
        return_held[holder_window] = 1'b1;
        load_queue.push_back(holder);
        wait_requests(1);

        earlier = '0;
        earlier_line = random_line();
        earlier_window = {earlier_line, 1'(window)};
        for (int lane = 0; lane < LANES; lane++)
          set_lane(earlier, lane, {earlier_line, 7'(base + 4 * (lane % 16))}, 2'd2, below(2) == 1, 1'b1);
        load_queue.push_back(earlier);
        while (!return_cycle_of.exists(earlier_window))
          @(negedge clk);
        earlier_return = return_cycle_of[earlier_window];

        for (int k = 0; k < 8; k++)
          lines[k] = random_line();
        first_window = {lines[0], 1'(window)};
        return_held[first_window] = 1'b1;
        latency_of[first_window] = 1;
        other = '0;
        set_lane(other, 0, {lines[0], 7'(base + 8)}, 2'd2, 1'b0, 1'b1);
        set_lane(other, 1, {lines[0], 7'(base + 40)}, 2'd2, 1'b0, 1'b1);
        @(negedge clk);
        load_queue.push_back(other);
        wait_accepts(1);
        other_accept = accept_pin_cycle;
        wait_writebacks(1);
        earlier_writeback = writeback_pin_cycle;

        later = '0;
        for (int lane = 0; lane < LANES; lane++)
          set_lane(later, lane, {lines[lane % 8], 7'(base + 4 * ((lane + 5) % 16))}, 2'd2, below(2) == 1, 1'b1);
        for (int k = 1; k < 8; k++)
          latency_of[{lines[k], 1'(window)}] = 60;
        load_queue.push_back(later);
        wait_accepts(1);
        later_accept = accept_pin_cycle;
        while (cycle < later_accept + delay - 2)
          @(negedge clk);
        return_held.delete(first_window);
        wait_writebacks(2);
        return_held.delete(holder_window);
        wait_idle($sformatf("merge of a hit %0d cycles after the load was taken", delay));

        // The other load must have been taken as described, and the return must come after the
        // later load's leader has put it into the window's row, so that its task is the row's
        // first. The later load's leaders come every two cycles from the third after it was taken.
        if (other_accept - earlier_return != 2 || earlier_writeback - 1 <= other_accept + 3 ||
            return_cycle_of[first_window] < later_accept + 7)
          continue;
        for (int k = 1; k < 8; k++) begin
          window_address = {lines[k], 1'(window)};
          if (request_cycle_of.exists(window_address) &&
              return_cycle_of[first_window] + 6 == request_cycle_of[window_address])
            meetings++;
        end
      end
    end
    latency_of.delete();
    $display("pending_row: %0d merges of a hit read a row at the edge that wrote a lane pending on the same window",
             meetings);
    assert (meetings > 0) else fail("no merge of a hit read a metadata row at the edge of a write to it");
  endtask

  // Each load slot in turn takes a load whose lanes all straddle the two windows of line A, but
  // for lane 1 on line B and lane 2 on line C. Loads on a held line H fill the lower slots and
  // keep one entry, and the cap leaves room for two lines more (a cap of 2 in slot 0, below
  // which there is no such load), so C starts only when A's entry is free and takes it again.
  // The next load's leader then writes every lane while C is still outstanding, except in slot
  // 31, where the next load has no slot until this one retires. A lane of A that stayed pending
  // in its slot's row, or was set pending by another slot's write, would take C's bytes.
  task automatic slot_reuse_steps();
    lrc_load_t   load;
    logic [40:0] held_line;
    logic [40:0] lines [4];
    logic [41:0] window;
    int          latencies [4];
    int          formed;
    bit          ordered;
    latencies = '{10, 30, 80, 10};
    formed = 0;
    wait_idle("traffic before the slot sweep");
    set_memory(10, 10, 1'b0, 0);
    set_credits(CREDIT_ALWAYS, 100);
    for (int slot = 0; slot < 32; slot++) begin
      if (slot < 2) begin
        cap_limit = 2 + slot;
        ring_write(1, cap_limit);
      end
      held_line = random_line();
      return_held[{held_line, 1'b0}] = 1'b1;
      for (int i = 0; i < slot; i++) begin
        load = '0;
        set_lane(load, 0, {held_line, 7'(4 * (i % 16))}, 2'd2, 1'b0, 1'b1);
        load_queue.push_back(load);
      end

      latency_of.delete();
      for (int k = 0; k < 4; k++) begin
        lines[k] = random_line();
        latency_of[{lines[k], 1'b0}] = latencies[k];
        latency_of[{lines[k], 1'b1}] = latencies[k];
      end
      load = '0;
      for (int lane = 0; lane < LANES; lane++)
        set_lane(load, lane, {lines[0], 7'(61 + lane % 3)}, 2'd2, below(2) == 1, 1'b1);
      set_lane(load, 1, {lines[1], 7'd62}, 2'd2, 1'b1, 1'b1);
      set_lane(load, 2, {lines[2], 7'd62}, 2'd2, 1'b1, 1'b1);
      load_queue.push_back(load);
      load = '0;
      for (int lane = 0; lane < LANES; lane++)
        set_lane(load, lane, {lines[3], 7'(61 + lane % 3)}, 2'd2, below(2) == 1, 1'b1);
      load_queue.push_back(load);
      wait_writebacks(slot < 31 ? 2 : 1);
      return_held.delete({held_line, 1'b0});
      wait_idle($sformatf("load in slot %0d that takes its own entry again", slot));

      // C is requested after A has returned and before B has, and the next load's line
      // before C returns.
      ordered = 1'b1;
      for (int w = 0; w < 2; w++) begin
        window = {lines[2], 1'(w)};
        if (request_cycle_of[window] <= return_cycle_of[{lines[0], 1'(w)}] ||
            request_cycle_of[window] >= return_cycle_of[{lines[1], 1'(w)}])
          ordered = 1'b0;
        if (slot < 31 && request_cycle_of[{lines[3], 1'(w)}] >= return_cycle_of[window])
          ordered = 1'b0;
      end
      if (ordered)
        formed++;
    end
    latency_of.delete();
    cap_limit = MOST_LINES;
    ring_write(1, 255);
    $display("slot_reuse: %0d of 32 load slots saw a load take its own entry again", formed);
    assert (formed == 32) else fail($sformatf("a load took its own entry again in only %0d of 32 load slots", formed));
  endtask

  // With the cap at its top, 50 lines in flight take every entry, the last of them by line
  // LINES - 1 of the list. Once they have drained, lines 47 down to 23 come back in one load
  // under a cap of 2, followed by two new lines, so that whichever of them took the last entry
  // meets its line again with two more lines behind it. An entry left valid after its release
  // would take that line as a hit that the cap does not count.
  task automatic entry_return_steps();
    lrc_load_t   load;
    logic [40:0] lines [MOST_LINES + 2];
    wait_idle("traffic before every entry is taken");
    set_memory(2 * MOST_LINES + 40, 2 * MOST_LINES + 40, 1'b0, 0);
    set_credits(CREDIT_ALWAYS, 100);
    foreach (lines[i])
      lines[i] = random_line();
    for (int first = 0; first < MOST_LINES + 2; first += LANES) begin
      load = '0;
      for (int lane = 0; lane < LANES && first + lane < MOST_LINES + 2; lane++)
        set_lane(load, lane, {lines[first + lane], 7'(4 * lane)}, 2'd2, 1'b1, 1'b1);
      load_queue.push_back(load);
    end
    peak_lines = 0;
    wait_idle("every entry taken");
    assert (peak_lines >= LEAST_LINES)
      else fail($sformatf("only %0d lines in flight with every entry to fill", peak_lines));

    ring_write(1, 2);
    cap_limit = 2;
    set_memory(30, 30, 1'b0, 0);
    load = '0;
    for (int lane = 0; lane <= MOST_LINES - LEAST_LINES; lane++)
      set_lane(load, lane, {lines[MOST_LINES - 1 - lane], 7'(4 * lane)}, 2'd2, 1'b0, 1'b1);
    for (int lane = MOST_LINES - LEAST_LINES + 1; lane < MOST_LINES - LEAST_LINES + 3; lane++)
      set_lane(load, lane, {random_line(), 7'(4 * lane)}, 2'd2, 1'b0, 1'b1);
    load_queue.push_back(load);
    wait_idle("lines that took the last entries, again under a cap of 2");
    cap_limit = MOST_LINES;
    ring_write(1, 255);
  endtask

  // A core reset alone with the ring stop's toggle standing at 0 or at 1, and a cap write that
  // the stop takes from 30 cycles before to 6 cycles after the end of the reset. After a ring
  // reset the toggle stands at 1, and each write flips it.
  task automatic toggle_reset_steps();
    int release_cycle;
    set_memory(60, 60, 1'b0, 0);
    for (int offset = -30; offset <= 6; offset += 3) begin
      for (int writes = 1; writes <= 2; writes++) begin
        ring_reset_pulse(4);
        ring_wait(8);
        for (int i = 0; i < writes; i++)
          ring_write(1, 16);
        @(negedge clk);
        rst_n = 1'b0;
        core_wait(16);
        release_cycle = cycle + 30;
        ring_scheduled_word = {4'd0, 4'd1, 8'd15};
        ring_scheduled_cycle = release_cycle + offset;
        ring_scheduled = 1'b1;
        core_wait(30);
        rst_n = 1'b1;
        wait_ready(600, $sformatf("reset with the toggle at %0d and a cap write at offset %0d", writes % 2,
                                  offset));
        ring_wait(4);
        measure_cap(15, $sformatf("cap written %0d cycles from the end of reset, toggle at %0d", offset,
                                  writes % 2));
      end
    end
    $display("toggle_reset: %0d first captures within two ring cycles of the end of a core reset",
             early_ready_total);
    ring_write(1, 255);
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    test_rng = 64'h243f6a8885a308d3 ^ 64'(seed);
    drive_rng = 64'h13198a2e03707344 ^ (64'(seed) << 17);
    memory_rng = 64'ha4093822299f31d0 ^ (64'(seed) << 29);
    ring_rng = 64'h082efa98ec4e6c89 ^ (64'(seed) << 41);
    memory = new(64'(seed));
    fill_pool();
    for (int slot = 0; slot < 64; slot++) begin
      outstanding_sectors[slot] = '0;
      outstanding_window[slot] = '0;
    end
    $display("lrc_tb: test %s, seed %0d, LRC_LINES %0d, clk %0.3f ns", test_name, seed, LINES, clk_period_ns);

    watchdog_cycles = (test_name == "first_write" || test_name == "toggle_reset" || test_name == "stride") ? 25000 :
                      (test_name == "settings") ? 15000 : 10000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    case (test_name)
      "workload": test_workload(40, "cycles_per_load");
      "latency48": test_workload(48, "cycles_per_load_latency48");
      "mixed", "credits", "hits": test_random(test_name);
      "stride": begin
        test_stride();
        pending_row_steps();
        slot_reuse_steps();
      end
      "release": test_release();
      "full": begin
        test_full();
        entry_return_steps();
      end
      "core_reset": begin
        test_core_reset();
        stale_return_steps();
      end
      "ring_reset": test_ring_reset();
      "settings": test_settings();
      "first_write": begin
        test_first_write();
        toggle_reset_steps();
      end
      "stale_return", "credit_count", "early_return", "pending_row", "slot_reuse", "entry_return", "toggle_reset": begin
        start_up();
        case (test_name)
          "stale_return": stale_return_steps();
          "credit_count": credit_count_steps();
          "early_return": early_return_steps();
          "pending_row": pending_row_steps();
          "slot_reuse": slot_reuse_steps();
          "entry_return": entry_return_steps();
          default: toggle_reset_steps();
        endcase
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule

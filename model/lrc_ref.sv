// Reference model of the unit's writeback for one accepted load
package lrc_ref_pkg;

  localparam int LANES = 32;

  typedef struct packed {
    logic [7:0]    tag;
    logic [1535:0] addr;
    logic [63:0]   size;
    logic [31:0]   signs;
    logic [31:0]   mask;
  } lrc_load_t;

  typedef struct packed {
    logic [1023:0] data;
    logic [31:0]   fault;
  } lrc_writeback_t;

  // Memory image: every byte is a hash of its address and a seed, so a byte
  // taken from the wrong address or a stale window shows up as wrong data.
  class lrc_memory;
    logic [63:0] seed;

    function new(logic [63:0] seed_value);
      seed = seed_value;
    endfunction

    virtual function logic [7:0] byte_at(logic [47:0] address);
      logic [63:0] z;
      z = {16'h0000, address} + seed * 64'h9e3779b97f4a7c15;
      z = (z ^ (z >> 30)) * 64'hbf58476d1ce4e5b9;
      z = (z ^ (z >> 27)) * 64'h94d049bb133111eb;
      z = z ^ (z >> 31);
      return z[7:0];
    endfunction

    // A return for a request made before a core reset carries the complement, so that it can
    // never pass for the data of a request made after it, even for the same window.
    function logic [7:0] stale_byte_at(logic [47:0] address);
      return ~byte_at(address);
    endfunction
  endclass

  // Element rules
  function automatic int element_bytes(logic [1:0] size);
    return 1 << size;
  endfunction

  function automatic logic lane_fault(logic active, logic [1:0] size, logic [47:0] address);
    int offset;
    offset = int'(address[6:0]);
    if (!active)
      return 1'b0;
    if (size == 2'd3)
      return 1'b1;
    return offset + element_bytes(size) - 1 > 127;
  endfunction

  // Little endian, bytes above the element filled with its sign or zero
  function automatic logic [31:0] lane_data(lrc_memory memory, logic [47:0] address,
                                            logic [1:0] size, logic sign_extend);
    logic [31:0] result;
    logic        sign;
    int          count;
    count = element_bytes(size);
    result = '0;
    for (int k = 0; k < count; k++)
      result[8*k +: 8] = memory.byte_at(address + 48'(k));
    sign = sign_extend && result[8*count-1];
    for (int k = count; k < 4; k++)
      result[8*k +: 8] = {8{sign}};
    return result;
  endfunction

  function automatic lrc_writeback_t lrc_expect(lrc_load_t load, lrc_memory memory);
    lrc_writeback_t writeback;
    logic [47:0]    address;
    logic [1:0]     size;
    logic           active;
    writeback = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      address = load.addr[48*lane +: 48];
      size = load.size[2*lane +: 2];
      active = load.mask[lane];
      writeback.fault[lane] = lane_fault(active, size, address);
      if (active && !writeback.fault[lane])
        writeback.data[32*lane +: 32] = lane_data(memory, address, size, load.signs[lane]);
    end
    return writeback;
  endfunction

endpackage

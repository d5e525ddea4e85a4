-- Line tracking messages: leaders, sector requests, returns, merge tasks and releases

const
  ENTRIES: 2;
  SLOTS: 4;
  LOADS: 2;
  LANES: 2;
  LINES: 2;
  CREDIT_MAX: 2;

  -- fixes of the design review, set false only to show that the model catches the fault
  RELEASE_CLEARS: true;
  PENDING_GUARD: true;

type
  entry_t: scalarset(ENTRIES);
  slot_t: scalarset(SLOTS);
  load_t: scalarset(LOADS);
  line_t: scalarset(LINES);
  lane_t: 0..LANES-1;
  window_t: 0..1;
  sector_t: 0..1;
  credit_t: 0..CREDIT_MAX;
  cap_t: 1..ENTRIES;
  count_t: 0..SLOTS;
  sectors_t: array [sector_t] of boolean;

  -- LOW is line sector 0, STRADDLE sectors 1 and 2 (both windows), HIGH sector 3
  shape_t: enum { LOW, STRADDLE, HIGH };

  window_rec: record
    held: boolean;
    slot: slot_t;
    requested: sectors_t;
    arrived: sectors_t;
  end;

  entry_rec: record
    valid: boolean;
    line: line_t;
    win: array [window_t] of window_rec;
  end;

  slot_rec: record
    free: boolean;
    entry: entry_t;
    window: window_t;
    unsent: sectors_t;
    data: array [sector_t] of line_t;
  end;

  flight_rec: record
    out: boolean;
    line: line_t;
  end;

  lane_rec: record
    active: boolean;
    line: line_t;
    shape: shape_t;
    served: boolean;
    entry: entry_t;
    pending: array [window_t] of boolean;
    merged: array [window_t] of boolean;
  end;

  load_rec: record
    issued: boolean;
    busy: boolean;
    lane: array [lane_t] of lane_rec;
    need: array [entry_t] of array [window_t] of sectors_t;
  end;

var
  cap: cap_t;
  credits: credit_t;
  entry: array [entry_t] of entry_rec;
  slot: array [slot_t] of slot_rec;
  flight: array [slot_t] of array [sector_t] of flight_rec;
  load: array [load_t] of load_rec;

-- shapes
function touches(shape: shape_t; w: window_t; s: sector_t): boolean;
begin
  switch shape
  case LOW:      return w = 0 & s = 0;
  case STRADDLE: return (w = 0 & s = 1) | (w = 1 & s = 0);
  case HIGH:     return w = 1 & s = 1;
  endswitch;
end;

function in_window(shape: shape_t; w: window_t): boolean;
begin
  return touches(shape, w, 0) | touches(shape, w, 1);
end;

function any(x: sectors_t): boolean;
begin
  return x[0] | x[1];
end;

-- resource counts
function free_entries(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if !entry[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function free_slots(): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if slot[s].free then n := n + 1; endif;
  endfor;
  return n;
end;

function needed_by_any(e: entry_t; w: window_t): boolean;
begin
  return exists l: load_t do any(load[l].need[e][w]) endexists;
end;

-- idle records
procedure clear_window(e: entry_t; w: window_t);
begin
  entry[e].win[w].held := false;
  undefine entry[e].win[w].slot;
  for s: sector_t do
    entry[e].win[w].requested[s] := false;
    entry[e].win[w].arrived[s] := false;
  endfor;
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].valid := false;
  undefine entry[e].line;
  for w: window_t do clear_window(e, w); endfor;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].free := true;
  undefine slot[s].entry;
  undefine slot[s].window;
  for k: sector_t do
    slot[s].unsent[k] := false;
    undefine slot[s].data[k];
  endfor;
end;

procedure clear_load(l: load_t);
begin
  load[l].busy := false;
  for i: lane_t do
    load[l].lane[i].active := false;
    undefine load[l].lane[i].line;
    undefine load[l].lane[i].shape;
    load[l].lane[i].served := false;
    undefine load[l].lane[i].entry;
    for w: window_t do
      load[l].lane[i].pending[w] := false;
      load[l].lane[i].merged[w] := false;
    endfor;
  endfor;
  for e: entry_t do
    for w: window_t do
      for s: sector_t do load[l].need[e][w][s] := false; endfor;
    endfor;
  endfor;
end;

-- window release, and entry release with its last window
procedure release(e: entry_t; w: window_t);
var s: slot_t;
begin
  s := entry[e].win[w].slot;
  assert !any(slot[s].unsent) "window released with a request unsent";
  for k: sector_t do
    assert !flight[s][k].out "window released with a return outstanding";
  endfor;
  clear_slot(s);
  if RELEASE_CLEARS then
    clear_window(e, w);
  else
    entry[e].win[w].held := false;
    undefine entry[e].win[w].slot;
  endif;
  if !entry[e].win[0].held & !entry[e].win[1].held then
    clear_entry(e);
  endif;
end;

startstate "reset"
begin
  undefine cap;
  credits := 0;
  for e: entry_t do clear_entry(e); endfor;
  for s: slot_t do
    clear_slot(s);
    for k: sector_t do
      flight[s][k].out := false;
      undefine flight[s][k].line;
    endfor;
  endfor;
  for l: load_t do
    clear_load(l);
    load[l].issued := false;
  endfor;
end;

-- the cap is a setting, fixed for a run
ruleset c: cap_t do
  rule "set cap"
    isundefined(cap)
  ==>
  begin
    cap := c;
  end;
end;

-- Each load slot takes one load, so every run ends and a hang shows as a state
-- with no rule enabled.

ruleset l: load_t; a0: boolean; x0: line_t; h0: shape_t;
                   a1: boolean; x1: line_t; h1: shape_t do
  rule "load"
    !isundefined(cap) & !load[l].issued & (a0 | a1)
  ==>
  begin
    load[l].issued := true;
    load[l].busy := true;
    if a0 then
      load[l].lane[0].active := true;
      load[l].lane[0].line := x0;
      load[l].lane[0].shape := h0;
    endif;
    if a1 then
      load[l].lane[1].active := true;
      load[l].lane[1].line := x1;
      load[l].lane[1].shape := h1;
    endif;
  end;
end;

-- leader: CAM lookup, allocation, requests and scoreboard in one step
ruleset l: load_t; x: line_t do
  rule "leader"
    load[l].busy
    & exists i: lane_t do
        load[l].lane[i].active & !load[l].lane[i].served & load[l].lane[i].line = x
      endexists
    & free_entries() >= 1 & free_slots() >= 2
    & ENTRIES - free_entries() + 1 <= cap
  ==>
  var e: entry_t;
      hit: boolean;
      found: boolean;
      needs: sectors_t;
      fresh: sectors_t;
  begin
    -- lookup
    hit := false;
    for k: entry_t do
      if entry[k].valid & entry[k].line = x then
        assert !hit "two entries hold one line";
        hit := true;
        e := k;
      endif;
    endfor;

    -- allocate on a miss
    if !hit then
      found := false;
      for k: entry_t do
        if !found & !entry[k].valid then
          found := true;
          e := k;
        endif;
      endfor;
      entry[e].valid := true;
      entry[e].line := x;
    endif;

    for w: window_t do
      for s: sector_t do
        needs[s] := exists i: lane_t do
                      load[l].lane[i].active & !load[l].lane[i].served
                      & load[l].lane[i].line = x & touches(load[l].lane[i].shape, w, s)
                    endexists;
        fresh[s] := needs[s] & !entry[e].win[w].requested[s];
      endfor;

      if any(needs) then
        -- a window takes a slot when it is first requested
        if !entry[e].win[w].held & any(fresh) then
          found := false;
          for k: slot_t do
            if !found & slot[k].free then
              found := true;
              slot[k].free := false;
              slot[k].entry := e;
              slot[k].window := w;
              entry[e].win[w].held := true;
              entry[e].win[w].slot := k;
            endif;
          endfor;
          assert found "no window slot after reservation";
        endif;

        for s: sector_t do
          if fresh[s] then
            entry[e].win[w].requested[s] := true;
            slot[entry[e].win[w].slot].unsent[s] := true;
          endif;
          if needs[s] then load[l].need[e][w][s] := true; endif;
        endfor;
      endif;
    endfor;

    -- metadata write of the matched lanes
    for i: lane_t do
      if load[l].lane[i].active & !load[l].lane[i].served & load[l].lane[i].line = x then
        load[l].lane[i].served := true;
        load[l].lane[i].entry := e;
        for w: window_t do
          if in_window(load[l].lane[i].shape, w) then
            load[l].lane[i].pending[w] := true;
          endif;
        endfor;
      endif;
    endfor;
  end;
end;

-- request: every unsent sector of one slot, one credit
ruleset s: slot_t do
  rule "request"
    !slot[s].free & any(slot[s].unsent) & credits > 0
  ==>
  begin
    for k: sector_t do
      if slot[s].unsent[k] then
        assert !flight[s][k].out "second request for an outstanding sector";
        flight[s][k].out := true;
        flight[s][k].line := entry[slot[s].entry].line;
        slot[s].unsent[k] := false;
      endif;
    endfor;
    credits := credits - 1;
  end;
end;

rule "credit"
  credits < CREDIT_MAX
==>
begin
  credits := credits + 1;
end;

-- return: any outstanding sectors of a slot, in any order
ruleset s: slot_t; m0: boolean; m1: boolean do
  rule "return"
    (m0 | m1) & (!m0 | flight[s][0].out) & (!m1 | flight[s][1].out)
  ==>
  var e: entry_t;
      w: window_t;
      mask: sectors_t;
  begin
    mask[0] := m0;
    mask[1] := m1;
    assert !slot[s].free "return to a free slot";
    e := slot[s].entry;
    w := slot[s].window;
    assert entry[e].valid & entry[e].win[w].held & entry[e].win[w].slot = s
      "return to a slot that its window does not hold";
    for k: sector_t do
      if mask[k] then
        assert entry[e].win[w].requested[k] & !entry[e].win[w].arrived[k]
          "return for a sector not outstanding";
        entry[e].win[w].arrived[k] := true;
        slot[s].data[k] := flight[s][k].line;
        flight[s][k].out := false;
        undefine flight[s][k].line;
      endif;
    endfor;
  end;
end;

-- merge task: one load and one window whose needed sectors have arrived
ruleset l: load_t; e: entry_t; w: window_t do
  rule "task"
    any(load[l].need[e][w])
    & entry[e].valid & entry[e].win[w].held
    & forall k: sector_t do
        !load[l].need[e][w][k] | entry[e].win[w].arrived[k]
      endforall
  ==>
  var s: slot_t;
      writes: boolean;
  begin
    s := entry[e].win[w].slot;
    for i: lane_t do
      if PENDING_GUARD then
        writes := load[l].lane[i].pending[w] & load[l].lane[i].entry = e;
      else
        writes := load[l].lane[i].active & load[l].lane[i].served
                  & load[l].lane[i].entry = e & in_window(load[l].lane[i].shape, w);
      endif;
      if writes then
        assert !load[l].lane[i].merged[w] "lane merged twice";
        for k: sector_t do
          if touches(load[l].lane[i].shape, w, k) then
            assert entry[e].win[w].arrived[k] "merge before the sector arrived";
            assert slot[s].data[k] = load[l].lane[i].line "merge of another line's data";
          endif;
        endfor;
        load[l].lane[i].merged[w] := true;
        load[l].lane[i].pending[w] := false;
      endif;
    endfor;

    for k: sector_t do load[l].need[e][w][k] := false; endfor;
    if !needed_by_any(e, w) then
      release(e, w);
    endif;
  end;
end;

-- writeback
ruleset l: load_t do
  rule "writeback"
    load[l].busy
    & forall i: lane_t do
        !load[l].lane[i].active
        | (load[l].lane[i].served & !load[l].lane[i].pending[0] & !load[l].lane[i].pending[1])
      endforall
    & forall e: entry_t do forall w: window_t do !any(load[l].need[e][w]) endforall endforall
  ==>
  begin
    for i: lane_t do
      if load[l].lane[i].active then
        for w: window_t do
          assert !in_window(load[l].lane[i].shape, w) | load[l].lane[i].merged[w]
            "writeback of a lane not merged";
        endfor;
      endif;
    endfor;
    clear_load(l);
  end;
end;

-- ownership
invariant "a held slot belongs to exactly the window that names it"
  forall s: slot_t do
    slot[s].free
    | (entry[slot[s].entry].valid
       & entry[slot[s].entry].win[slot[s].window].held
       & entry[slot[s].entry].win[slot[s].window].slot = s)
  endforall;

invariant "a held window names a slot that points back"
  forall e: entry_t do forall w: window_t do
    !entry[e].win[w].held
    | (entry[e].valid & !slot[entry[e].win[w].slot].free
       & slot[entry[e].win[w].slot].entry = e & slot[entry[e].win[w].slot].window = w)
  endforall endforall;

invariant "one entry a line"
  forall a: entry_t do forall b: entry_t do
    a = b | !entry[a].valid | !entry[b].valid | entry[a].line != entry[b].line
  endforall endforall;

invariant "a valid entry holds a window"
  forall e: entry_t do
    !entry[e].valid | entry[e].win[0].held | entry[e].win[1].held
  endforall;

invariant "in-flight lines within the cap"
  isundefined(cap) | ENTRIES - free_entries() <= cap;

-- request state
invariant "sector state is consistent"
  forall e: entry_t do forall w: window_t do forall k: sector_t do
    (!entry[e].win[w].arrived[k] | entry[e].win[w].requested[k])
    & (!entry[e].win[w].held
       | ((!slot[entry[e].win[w].slot].unsent[k]
           | (entry[e].win[w].requested[k] & !entry[e].win[w].arrived[k]))
          & (!flight[entry[e].win[w].slot][k].out
             | (entry[e].win[w].requested[k] & !entry[e].win[w].arrived[k]
                & !slot[entry[e].win[w].slot].unsent[k]))))
  endforall endforall endforall;

invariant "a return in flight has a slot waiting for it"
  forall s: slot_t do forall k: sector_t do
    !flight[s][k].out | !slot[s].free
  endforall endforall;

-- data
invariant "arrived data belongs to the entry's line"
  forall e: entry_t do forall w: window_t do forall k: sector_t do
    !entry[e].win[w].held | !entry[e].win[w].arrived[k]
    | slot[entry[e].win[w].slot].data[k] = entry[e].line
  endforall endforall endforall;

-- order: a pending lane always has a window that will produce its task
invariant "a pending lane is tracked by its entry and scoreboard"
  forall l: load_t do forall i: lane_t do forall w: window_t do
    !load[l].lane[i].pending[w]
    | (entry[load[l].lane[i].entry].valid
       & entry[load[l].lane[i].entry].line = load[l].lane[i].line
       & entry[load[l].lane[i].entry].win[w].held
       & forall k: sector_t do
           !touches(load[l].lane[i].shape, w, k)
           | (load[l].need[load[l].lane[i].entry][w][k]
              & entry[load[l].lane[i].entry].win[w].requested[k])
         endforall)
  endforall endforall endforall;

-- end of a run
rule "quiet"
  forall l: load_t do load[l].issued & !load[l].busy endforall
==>
begin
end;

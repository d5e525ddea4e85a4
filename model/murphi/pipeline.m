-- Line tracking pipeline of the top, one rule firing per core clock cycle

const
  ENTRIES: 2;
  SLOTS: 4;
  LOADS: 2;
  LANES: 2;
  LINES: 2;
  CREDIT_MAX: 2;

  -- plan rules, set false only to show that the model catches the fault
  RESERVE_TRACK: true;
  ARRIVAL_BYPASS: true;
  HIT_KEEPS_ENTRY: true;
  HIT_TASK_QUEUED: true;
  RELEASE_CLEARS: true;
  PENDING_GUARD: true;

type
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  load_t: 0..LOADS-1;
  line_t: 0..LINES-1;
  lane_t: 0..LANES-1;
  window_t: 0..1;
  sector_t: 0..1;
  credit_t: 0..CREDIT_MAX;
  cap_t: 1..ENTRIES;
  count_t: 0..SLOTS;
  sectors_t: array [sector_t] of boolean;
  lanes_t: array [lane_t] of boolean;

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

  -- slot table, unsent request bits and line buffer contents (as the line they hold)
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

  -- partition lane state, and the entry its leader was given (checking only)
  lane_rec: record
    active: boolean;
    line: line_t;
    shape: shape_t;
    served: boolean;
    tracked: entry_t;
    meta: entry_t;
    pending: array [window_t] of boolean;
    merged: array [window_t] of boolean;
  end;

  -- scoreboard needs and the merge task queue
  load_rec: record
    issued: boolean;
    busy: boolean;
    coalesced: boolean;
    lane: array [lane_t] of lane_rec;
    need: array [entry_t] of array [window_t] of sectors_t;
    ready: array [entry_t] of array [window_t] of boolean;
  end;

  lead_rec: record
    valid: boolean;
    line: line_t;
  end;

  track_rec: record
    valid: boolean;
    load: load_t;
    line: line_t;
    lanes: lanes_t;
    sectors: array [window_t] of sectors_t;
  end;

  meta_rec: record
    valid: boolean;
    load: load_t;
    entry: entry_t;
    lanes: lanes_t;
  end;

  task_rec: record
    valid: boolean;
    load: load_t;
    entry: entry_t;
    window: window_t;
    data: array [sector_t] of line_t;
  end;

  return_rec: record
    valid: boolean;
    slot: slot_t;
    sectors: sectors_t;
    data: array [sector_t] of line_t;
  end;

  state_rec: record
    cap: cap_t;
    credits: credit_t;
    current: load_t;
    has_current: boolean;
    entry: array [entry_t] of entry_rec;
    slot: array [slot_t] of slot_rec;
    flight: array [slot_t] of array [sector_t] of flight_rec;
    load: array [load_t] of load_rec;
    lead: lead_rec;
    track: track_rec;
    meta1: meta_rec;
    meta2: meta_rec;
    select: task_rec;
    merge: task_rec;
    ret: return_rec;
    finished: boolean;
  end;

var
  st: state_rec;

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

function lines_in_flight(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if st.entry[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

-- idle records
procedure clear_window(var x: window_rec);
begin
  x.held := false;
  undefine x.slot;
  for s: sector_t do
    x.requested[s] := false;
    x.arrived[s] := false;
  endfor;
end;

procedure clear_entry(var x: entry_rec);
begin
  x.valid := false;
  undefine x.line;
  for w: window_t do clear_window(x.win[w]); endfor;
end;

procedure clear_slot(var x: slot_rec);
begin
  x.free := true;
  undefine x.entry;
  undefine x.window;
  for k: sector_t do
    x.unsent[k] := false;
    undefine x.data[k];
  endfor;
end;

procedure clear_load(var x: load_rec);
begin
  x.busy := false;
  x.coalesced := false;
  for i: lane_t do
    x.lane[i].active := false;
    undefine x.lane[i].line;
    undefine x.lane[i].shape;
    x.lane[i].served := false;
    undefine x.lane[i].tracked;
    undefine x.lane[i].meta;
    for w: window_t do
      x.lane[i].pending[w] := false;
      x.lane[i].merged[w] := false;
    endfor;
  endfor;
  for e: entry_t do
    for w: window_t do
      x.ready[e][w] := false;
      for s: sector_t do x.need[e][w][s] := false; endfor;
    endfor;
  endfor;
end;

procedure clear_task(var x: task_rec);
begin
  x.valid := false;
  undefine x.load;
  undefine x.entry;
  undefine x.window;
  undefine x.data;
end;

procedure clear_meta(var x: meta_rec);
begin
  x.valid := false;
  undefine x.load;
  undefine x.entry;
  undefine x.lanes;
end;

procedure clear_track(var x: track_rec);
begin
  x.valid := false;
  undefine x.load;
  undefine x.line;
  undefine x.lanes;
  undefine x.sectors;
end;

procedure clear_return(var x: return_rec);
begin
  x.valid := false;
  undefine x.slot;
  undefine x.sectors;
  undefine x.data;
end;

startstate "reset"
begin
  undefine st;
  st.credits := 0;
  st.has_current := false;
  for e: entry_t do clear_entry(st.entry[e]); endfor;
  for s: slot_t do
    clear_slot(st.slot[s]);
    for k: sector_t do st.flight[s][k].out := false; endfor;
  endfor;
  for l: load_t do
    clear_load(st.load[l]);
    st.load[l].issued := false;
  endfor;
  st.lead.valid := false;
  clear_track(st.track);
  clear_meta(st.meta1);
  clear_meta(st.meta2);
  clear_task(st.select);
  clear_task(st.merge);
  clear_return(st.ret);
  st.finished := false;
end;

-- the cap is a setting, fixed for a run
ruleset c: cap_t do
  rule "set cap"
    isundefined(st.cap)
  ==>
  begin
    st.cap := c;
  end;
end;

-- Next warp becomes the one being coalesced and takes the lowest free load slot.
-- Each load slot is used once, so every run ends and a hang is a stuttering state.
ruleset a0: boolean; x0: line_t; h0: shape_t; a1: boolean; x1: line_t; h1: shape_t do
  rule "warp"
    !isundefined(st.cap) & !st.has_current & !st.lead.valid
    & (a0 | a1) & (a0 | (x0 = 0 & h0 = LOW)) & (a1 | (x1 = 0 & h1 = LOW))
    & exists l: load_t do !st.load[l].issued endexists
  ==>
  var l: load_t;
  begin
    l := 0;
    while st.load[l].issued do l := l + 1; endwhile;
    st.load[l].issued := true;
    st.load[l].busy := true;
    st.current := l;
    st.has_current := true;
    if a0 then
      st.load[l].lane[0].active := true;
      st.load[l].lane[0].line := x0;
      st.load[l].lane[0].shape := h0;
    endif;
    if a1 then
      st.load[l].lane[1].active := true;
      st.load[l].lane[1].line := x1;
      st.load[l].lane[1].shape := h1;
    endif;
  end;
end;

-- one core cycle, with the memory side's credit and return as inputs
ruleset credit: boolean; rv: boolean; rs: slot_t; m0: boolean; m1: boolean do
  rule "cycle"
    !isundefined(st.cap) & !st.finished
    & (!credit | st.credits < CREDIT_MAX)
    & (rv | (!m0 & !m1 & rs = 0))
    & (!rv | ((m0 | m1) & (!m0 | st.flight[rs][0].out) & (!m1 | st.flight[rs][1].out)))
    & exists l: load_t do !st.load[l].issued | st.load[l].busy endexists
  ==>
  var o: state_rec;
      l: load_t;
      e: entry_t;
      w: window_t;
      s: slot_t;
      free_e: count_t;
      free_s: count_t;
      used: count_t;
      found: boolean;
      hit: boolean;
      sent: boolean;
      releasing: array [entry_t] of array [window_t] of boolean;
      arriving: array [entry_t] of array [window_t] of sectors_t;
      newly: array [load_t] of array [entry_t] of array [window_t] of boolean;
      view: window_rec;
      fresh: sectors_t;
      waits: boolean;
      writes: boolean;
  begin
    o := st;

    for e2: entry_t do
      for w2: window_t do
        releasing[e2][w2] := false;
        for k: sector_t do arriving[e2][w2][k] := false; endfor;
        for l2: load_t do newly[l2][e2][w2] := false; endfor;
      endfor;
    endfor;

    -- arrival: line buffer write and scoreboard update
    if o.ret.valid then
      s := o.ret.slot;
      assert !o.slot[s].free "return to a free slot";
      e := o.slot[s].entry;
      w := o.slot[s].window;
      assert o.entry[e].valid & o.entry[e].win[w].held & o.entry[e].win[w].slot = s
        "return to a slot that its window does not hold";
      for k: sector_t do
        if o.ret.sectors[k] then
          assert o.entry[e].win[w].requested[k] & !o.entry[e].win[w].arrived[k]
            "return for a sector not outstanding";
          st.entry[e].win[w].arrived[k] := true;
          st.slot[s].data[k] := o.ret.data[k];
          arriving[e][w][k] := true;
        endif;
      endfor;
      for l2: load_t do
        if any(o.load[l2].need[e][w]) then
          waits := false;
          for k: sector_t do
            if o.load[l2].need[e][w][k] & !st.entry[e].win[w].arrived[k] then waits := true; endif;
          endfor;
          if !waits & exists k: sector_t do o.load[l2].need[e][w][k] & arriving[e][w][k] endexists then
            newly[l2][e][w] := true;
          endif;
        endif;
      endfor;
    endif;

    -- task send: line buffer read, scoreboard clear, window release
    if o.select.valid then
      l := o.select.load;
      e := o.select.entry;
      w := o.select.window;
      assert o.entry[e].valid & o.entry[e].win[w].held "task for a window not held";
      s := o.entry[e].win[w].slot;
      st.merge.valid := true;
      st.merge.load := l;
      st.merge.entry := e;
      st.merge.window := w;
      for k: sector_t do
        if o.load[l].need[e][w][k] then
          assert o.entry[e].win[w].arrived[k] "task before its sectors arrived";
          st.merge.data[k] := o.slot[s].data[k];
        else
          undefine st.merge.data[k];
        endif;
        st.load[l].need[e][w][k] := false;
      endfor;
      if !exists l2: load_t do l2 != l & any(o.load[l2].need[e][w]) endexists then
        releasing[e][w] := true;
        assert !any(o.slot[s].unsent) "window released with a request unsent";
        assert !o.flight[s][0].out & !o.flight[s][1].out "window released with a return outstanding";
        assert !any(arriving[e][w]) "window released in the cycle of an arrival";
        clear_slot(st.slot[s]);
        if RELEASE_CLEARS then
          clear_window(st.entry[e].win[w]);
        else
          st.entry[e].win[w].held := false;
          undefine st.entry[e].win[w].slot;
        endif;
      endif;
    else
      clear_task(st.merge);
    endif;

    -- track: CAM lookup one cycle after the broadcast
    if o.track.valid then
      l := o.track.load;
      hit := false;
      for e2: entry_t do
        if o.entry[e2].valid & o.entry[e2].line = o.track.line then
          assert !hit "two entries hold one line";
          hit := true;
          e := e2;
        endif;
      endfor;
      if !hit then
        found := false;
        for e2: entry_t do
          if !found & !o.entry[e2].valid then
            found := true;
            e := e2;
          endif;
        endfor;
        assert found "no line entry after reservation";
        st.entry[e].valid := true;
        st.entry[e].line := o.track.line;
      endif;

      for w2: window_t do
        if any(o.track.sectors[w2]) then
          -- A window released in this cycle looks idle to the hit and is requested again.
          view := o.entry[e].win[w2];
          if releasing[e][w2] & RELEASE_CLEARS then clear_window(view); endif;
          if releasing[e][w2] & !RELEASE_CLEARS then
            view.held := false;
            undefine view.slot;
          endif;
          if ARRIVAL_BYPASS & view.held then
            for k: sector_t do
              view.arrived[k] := view.arrived[k] | arriving[e][w2][k];
            endfor;
          endif;
          for k: sector_t do
            fresh[k] := o.track.sectors[w2][k] & !view.requested[k];
          endfor;

          if !view.held & any(fresh) then
            found := false;
            for s2: slot_t do
              if !found & o.slot[s2].free & st.slot[s2].free then
                found := true;
                s := s2;
              endif;
            endfor;
            assert found "no window slot after reservation";
            st.slot[s].free := false;
            st.slot[s].entry := e;
            st.slot[s].window := w2;
            st.entry[e].win[w2].held := true;
            st.entry[e].win[w2].slot := s;
            view.held := true;
            view.slot := s;
          endif;

          waits := false;
          for k: sector_t do
            if fresh[k] then
              st.entry[e].win[w2].requested[k] := true;
              st.slot[view.slot].unsent[k] := true;
            endif;
            if o.track.sectors[w2][k] then
              st.load[l].need[e][w2][k] := true;
              if !view.arrived[k] then waits := true; endif;
            endif;
          endfor;
          if !waits & view.held then
            if HIT_TASK_QUEUED then
              st.load[l].ready[e][w2] := true;
            else
              newly[l][e][w2] := true;
            endif;
          endif;
        endif;
      endfor;

      for i: lane_t do
        if o.track.lanes[i] then st.load[l].lane[i].tracked := e; endif;
      endfor;
      st.meta1.valid := true;
      st.meta1.load := l;
      st.meta1.entry := e;
      st.meta1.lanes := o.track.lanes;
    else
      clear_meta(st.meta1);
    endif;

    -- entry release, kept by a hit in the same cycle
    for e2: entry_t do
      if HIT_KEEPS_ENTRY then
        if st.entry[e2].valid & !st.entry[e2].win[0].held & !st.entry[e2].win[1].held then
          clear_entry(st.entry[e2]);
        endif;
      else
        if o.entry[e2].valid & (releasing[e2][0] | releasing[e2][1])
           & (releasing[e2][0] | !o.entry[e2].win[0].held)
           & (releasing[e2][1] | !o.entry[e2].win[1].held) then
          clear_entry(st.entry[e2]);
        endif;
      endif;
    endfor;

    -- task select: queued tasks and those made ready by this cycle's arrival
    found := false;
    for l2: load_t do
      for e2: entry_t do
        for w2: window_t do
          if o.load[l2].ready[e2][w2] | newly[l2][e2][w2] then
            if !found then
              found := true;
              st.select.valid := true;
              st.select.load := l2;
              st.select.entry := e2;
              st.select.window := w2;
              st.load[l2].ready[e2][w2] := false;
            else
              st.load[l2].ready[e2][w2] := true;
            endif;
          endif;
        endfor;
      endfor;
    endfor;
    if !found then clear_task(st.select); endif;

    -- partition merge of the task sent last cycle
    if o.merge.valid then
      l := o.merge.load;
      e := o.merge.entry;
      w := o.merge.window;
      for i: lane_t do
        if o.load[l].lane[i].active & !o.load[l].lane[i].merged[w]
           & in_window(o.load[l].lane[i].shape, w)
           & !isundefined(o.load[l].lane[i].tracked) & o.load[l].lane[i].tracked = e then
          assert o.load[l].lane[i].pending[w] & o.load[l].lane[i].meta = e
            "task read the metadata row before its leader's write";
        endif;
        if PENDING_GUARD then
          writes := o.load[l].lane[i].pending[w] & o.load[l].lane[i].meta = e;
        else
          writes := o.load[l].lane[i].active & !isundefined(o.load[l].lane[i].meta)
                    & o.load[l].lane[i].meta = e & in_window(o.load[l].lane[i].shape, w);
        endif;
        if writes then
          assert !o.load[l].lane[i].merged[w] "lane merged twice";
          for k: sector_t do
            if touches(o.load[l].lane[i].shape, w, k) then
              assert o.merge.data[k] = o.load[l].lane[i].line "merge of another line's data";
            endif;
          endfor;
          st.load[l].lane[i].merged[w] := true;
          st.load[l].lane[i].pending[w] := false;
        endif;
      endfor;
    endif;

    -- metadata write, two cycles after the track
    if o.meta2.valid then
      for i: lane_t do
        if o.meta2.lanes[i] then
          st.load[o.meta2.load].lane[i].meta := o.meta2.entry;
          for w2: window_t do
            if in_window(o.load[o.meta2.load].lane[i].shape, w2) then
              st.load[o.meta2.load].lane[i].pending[w2] := true;
            endif;
          endfor;
        endif;
      endfor;
    endif;
    st.meta2 := o.meta1;

    -- leader loop: broadcast and match, or pick in the cycle after
    if o.lead.valid then
      l := o.current;
      st.track.valid := true;
      st.track.load := l;
      st.track.line := o.lead.line;
      for w2: window_t do
        for k: sector_t do st.track.sectors[w2][k] := false; endfor;
      endfor;
      for i: lane_t do
        st.track.lanes[i] := o.load[l].lane[i].active & !o.load[l].lane[i].served
                             & o.load[l].lane[i].line = o.lead.line;
        if st.track.lanes[i] then
          st.load[l].lane[i].served := true;
          for w2: window_t do
            for k: sector_t do
              if touches(o.load[l].lane[i].shape, w2, k) then st.track.sectors[w2][k] := true; endif;
            endfor;
          endfor;
        endif;
      endfor;
      st.lead.valid := false;
      undefine st.lead.line;
    else
      clear_track(st.track);
      if o.has_current then
        l := o.current;
        if exists i: lane_t do o.load[l].lane[i].active & !o.load[l].lane[i].served endexists then
          free_e := 0;
          used := 0;
          for e2: entry_t do
            if o.entry[e2].valid then used := used + 1; else free_e := free_e + 1; endif;
          endfor;
          free_s := 0;
          for s2: slot_t do
            if o.slot[s2].free then free_s := free_s + 1; endif;
          endfor;
          if RESERVE_TRACK & o.track.valid then
            if free_e >= 1 then free_e := free_e - 1; endif;
            if free_s >= 2 then free_s := free_s - 2; else free_s := 0; endif;
            used := used + 1;
          endif;
          if free_e >= 1 & free_s >= 2 & used + 1 <= o.cap then
            found := false;
            for i: lane_t do
              if !found & o.load[l].lane[i].active & !o.load[l].lane[i].served then
                found := true;
                st.lead.valid := true;
                st.lead.line := o.load[l].lane[i].line;
              endif;
            endfor;
          endif;
        else
          st.load[l].coalesced := true;
          st.has_current := false;
          undefine st.current;
        endif;
      endif;
    endif;

    -- requests: lowest slot with unsent sectors while a credit is held
    sent := false;
    if o.credits > 0 then
      for s2: slot_t do
        if !sent & !o.slot[s2].free & any(o.slot[s2].unsent) then
          sent := true;
          for k: sector_t do
            if o.slot[s2].unsent[k] then
              assert !o.flight[s2][k].out "second request for an outstanding sector";
              st.flight[s2][k].out := true;
              st.flight[s2][k].line := o.entry[o.slot[s2].entry].line;
              st.slot[s2].unsent[k] := false;
            endif;
          endfor;
        endif;
      endfor;
    endif;
    st.credits := o.credits + (credit ? 1 : 0) - (sent ? 1 : 0);

    -- return at the pins, into the sector register
    if rv then
      st.ret.valid := true;
      st.ret.slot := rs;
      st.ret.sectors[0] := m0;
      st.ret.sectors[1] := m1;
      for k: sector_t do
        if st.ret.sectors[k] then
          st.ret.data[k] := o.flight[rs][k].line;
          st.flight[rs][k].out := false;
          undefine st.flight[rs][k].line;
        else
          undefine st.ret.data[k];
        endif;
      endfor;
    else
      clear_return(st.ret);
    endif;

    -- writeback of a load with nothing left in flight
    for l2: load_t do
      if o.load[l2].busy & o.load[l2].coalesced
         & !(o.track.valid & o.track.load = l2)
         & !(o.meta1.valid & o.meta1.load = l2) & !(o.meta2.valid & o.meta2.load = l2)
         & !(o.select.valid & o.select.load = l2) & !(o.merge.valid & o.merge.load = l2)
         & forall e2: entry_t do forall w2: window_t do
             !any(o.load[l2].need[e2][w2]) & !o.load[l2].ready[e2][w2]
           endforall endforall then
        for i: lane_t do
          if o.load[l2].lane[i].active then
            for w2: window_t do
              assert !in_window(o.load[l2].lane[i].shape, w2) | o.load[l2].lane[i].merged[w2]
                "writeback of a lane not merged";
            endfor;
          endif;
        endfor;
        clear_load(st.load[l2]);
      endif;
    endfor;
  end;
end;

-- The finished state flips a bit so that it is the one stuttering state that is not a hang.
rule "finished"
  forall l: load_t do st.load[l].issued & !st.load[l].busy endforall
==>
begin
  st.finished := !st.finished;
end;

-- ownership
invariant "a held slot belongs to exactly the window that names it"
  forall s: slot_t do
    st.slot[s].free
    | (st.entry[st.slot[s].entry].valid
       & st.entry[st.slot[s].entry].win[st.slot[s].window].held
       & st.entry[st.slot[s].entry].win[st.slot[s].window].slot = s)
  endforall;

invariant "a held window names a slot that points back"
  forall e: entry_t do forall w: window_t do
    !st.entry[e].win[w].held
    | (st.entry[e].valid & !st.slot[st.entry[e].win[w].slot].free
       & st.slot[st.entry[e].win[w].slot].entry = e & st.slot[st.entry[e].win[w].slot].window = w)
  endforall endforall;

invariant "one entry a line"
  forall a: entry_t do forall b: entry_t do
    a = b | !st.entry[a].valid | !st.entry[b].valid | st.entry[a].line != st.entry[b].line
  endforall endforall;

invariant "in-flight lines within the cap"
  isundefined(st.cap) | lines_in_flight() <= st.cap;

-- data
invariant "arrived data belongs to the entry's line"
  forall e: entry_t do forall w: window_t do forall k: sector_t do
    !st.entry[e].win[w].held | !st.entry[e].win[w].arrived[k]
    | st.slot[st.entry[e].win[w].slot].data[k] = st.entry[e].line
  endforall endforall endforall;

-- order: work waiting on a window keeps its entry and slot
invariant "scoreboard needs name a held and requested window"
  forall l: load_t do forall e: entry_t do forall w: window_t do
    !any(st.load[l].need[e][w])
    | (st.entry[e].valid & st.entry[e].win[w].held
       & forall k: sector_t do !st.load[l].need[e][w][k] | st.entry[e].win[w].requested[k] endforall)
  endforall endforall endforall;

-- The window is released when its last task is sent, a cycle before the partitions merge it.
invariant "a pending lane is tracked by its entry"
  forall l: load_t do forall i: lane_t do forall w: window_t do
    !st.load[l].lane[i].pending[w]
    | (st.merge.valid & st.merge.load = l & st.merge.entry = st.load[l].lane[i].meta
       & st.merge.window = w)
    | (st.entry[st.load[l].lane[i].meta].valid
       & st.entry[st.load[l].lane[i].meta].line = st.load[l].lane[i].line)
  endforall endforall endforall;

-- Fabric FIFO pair and its reset crossing, core_clk and fab_clk cycle by cycle

const
  -- 0: each side clears its halves while it is closed and acknowledges with
  --    its combinational close, as first drawn
  -- 1: as 0, with registered acknowledgements and write halves that wait for
  --    the read side to close
  -- 2: four-phase request and acknowledge in both directions
  SCHEME : 2;

  -- which resets may pulse again after power-up
  CORE_RESETS : true;
  FABRIC_RESETS : true;

  -- a reset synchronizer holds its output for at least two edges of its clock
  RESET_EDGES : 2;

  DEPTH : 2;
  RING : 2;
  OUTSTANDING : 2;
  TAGS : 4;

  -- fab_clk runs at half of core_clk, so exactly two core edges fall between
  -- fabric edges. The phase is free, which the synchronizers' choice covers.
  CORE_PER_FAB : 2;

  -- fab_clk edges after a core reset asserts in which a new request may still
  -- be taken and then dropped
  DROP_WINDOW : 6;

type
  ptr_t : 0..3;
  slot_t : 0..DEPTH-1;
  tag_t : 0..TAGS-1;
  fate_t : enum { LIVE, MAYDROP, ORPHAN };
  phase_t : enum { IDLE, REQ, REL };

  entry_t : record
    full : boolean;
    tag : tag_t;
    fate : fate_t;
  end;

  bit_sync_t : record
    q : boolean;
    fresh : boolean;
  end;

  ptr_sync_t : record
    q : ptr_t;
    prev : ptr_t;
    fresh : boolean;
  end;

var
  -- core_clk domain
  c_own : boolean;
  c_own_edges : 0..RESET_EDGES;
  c_wait : boolean;
  c_flush : boolean;
  c_closed : boolean;
  c_phase : phase_t;
  c_echo : boolean;
  c_fab_rst : bit_sync_t;
  c_fab_ack : bit_sync_t;
  req_rptr : ptr_t;
  req_wptr_c : ptr_sync_t;
  rsp_wptr : ptr_t;
  rsp_rptr_c : ptr_sync_t;
  rsp_mem : array [slot_t] of entry_t;
  ring_count : 0..RING;
  ring : array [0..RING-1] of entry_t;

  -- fab_clk domain
  f_own : boolean;
  f_own_edges : 0..RESET_EDGES;
  f_wait : boolean;
  f_closed : boolean;
  f_phase : phase_t;
  f_ack : boolean;
  f_core_close : bit_sync_t;
  f_echo : bit_sync_t;
  req_wptr : ptr_t;
  req_rptr_f : ptr_sync_t;
  rsp_rptr : ptr_t;
  rsp_wptr_f : ptr_sync_t;
  req_mem : array [slot_t] of entry_t;

  -- fabric master and its outstanding requests, oldest first
  master_count : 0..OUTSTANDING;
  master_tag : array [0..OUTSTANDING-1] of tag_t;
  master_fate : array [0..OUTSTANDING-1] of fate_t;
  master_issued : array [0..OUTSTANDING-1] of boolean;

  core_edges : 0..CORE_PER_FAB;
  since_core_reset : 0..DROP_WINDOW;

-- Gray pointers of a two-entry FIFO

function to_bin(g : ptr_t) : ptr_t;
begin
  if g < 2 then
    return g;
  end;
  return 5 - g;
end;

function ptr_next(g : ptr_t) : ptr_t;
begin
  return to_bin((to_bin(g) + 1) % 4);
end;

function ptr_slot(g : ptr_t) : slot_t;
begin
  return to_bin(g) % DEPTH;
end;

function used(w : ptr_t; r : ptr_t) : ptr_t;
begin
  return (to_bin(w) + 4 - to_bin(r)) % 4;
end;

function bit(v : ptr_t; i : 0..1) : 0..1;
begin
  if i = 0 then
    return v % 2;
  end;
  return v / 2;
end;

-- A synchronizer takes its input one or two edges late. Where the input changed
-- since the last edge, each bit of that last change may resolve to its value
-- before the change. A Gray step moves one bit, a clear can move both.

function keep_ok(s : ptr_sync_t; source : ptr_t; keep : ptr_t) : boolean;
begin
  if keep = 0 then
    return true;
  end;
  return s.fresh
       & forall i : 0..1 do bit(keep, i) = 0 | bit(s.prev, i) != bit(source, i) end;
end;

function bit_keep_ok(s : bit_sync_t; source : boolean; keep : boolean) : boolean;
begin
  return !keep | (s.fresh & s.q != source);
end;

function sampled(s : ptr_sync_t; source : ptr_t; keep : ptr_t) : ptr_t;
var v : ptr_t;
begin
  v := 0;
  for i : 0..1 do
    if bit(keep, i) = 1 then
      v := v + bit(s.prev, i) * (i + 1);
    else
      v := v + bit(source, i) * (i + 1);
    end;
  end;
  return v;
end;

procedure moved(var s : ptr_sync_t; old : ptr_t; now : ptr_t);
begin
  if now != old then
    s.prev := old;
    s.fresh := true;
  end;
end;

procedure flipped(var s : bit_sync_t; old : boolean; now : boolean);
begin
  if now != old then
    s.fresh := true;
  end;
end;

-- core side controls

function core_trigger() : boolean;
begin
  return c_own | c_fab_rst.q | c_flush;
end;

function core_close() : boolean;
begin
  if SCHEME = 2 then
    return core_trigger() | c_phase != IDLE;
  end;
  return c_own | c_wait | c_fab_rst.q | c_flush;
end;

-- what the fabric side synchronizes as the core's close
function core_to_fab() : boolean;
begin
  if SCHEME = 0 then
    return core_close();
  elsif SCHEME = 1 then
    return c_closed;
  end;
  return c_phase = REQ;
end;

-- the core may clear its halves only once the fabric side is seen closed
function core_clear() : boolean;
begin
  if SCHEME = 0 then
    return core_close();
  end;
  return core_close() & c_fab_ack.q;
end;

-- fabric side controls

function fab_close() : boolean;
begin
  -- Under the four-phase scheme the fabric side stays closed until its
  -- acknowledgement has dropped, so the core has stopped clearing before a new
  -- request can land.
  if SCHEME = 2 then
    return f_own | f_phase != IDLE | f_core_close.q | f_ack;
  end;
  return f_own | f_wait | f_core_close.q;
end;

function fab_to_core_rst() : boolean;
begin
  if SCHEME = 2 then
    return f_phase = REQ;
  end;
  return f_own | f_wait;
end;

function fab_to_core_ack() : boolean;
begin
  if SCHEME = 0 then
    return fab_close();
  elsif SCHEME = 1 then
    return f_closed;
  end;
  return f_ack;
end;

function fab_clear() : boolean;
begin
  if SCHEME = 0 then
    return fab_close();
  end;
  return fab_close() & f_core_close.q;
end;

-- checker bookkeeping

procedure take_entry(var e : entry_t);
begin
  e.full := false;
  undefine e.tag;
  undefine e.fate;
end;

-- A read half that clears its pointer can never reach what it held.
procedure drop_entry(var e : entry_t);
begin
  if e.full then
    assert e.fate != LIVE "a live request was dropped";
  end;
  take_entry(e);
end;

procedure doom(fate : fate_t);
begin
  for i : slot_t do
    if req_mem[i].full & req_mem[i].fate != ORPHAN then
      req_mem[i].fate := fate;
    end;
    if rsp_mem[i].full & rsp_mem[i].fate != ORPHAN then
      rsp_mem[i].fate := fate;
    end;
  end;
  for i : 0..RING-1 do
    if i < ring_count & ring[i].fate != ORPHAN then
      ring[i].fate := fate;
    end;
  end;
  for i : 0..OUTSTANDING-1 do
    if i < master_count then
      master_fate[i] := MAYDROP;
    end;
  end;
end;

procedure master_forget(first : 0..OUTSTANDING);
var count : 0..OUTSTANDING;
begin
  count := master_count - first;
  for i : 0..OUTSTANDING-1 do
    if i < count then
      master_tag[i] := master_tag[i + first];
      master_fate[i] := master_fate[i + first];
      master_issued[i] := master_issued[i + first];
    else
      undefine master_tag[i];
      undefine master_fate[i];
      undefine master_issued[i];
    end;
  end;
  master_count := count;
end;

-- A request leaves the FIFO in the order the master sent it. Older requests
-- still waiting may be passed only if a reset may have dropped them.
procedure check_issue(e : entry_t);
var found : 0..OUTSTANDING;
begin
  if e.fate != ORPHAN then
    found := 0;
    while found < master_count
          & (master_issued[found] | master_tag[found] != e.tag) do
      if !master_issued[found] then
        assert master_fate[found] = MAYDROP "request executed out of order";
      end;
      found := found + 1;
    end;
    assert found < master_count "request executed that the master did not send";
    master_issued[found] := true;
  end;
end;

function machine_empty() : boolean;
begin
  return ring_count = 0
       & forall i : slot_t do !req_mem[i].full & !rsp_mem[i].full end;
end;

-- Tags count requests back from the newest, which always has tag 0, so that
-- states differing only in absolute tag values are one state.
procedure age_tags();
begin
  for i : slot_t do
    if req_mem[i].full then
      req_mem[i].tag := (req_mem[i].tag + 1) % TAGS;
    end;
    if rsp_mem[i].full then
      rsp_mem[i].tag := (rsp_mem[i].tag + 1) % TAGS;
    end;
  end;
  for i : 0..RING-1 do
    if i < ring_count then
      ring[i].tag := (ring[i].tag + 1) % TAGS;
    end;
  end;
  for i : 0..OUTSTANDING-1 do
    if i < master_count then
      master_tag[i] := (master_tag[i] + 1) % TAGS;
    end;
  end;
end;

procedure ring_pop();
begin
  for i : 0..RING-2 do
    ring[i] := ring[i + 1];
  end;
  undefine ring[RING-1];
  ring_count := ring_count - 1;
end;

procedure clear_bit_sync(var s : bit_sync_t);
begin
  s.q := false;
  s.fresh := false;
end;

procedure clear_ptr_sync(var s : ptr_sync_t);
begin
  s.q := 0;
  undefine s.prev;
  s.fresh := false;
end;

-- Both resets are asserted at power-up. The handshake flops start anywhere.
ruleset core_start : phase_t; fab_start : phase_t do
startstate "power-up"
begin
  c_own := true;
  c_own_edges := 0;
  c_wait := false;
  c_flush := false;
  c_closed := false;
  c_phase := IDLE;
  c_echo := false;
  clear_bit_sync(c_fab_rst);
  clear_bit_sync(c_fab_ack);
  req_rptr := 0;
  clear_ptr_sync(req_wptr_c);
  rsp_wptr := 0;
  clear_ptr_sync(rsp_rptr_c);
  ring_count := 0;
  undefine ring;
  undefine rsp_mem;
  undefine req_mem;
  for i : slot_t do
    rsp_mem[i].full := false;
    req_mem[i].full := false;
  end;

  f_own := true;
  f_own_edges := 0;
  f_wait := false;
  f_closed := false;
  f_phase := IDLE;
  f_ack := false;
  clear_bit_sync(f_core_close);
  clear_bit_sync(f_echo);
  req_wptr := 0;
  clear_ptr_sync(req_rptr_f);
  rsp_rptr := 0;
  clear_ptr_sync(rsp_wptr_f);

  if SCHEME = 2 then
    c_phase := core_start;
    f_phase := fab_start;
  end;

  master_count := 0;
  undefine master_tag;
  undefine master_fate;
  undefine master_issued;

  core_edges := 0;
  since_core_reset := 0;
end;
end;

-- core_clk edge

ruleset own_next : boolean;
        pop : boolean;
        retire : boolean;
        keep_rst : boolean;
        keep_ack : boolean;
        keep_wptr : ptr_t;
        keep_rptr : ptr_t do
rule "core_clk edge"
  core_edges < CORE_PER_FAB
  & (!own_next | c_own)
  & (own_next | !c_own | c_own_edges = RESET_EDGES)
  & bit_keep_ok(c_fab_rst, fab_to_core_rst(), keep_rst)
  & bit_keep_ok(c_fab_ack, fab_to_core_ack(), keep_ack)
  & keep_ok(req_wptr_c, req_wptr, keep_wptr)
  & keep_ok(rsp_rptr_c, rsp_rptr, keep_rptr)
  & (!pop | (!core_close() & req_wptr_c.q != req_rptr & ring_count < RING))
  & (!retire | ring_count > 0)
==>
var
  close : boolean;
  wipe : boolean;
  old_to_fab : boolean;
  old_req_rptr : ptr_t;
  old_rsp_wptr : ptr_t;
  e : entry_t;
  slot : slot_t;
begin
  close := core_close();
  wipe := core_clear();
  old_to_fab := core_to_fab();
  old_req_rptr := req_rptr;
  old_rsp_wptr := rsp_wptr;

  -- retire before the ring is refilled
  if retire then
    if c_flush then
      drop_entry(ring[0]);
      ring_pop();
    elsif !close & used(rsp_wptr, rsp_rptr_c.q) < DEPTH then
      slot := ptr_slot(rsp_wptr);
      if rsp_mem[slot].full then
        assert rsp_mem[slot].fate != LIVE "response FIFO entry overwritten";
      end;
      rsp_mem[slot] := ring[0];
      ring_pop();
      rsp_wptr := ptr_next(rsp_wptr);
    end;
  end;

  -- request FIFO read half
  if wipe then
    req_rptr := 0;
    clear_ptr_sync(req_wptr_c);
    for i : slot_t do
      drop_entry(req_mem[i]);
    end;
  else
    if pop then
      slot := ptr_slot(req_rptr);
      assert req_mem[slot].full "request FIFO read an entry that was not written (replay)";
      e := req_mem[slot];
      check_issue(e);
      take_entry(req_mem[slot]);
      ring[ring_count] := e;
      ring_count := ring_count + 1;
      req_rptr := ptr_next(req_rptr);
    end;
    req_wptr_c.q := sampled(req_wptr_c, req_wptr, keep_wptr);
    req_wptr_c.fresh := false;
    undefine req_wptr_c.prev;
  end;

  -- response FIFO write half
  if wipe then
    rsp_wptr := 0;
    clear_ptr_sync(rsp_rptr_c);
  else
    rsp_rptr_c.q := sampled(rsp_rptr_c, rsp_rptr, keep_rptr);
    rsp_rptr_c.fresh := false;
    undefine rsp_rptr_c.prev;
  end;

  -- reset handshake
  if c_own then
    for i : 0..RING-1 do
      if i < ring_count then
        drop_entry(ring[i]);
      end;
    end;
    undefine ring;
    ring_count := 0;
  end;
  if SCHEME = 2 then
    switch c_phase
    case IDLE:
      if core_trigger() then
        c_phase := REQ;
      end;
    case REQ:
      if c_fab_ack.q & !core_trigger() then
        c_phase := REL;
      end;
    case REL:
      if !c_fab_ack.q then
        c_phase := IDLE;
      end;
    end;
    c_echo := c_fab_rst.q;
  else
    c_wait := c_own | (c_wait & !c_fab_ack.q);
  end;
  c_flush := !c_own & (c_fab_rst.q | (c_flush & ring_count > 0));
  if !keep_rst then
    c_fab_rst.q := fab_to_core_rst();
  end;
  c_fab_rst.fresh := false;
  if !keep_ack then
    c_fab_ack.q := fab_to_core_ack();
  end;
  c_fab_ack.fresh := false;

  c_own := own_next;
  if c_own & c_own_edges < RESET_EDGES then
    c_own_edges := c_own_edges + 1;
  elsif !c_own then
    c_own_edges := 0;
  end;
  if SCHEME = 1 then
    c_closed := close;
  end;

  -- tell the fabric side's synchronizers what moved
  flipped(f_core_close, old_to_fab, core_to_fab());
  moved(req_rptr_f, old_req_rptr, req_rptr);
  moved(rsp_wptr_f, old_rsp_wptr, rsp_wptr);

  core_edges := core_edges + 1;
end;
end;

-- fab_clk edge

ruleset own_next : boolean;
        accept : boolean;
        take : boolean;
        keep_close : boolean;
        keep_echo : boolean;
        keep_rptr : ptr_t;
        keep_wptr : ptr_t do
rule "fab_clk edge"
  core_edges = CORE_PER_FAB
  & (!own_next | f_own)
  & (own_next | !f_own | f_own_edges = RESET_EDGES)
  & bit_keep_ok(f_core_close, core_to_fab(), keep_close)
  & bit_keep_ok(f_echo, c_echo, keep_echo)
  & keep_ok(req_rptr_f, req_rptr, keep_rptr)
  & keep_ok(rsp_wptr_f, rsp_wptr, keep_wptr)
  & (!accept | (!fab_close() & used(req_wptr, req_rptr_f.q) < DEPTH
                & master_count < OUTSTANDING))
  & (!take | (!fab_close() & rsp_wptr_f.q != rsp_rptr))
==>
var
  close : boolean;
  wipe : boolean;
  old_rst : boolean;
  old_ack : boolean;
  old_req_wptr : ptr_t;
  old_rsp_rptr : ptr_t;
  e : entry_t;
  slot : slot_t;
  found : 0..OUTSTANDING;
begin
  close := fab_close();
  wipe := fab_clear();
  old_rst := fab_to_core_rst();
  old_ack := fab_to_core_ack();
  old_req_wptr := req_wptr;
  old_rsp_rptr := rsp_rptr;

  -- request FIFO write half
  if wipe then
    req_wptr := 0;
    clear_ptr_sync(req_rptr_f);
  elsif !close then
    if accept then
      age_tags();
      slot := ptr_slot(req_wptr);
      if req_mem[slot].full then
        assert req_mem[slot].fate != LIVE "request FIFO entry overwritten";
      end;
      req_mem[slot].full := true;
      req_mem[slot].tag := 0;
      -- The fabric side cannot see a core reset for a few edges, so a request
      -- taken that soon after one may be dropped.
      if since_core_reset < DROP_WINDOW then
        req_mem[slot].fate := MAYDROP;
      else
        req_mem[slot].fate := LIVE;
      end;
      master_tag[master_count] := 0;
      master_fate[master_count] := req_mem[slot].fate;
      master_issued[master_count] := false;
      master_count := master_count + 1;
      req_wptr := ptr_next(req_wptr);
    end;
    req_rptr_f.q := sampled(req_rptr_f, req_rptr, keep_rptr);
    req_rptr_f.fresh := false;
    undefine req_rptr_f.prev;
  end;

  -- response FIFO read half
  if wipe then
    rsp_rptr := 0;
    clear_ptr_sync(rsp_wptr_f);
    for i : slot_t do
      drop_entry(rsp_mem[i]);
    end;
  elsif !close then
    if take then
      slot := ptr_slot(rsp_rptr);
      assert rsp_mem[slot].full "response FIFO presented an entry that was not written (stale response)";
      e := rsp_mem[slot];
      assert e.fate != ORPHAN "response of a request made before the fabric reset";
      found := 0;
      while found < master_count & master_tag[found] != e.tag do
        assert master_fate[found] = MAYDROP "response skipped a live request";
        found := found + 1;
      end;
      assert found < master_count "response matches no outstanding request";
      master_forget(found + 1);
      take_entry(rsp_mem[slot]);
      rsp_rptr := ptr_next(rsp_rptr);
    end;
    rsp_wptr_f.q := sampled(rsp_wptr_f, rsp_wptr, keep_wptr);
    rsp_wptr_f.fresh := false;
    undefine rsp_wptr_f.prev;
  end;

  -- reset handshake
  if SCHEME = 2 then
    switch f_phase
    case IDLE:
      if f_own then
        f_phase := REQ;
      end;
    case REQ:
      if f_echo.q & !f_own then
        f_phase := REL;
      end;
    case REL:
      if !f_echo.q then
        f_phase := IDLE;
      end;
    end;
    f_ack := f_core_close.q;
  else
    f_wait := f_own | (f_wait & !f_core_close.q);
  end;
  if SCHEME = 1 then
    f_closed := close;
  end;
  if !keep_close then
    f_core_close.q := core_to_fab();
  end;
  f_core_close.fresh := false;
  if !keep_echo then
    f_echo.q := c_echo;
  end;
  f_echo.fresh := false;

  f_own := own_next;
  if f_own & f_own_edges < RESET_EDGES then
    f_own_edges := f_own_edges + 1;
  elsif !f_own then
    f_own_edges := 0;
  end;

  -- tell the core side's synchronizers what moved
  flipped(c_fab_rst, old_rst, fab_to_core_rst());
  flipped(c_fab_ack, old_ack, fab_to_core_ack());
  moved(req_wptr_c, old_req_wptr, req_wptr);
  moved(rsp_rptr_c, old_rsp_rptr, rsp_rptr);

  core_edges := 0;
  if since_core_reset < DROP_WINDOW then
    since_core_reset := since_core_reset + 1;
  end;
end;
end;

-- Resets assert at any time and release on an edge of their own clock.

rule "core reset asserts"
  CORE_RESETS & !c_own
==>
var old_to_fab : boolean;
begin
  old_to_fab := core_to_fab();
  doom(MAYDROP);
  since_core_reset := 0;
  c_own := true;
  flipped(f_core_close, old_to_fab, core_to_fab());
end;

rule "fabric reset asserts"
  FABRIC_RESETS & !f_own
==>
var
  old_rst : boolean;
  old_ack : boolean;
begin
  old_rst := fab_to_core_rst();
  old_ack := fab_to_core_ack();
  doom(ORPHAN);
  master_forget(master_count);
  f_own := true;
  flipped(c_fab_rst, old_rst, fab_to_core_rst());
  flipped(c_fab_ack, old_ack, fab_to_core_ack());
end;

-- The master never learns which requests a core reset dropped. Once nothing is
-- left in flight, we let it give them up so that traffic can go on.
rule "master gives up dropped requests"
  master_count > 0 & master_fate[0] = MAYDROP & machine_empty()
==>
begin
  master_forget(1);
end;

invariant "request FIFO count within its depth"
  core_close() | fab_close() | used(req_wptr, req_rptr_f.q) <= DEPTH;

invariant "response FIFO count within its depth"
  core_close() | fab_close() | used(rsp_wptr, rsp_rptr_c.q) <= DEPTH;

liveness "both sides can reopen and drain"
  master_count = 0 & machine_empty() & !core_close() & !fab_close();

cover "request executed after a fabric reset asserted"
  f_own & !c_fab_rst.q & ring_count > 0;

cover "fabric takes a request while the core is in reset"
  c_own & !fab_close() & req_mem[0].full;

cover "flush discards a response"
  c_flush & ring_count > 0;

cover "response waits while the core reset is seen"
  f_core_close.q & rsp_mem[0].full;

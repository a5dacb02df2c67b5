-- One port and its NoC node over the link, with the fabric port beside it

const
  -- A flit's parity also covers the sender's count of flits sent before it
  -- on its VC, so a flit that follows a loss fails parity.
  SEQ_PARITY : true;

  -- Credits granted once by each receiver after its release instead of
  -- starting full.
  ONE_TIME_GRANT : false;

  -- NoC and fabric requests share one reorder ring that retires in issue order.
  SHARED_RING : false;

  -- A fabric request reserves its response FIFO slot when it issues.
  SLOT_AT_ISSUE : false;

  VC0_DEPTH : 2;
  VC1_DEPTH : 3;
  MAX_DEPTH : 4;
  COUNT : 16;
  -- The link has been running before the start state, so its counts wrap.
  START_COUNT : 14;

  NOC_RING : 2;
  FAB_RING : 2;
  FAB_FIFO : 1;

  NOC_WRITES : 1;
  NOC_READS : 1;
  FAB_WRITES : 1;
  FAB_READS : 1;
  REQUESTS : NOC_WRITES + NOC_READS + FAB_WRITES + FAB_READS;

  DAMAGED_WORDS : 1;
  CORE_RESETS : 1;
  FABRIC_RESETS : 1;

  -- steps from a side's own release to its first flit, and the largest gap
  -- between the two releases
  FIRST_FLIT : 2;
  RELEASE_SKEW : 1;

type
  side_t : 0..1;
  vc_t : 0..1;
  count_t : 0..COUNT-1;
  req_t : 0..REQUESTS-1;
  val_t : 0..REQUESTS;
  slot_t : 0..MAX_DEPTH-1;
  kind_t : enum { HDR, DAT, MARK };
  state_t : enum { UNSENT, SENT, ISSUED, ANSWERED, GONE };

  entry_t : record
    kind : kind_t;
    id : req_t;
    val : val_t;
    err : boolean;
    lost : 1..MAX_DEPTH;
  end;

  fifo_t : record
    n : 0..MAX_DEPTH;
    e : array [slot_t] of entry_t;
  end;

  side_state_t : record
    up : boolean;
    age : 0..FIRST_FLIT;
    sent : array [vc_t] of count_t;
    seen_free : array [vc_t] of count_t;
    stored : array [vc_t] of count_t;
    freed : array [vc_t] of count_t;
    rx : array [vc_t] of fifo_t;
    granted : array [vc_t] of boolean;
    grant_due : boolean;
  end;

  ring_entry_t : record
    id : req_t;
    val : val_t;
    err : boolean;
    discard : boolean;
  end;

  ring_t : record
    n : 0..NOC_RING + FAB_RING;
    e : array [0..NOC_RING + FAB_RING - 1] of ring_entry_t;
  end;

  req_state_t : record
    st : state_t;
    damaged : boolean;
    rsp_lost : boolean;
    left : boolean;
    floor : 0..REQUESTS;
    exec : 0..REQUESTS;
    order : 0..REQUESTS;
  end;

var
  link : array [side_t] of side_state_t;
  skew : 0..RELEASE_SKEW;

  -- node request sender
  node_write_open : boolean;

  -- port
  cfg_ready : boolean;
  noc_ring : ring_t;
  fab_ring : ring_t;
  tx_busy : boolean;
  tx_hdr_sent : boolean;
  tx_id : req_t;
  tx_val : val_t;
  tx_err : boolean;
  fab_closed : boolean;
  fab_reserved : 0..FAB_FIFO;

  -- fabric port FIFOs
  fab_req : array [0..FAB_FIFO-1] of req_t;
  fab_req_n : 0..FAB_FIFO;
  fab_rsp : array [0..FAB_FIFO-1] of ring_entry_t;
  fab_rsp_n : 0..FAB_FIFO;
  fab_stalled : boolean;

  -- checker
  req : array [req_t] of req_state_t;
  mem : val_t;
  writes_done : 0..REQUESTS;
  issued : 0..REQUESTS;
  damage_left : 0..DAMAGED_WORDS;
  core_resets_left : 0..CORE_RESETS;
  fabric_resets_left : 0..FABRIC_RESETS;

-- request map

const
  PORT : 0;
  NODE : 1;
  INIT : REQUESTS;

function is_noc(r : req_t) : boolean;
begin
  return r < NOC_WRITES + NOC_READS;
end;

function is_write(r : req_t) : boolean;
begin
  return r < NOC_WRITES
       | (r >= NOC_WRITES + NOC_READS & r < NOC_WRITES + NOC_READS + FAB_WRITES);
end;

-- the NoC source of a request is its VC, the fabric port is a third source
function same_source(a : req_t; b : req_t) : boolean;
begin
  return is_noc(a) = is_noc(b) & is_write(a) = is_write(b) | !is_noc(a) & !is_noc(b);
end;

function depth(vc : vc_t) : 1..MAX_DEPTH;
begin
  if vc = 0 then
    return VC0_DEPTH;
  end;
  return VC1_DEPTH;
end;

function diff(a : count_t; b : count_t) : count_t;
begin
  return (a + COUNT - b) % COUNT;
end;

function credit_ok(s : side_t; vc : vc_t) : boolean;
begin
  if ONE_TIME_GRANT & !link[s].granted[vc] then
    return false;
  end;
  return diff(link[s].sent[vc], link[s].seen_free[vc]) < depth(vc);
end;

-- the peer's credit fields, taken from every sound word
procedure take_credits(s : side_t; grant : boolean);
begin
  for vc : vc_t do
    link[s].seen_free[vc] := link[1 - s].freed[vc];
    if grant then
      link[s].granted[vc] := true;
    end;
  end;
end;

procedure fifo_push(var f : fifo_t; e : entry_t; vc : vc_t);
begin
  assert f.n < depth(vc) "receive FIFO overrun";
  f.e[f.n] := e;
  f.n := f.n + 1;
end;

procedure fifo_pop(var f : fifo_t);
begin
  for i : slot_t do
    if i + 1 < f.n then
      f.e[i] := f.e[i + 1];
    else
      undefine f.e[i];
    end;
  end;
  f.n := f.n - 1;
end;

procedure fifo_clear(var f : fifo_t);
begin
  undefine f.e;
  f.n := 0;
end;

-- A flit that does not arrive takes its request or response with it.
procedure flit_lost(s : side_t; e : entry_t);
begin
  if s = NODE then
    req[e.id].damaged := true;
  else
    req[e.id].rsp_lost := true;
  end;
end;


procedure ring_pop(var q : ring_t);
begin
  for i : 0..NOC_RING + FAB_RING - 2 do
    if i + 1 < q.n then
      q.e[i] := q.e[i + 1];
    else
      undefine q.e[i];
    end;
  end;
  undefine q.e[NOC_RING + FAB_RING - 1];
  q.n := q.n - 1;
end;

function noc_room() : boolean;
begin
  if SHARED_RING then
    return noc_ring.n < NOC_RING + FAB_RING;
  end;
  return noc_ring.n < NOC_RING;
end;

function fab_room() : boolean;
begin
  if SHARED_RING then
    return noc_ring.n < NOC_RING + FAB_RING;
  end;
  return fab_ring.n < FAB_RING;
end;

-- bank access, which happens when a request issues

procedure execute(r : req_t; var e : ring_entry_t);
begin
  for other : req_t do
    if other < r & same_source(other, r) then
      assert req[other].st != SENT | req[other].damaged
             "requests of one source executed out of order";
    end;
  end;
  if is_write(r) then
    mem := r;
    writes_done := writes_done + 1;
    req[r].exec := writes_done;
  else
    e.val := mem;
  end;
end;

procedure issue(r : req_t; err : boolean; var q : ring_t);
var e : ring_entry_t;
begin
  assert req[r].st = SENT "request issued twice";
  undefine e;
  e.id := r;
  e.err := err;
  e.discard := false;
  if !err then
    execute(r, e);
  end;
  req[r].st := ISSUED;
  issued := issued + 1;
  req[r].order := issued;
  q.e[q.n] := e;
  q.n := q.n + 1;
end;

-- checks made where a master takes its response

function exec_of(v : val_t) : 0..REQUESTS;
begin
  if v = INIT then
    return 0;
  end;
  return req[v].exec;
end;

procedure answer(r : req_t; err : boolean; val : val_t);
begin
  assert req[r].st = ISSUED "response for a request that is not outstanding";
  assert err = req[r].damaged "response status does not match what the link did";
  -- The node reads its VCs apart, so at the node order holds per VC only.
  for other : req_t do
    if is_noc(other) = is_noc(r) & is_write(other) = is_write(r) | !is_noc(r) & !is_noc(other) then
      if req[other].st = ISSUED & req[other].order < req[r].order then
        assert req[other].rsp_lost "responses out of issue order";
      end;
    end;
  end;
  if !is_write(r) & !err then
    assert exec_of(val) >= req[r].floor "read returned data older than an acknowledged write";
  end;
  req[r].st := ANSWERED;
end;

-- The floor of a read is the newest write whose response any master has seen.
function acked_floor() : 0..REQUESTS;
var f : 0..REQUESTS;
begin
  f := 0;
  for w : req_t do
    if is_write(w) & req[w].st = ANSWERED & req[w].exec > f then
      f := req[w].exec;
    end;
  end;
  return f;
end;

procedure send_request(r : req_t);
begin
  req[r].st := SENT;
  if !is_write(r) then
    req[r].floor := acked_floor();
  end;
end;

-- next flit each sender has for a VC

function node_next(vc : vc_t) : 0..REQUESTS;
var r : 0..REQUESTS;
begin
  -- a VC1 write sends its header, then its one data flit
  if vc = 1 & node_write_open then
    for w : req_t do
      if is_noc(w) & is_write(w) & req[w].st != UNSENT then
        r := w;
      end;
    end;
    return r;
  end;
  for x : req_t do
    if is_noc(x) & is_write(x) = (vc = 1) & req[x].st = UNSENT then
      return x;
    end;
  end;
  return REQUESTS;
end;

function port_vc() : vc_t;
begin
  if is_write(tx_id) then
    return 1;
  end;
  return 0;
end;

function has_flit(s : side_t; vc : vc_t) : boolean;
begin
  if s = NODE then
    return node_next(vc) < REQUESTS;
  end;
  return tx_busy & port_vc() = vc;
end;

-- flits whose loss the far end has not yet seen, or credits not yet returned
function link_pending() : boolean;
begin
  return exists s : side_t do exists vc : vc_t do
    link[s].sent[vc] != link[1 - s].stored[vc]
    | link[s].sent[vc] != link[s].seen_free[vc] end end;
end;

function noc_quiet() : boolean;
begin
  return !tx_busy & !node_write_open & !link_pending()
       & noc_ring.n = 0
       & forall s : side_t do forall vc : vc_t do link[s].rx[vc].n = 0 end end
       & forall r : req_t do !is_noc(r) | req[r].st != UNSENT end;
end;

function fab_quiet() : boolean;
begin
  return fab_req_n = 0 & fab_rsp_n = 0 & fab_ring.n = 0 & !fab_closed
       & (!SHARED_RING | noc_ring.n = 0)
       & forall r : req_t do is_noc(r) | req[r].st != UNSENT end;
end;

startstate "link in use"
begin
  undefine link;
  for s : side_t do
    link[s].up := true;
    link[s].age := FIRST_FLIT;
    link[s].grant_due := false;
    for vc : vc_t do
      link[s].sent[vc] := START_COUNT;
      link[s].seen_free[vc] := START_COUNT;
      link[s].stored[vc] := START_COUNT;
      link[s].freed[vc] := START_COUNT;
      fifo_clear(link[s].rx[vc]);
      link[s].granted[vc] := true;
    end;
  end;
  skew := 0;
  node_write_open := false;

  cfg_ready := true;
  undefine noc_ring;
  noc_ring.n := 0;
  undefine fab_ring;
  fab_ring.n := 0;
  tx_busy := false;
  tx_hdr_sent := false;
  undefine tx_id;
  undefine tx_val;
  undefine tx_err;
  fab_closed := false;
  fab_reserved := 0;

  undefine fab_req;
  fab_req_n := 0;
  undefine fab_rsp;
  fab_rsp_n := 0;
  fab_stalled := false;

  undefine req;
  for r : req_t do
    req[r].st := UNSENT;
    req[r].damaged := false;
    req[r].rsp_lost := false;
    req[r].left := false;
    req[r].exec := 0;
    req[r].order := 0;
  end;
  mem := INIT;
  writes_done := 0;
  issued := 0;
  damage_left := DAMAGED_WORDS;
  core_resets_left := CORE_RESETS;
  fabric_resets_left := FABRIC_RESETS;
end;

-- link words

ruleset s : side_t; vc : vc_t; damage : boolean do
rule "send flit"
  link[s].up & link[s].age = FIRST_FLIT
  & has_flit(s, vc) & credit_ok(s, vc)
  & (!damage | damage_left > 0)
==>
var
  e : entry_t;
  r : 0..REQUESTS;
  peer : side_t;
  seq : count_t;
  grant : boolean;
begin
  peer := 1 - s;
  seq := link[s].sent[vc];
  grant := link[s].grant_due;
  undefine e;

  -- the flit itself
  if s = NODE then
    r := node_next(vc);
    e.id := r;
    if vc = 1 & node_write_open then
      e.kind := DAT;
      e.val := r;
      node_write_open := false;
    else
      e.kind := HDR;
      send_request(r);
      if vc = 1 then
        node_write_open := true;
      end;
    end;
  else
    e.id := tx_id;
    if tx_hdr_sent then
      e.kind := DAT;
      e.val := tx_val;
      tx_busy := false;
      tx_hdr_sent := false;
      undefine tx_id;
      undefine tx_val;
      undefine tx_err;
    else
      e.kind := HDR;
      e.err := tx_err;
      for other : req_t do
        if is_noc(other) & req[other].st = ISSUED & req[other].order < req[tx_id].order then
          assert req[other].left "response left the port out of issue order";
        end;
      end;
      req[tx_id].left := true;
      if tx_err | is_write(tx_id) then
        tx_busy := false;
        undefine tx_id;
        undefine tx_val;
        undefine tx_err;
      else
        tx_hdr_sent := true;
      end;
    end;
  end;
  link[s].sent[vc] := (link[s].sent[vc] + 1) % COUNT;
  link[s].grant_due := false;

  -- the receiving side
  if damage then
    damage_left := damage_left - 1;
    flit_lost(s, e);
  elsif !link[peer].up then
    flit_lost(s, e);
  elsif SEQ_PARITY & seq != link[peer].stored[vc] then
    flit_lost(s, e);
  else
    take_credits(peer, grant);
    fifo_push(link[peer].rx[vc], e, vc);
    link[peer].stored[vc] := (link[peer].stored[vc] + 1) % COUNT;
  end;
end;
end;

ruleset s : side_t; damage : boolean do
rule "send idle word"
  (!damage | damage_left > 0)
==>
var
  peer : side_t;
  lost : count_t;
  e : entry_t;
  sent : array [vc_t] of count_t;
  grant : boolean;
begin
  peer := 1 - s;
  if link[s].up then
    sent := link[s].sent;
    grant := link[s].grant_due;
    link[s].grant_due := false;
  else
    -- a side in reset sends all zeros
    for vc : vc_t do
      sent[vc] := 0;
    end;
    grant := false;
  end;

  if damage then
    damage_left := damage_left - 1;
  elsif link[peer].up then
    if link[s].up then
      take_credits(peer, grant);
    else
      for vc : vc_t do
        link[peer].seen_free[vc] := 0;
      end;
    end;
    for vc : vc_t do
      lost := diff(sent[vc], link[peer].stored[vc]);
      if lost > 0 then
        assert lost <= depth(vc) "idle word shows more lost flits than fit";
        undefine e;
        e.kind := MARK;
        e.lost := lost;
        fifo_push(link[peer].rx[vc], e, vc);
        link[peer].stored[vc] := sent[vc];
      end;
    end;
  end;
end;
end;

-- port unpacker

procedure port_free(vc : vc_t; n : 1..MAX_DEPTH);
begin
  link[PORT].freed[vc] := (link[PORT].freed[vc] + n) % COUNT;
end;

rule "unpack VC0"
  link[PORT].up & cfg_ready & link[PORT].rx[0].n > 0
  & (link[PORT].rx[0].e[0].kind != HDR | noc_room())
==>
var e : entry_t;
begin
  e := link[PORT].rx[0].e[0];
  fifo_pop(link[PORT].rx[0]);
  switch e.kind
  case HDR:
    assert !is_write(e.id) "write header on VC0";
    issue(e.id, false, noc_ring);
    port_free(0, 1);
  case DAT:
    error "data flit on VC0";
  case MARK:
    port_free(0, e.lost);
  end;
end;

rule "unpack VC1"
  link[PORT].up & cfg_ready & link[PORT].rx[1].n > 0
  & (link[PORT].rx[1].e[0].kind != HDR | (link[PORT].rx[1].n > 1 & noc_room()))
==>
var
  e : entry_t;
  d : entry_t;
begin
  e := link[PORT].rx[1].e[0];
  fifo_pop(link[PORT].rx[1]);
  switch e.kind
  case HDR:
    assert is_write(e.id) "read header on VC1";
    d := link[PORT].rx[1].e[0];
    if d.kind = DAT then
      assert d.id = e.id "write executed with the data of another packet";
      fifo_pop(link[PORT].rx[1]);
      issue(e.id, false, noc_ring);
      port_free(1, 2);
    else
      -- a marker or a header where the data flit belongs breaks the write
      issue(e.id, true, noc_ring);
      port_free(1, 1);
    end;
  case DAT:
    port_free(1, 1);
  case MARK:
    port_free(1, e.lost);
  end;
end;

-- port retirement

rule "retire NoC response"
  link[PORT].up & !tx_busy & noc_ring.n > 0 & is_noc(noc_ring.e[0].id)
==>
begin
  tx_busy := true;
  tx_hdr_sent := false;
  tx_id := noc_ring.e[0].id;
  tx_err := noc_ring.e[0].err;
  if !is_write(tx_id) & !tx_err then
    tx_val := noc_ring.e[0].val;
  end;
  ring_pop(noc_ring);
end;

procedure fabric_retire(var q : ring_t);
begin
  if q.e[0].discard then
    req[q.e[0].id].rsp_lost := true;
  else
    assert fab_rsp_n < FAB_FIFO "fabric response FIFO overrun";
    fab_rsp[fab_rsp_n] := q.e[0];
    fab_rsp_n := fab_rsp_n + 1;
    if SLOT_AT_ISSUE then
      fab_reserved := fab_reserved - 1;
    end;
  end;
  ring_pop(q);
end;

rule "retire fabric response"
  link[PORT].up & fab_ring.n > 0
  & (fab_ring.e[0].discard | SLOT_AT_ISSUE | fab_rsp_n < FAB_FIFO)
==>
begin
  fabric_retire(fab_ring);
end;

rule "retire fabric response from the shared ring"
  SHARED_RING & link[PORT].up & noc_ring.n > 0 & !is_noc(noc_ring.e[0].id)
  & (noc_ring.e[0].discard | SLOT_AT_ISSUE | fab_rsp_n < FAB_FIFO)
==>
begin
  fabric_retire(noc_ring);
end;

-- node response consumer

procedure node_free(vc : vc_t; n : 1..MAX_DEPTH);
begin
  link[NODE].freed[vc] := (link[NODE].freed[vc] + n) % COUNT;
end;

rule "node takes VC0"
  link[NODE].up & link[NODE].rx[0].n > 0
  & (link[NODE].rx[0].e[0].kind != HDR | link[NODE].rx[0].e[0].err
     | link[NODE].rx[0].n > 1)
==>
var
  e : entry_t;
  d : entry_t;
begin
  e := link[NODE].rx[0].e[0];
  fifo_pop(link[NODE].rx[0]);
  switch e.kind
  case HDR:
    assert !is_write(e.id) "acknowledgement on VC0";
    if e.err then
      answer(e.id, true, INIT);
      node_free(0, 1);
    else
      d := link[NODE].rx[0].e[0];
      if d.kind = DAT then
        assert d.id = e.id "read response completed with the data of another packet";
        fifo_pop(link[NODE].rx[0]);
        answer(e.id, false, d.val);
        node_free(0, 2);
      else
        -- the data flit was lost, so the node drops the response
        assert req[e.id].rsp_lost "read response broken without a lost flit";
        node_free(0, 1);
      end;
    end;
  case DAT:
    node_free(0, 1);
  case MARK:
    node_free(0, e.lost);
  end;
end;

rule "node takes VC1"
  link[NODE].up & link[NODE].rx[1].n > 0
==>
var e : entry_t;
begin
  e := link[NODE].rx[1].e[0];
  fifo_pop(link[NODE].rx[1]);
  switch e.kind
  case HDR:
    assert is_write(e.id) "read response on VC1";
    answer(e.id, e.err, INIT);
    node_free(1, 1);
  case DAT:
    error "data flit on VC1 toward the node";
  case MARK:
    node_free(1, e.lost);
  end;
end;

-- fabric port

rule "fabric master sends"
  !fab_closed & fab_req_n < FAB_FIFO
  & exists r : req_t do !is_noc(r) & req[r].st = UNSENT end
==>
var r : 0..REQUESTS;
begin
  r := REQUESTS;
  for x : req_t do
    if r = REQUESTS & !is_noc(x) & req[x].st = UNSENT then
      r := x;
    end;
  end;
  send_request(r);
  fab_req[fab_req_n] := r;
  fab_req_n := fab_req_n + 1;
end;

rule "fabric request issues"
  link[PORT].up & cfg_ready & !fab_closed & fab_req_n > 0 & fab_room()
  & (!SLOT_AT_ISSUE | fab_rsp_n + fab_reserved < FAB_FIFO)
==>
var r : req_t;
begin
  r := fab_req[0];
  for i : 0..FAB_FIFO-1 do
    if i + 1 < fab_req_n then
      fab_req[i] := fab_req[i + 1];
    else
      undefine fab_req[i];
    end;
  end;
  fab_req_n := fab_req_n - 1;
  if SLOT_AT_ISSUE then
    fab_reserved := fab_reserved + 1;
  end;
  if SHARED_RING then
    issue(r, false, noc_ring);
  else
    issue(r, false, fab_ring);
  end;
end;

rule "fabric master takes a response"
  !fab_closed & !fab_stalled & fab_rsp_n > 0
==>
begin
  answer(fab_rsp[0].id, false, fab_rsp[0].val);
  for i : 0..FAB_FIFO-1 do
    if i + 1 < fab_rsp_n then
      fab_rsp[i] := fab_rsp[i + 1];
    else
      undefine fab_rsp[i];
    end;
  end;
  fab_rsp_n := fab_rsp_n - 1;
end;

-- The master may stop taking responses for good. The NoC side must still
-- finish its work.
rule "fabric master stops taking responses"
  !fab_stalled & FAB_WRITES + FAB_READS > 0
==>
begin
  fab_stalled := true;
end;

-- resets

procedure give_up(noc : boolean);
begin
  for r : req_t do
    if is_noc(r) = noc & (req[r].st = SENT | req[r].st = ISSUED) then
      req[r].st := GONE;
    end;
  end;
end;

procedure mark_discard(var q : ring_t);
begin
  for i : 0..NOC_RING + FAB_RING - 1 do
    if i < q.n then
      if !is_noc(q.e[i].id) then
        q.e[i].discard := true;
      end;
    end;
  end;
end;

rule "core reset"
  core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;

  -- both link ends share the reset and restart their counts
  for s : side_t do
    link[s].up := false;
    link[s].age := 0;
    link[s].grant_due := false;
    for vc : vc_t do
      link[s].sent[vc] := 0;
      link[s].stored[vc] := 0;
      link[s].freed[vc] := 0;
      fifo_clear(link[s].rx[vc]);
      link[s].seen_free[vc] := 0;
      link[s].granted[vc] := !ONE_TIME_GRANT;
    end;
  end;
  skew := 0;
  node_write_open := false;

  -- everything in flight on the core side goes, without a response
  cfg_ready := false;
  undefine noc_ring;
  noc_ring.n := 0;
  undefine fab_ring;
  fab_ring.n := 0;
  tx_busy := false;
  tx_hdr_sent := false;
  undefine tx_id;
  undefine tx_val;
  undefine tx_err;
  undefine fab_req;
  fab_req_n := 0;
  undefine fab_rsp;
  fab_rsp_n := 0;
  fab_reserved := 0;
  fab_closed := false;
  give_up(true);
  give_up(false);
end;

ruleset s : side_t do
rule "link end leaves reset"
  !link[s].up
==>
begin
  link[s].up := true;
  link[s].age := 0;
  link[s].grant_due := ONE_TIME_GRANT;
end;
end;

-- One step of time after a release. The later end must leave reset within
-- RELEASE_SKEW steps of the earlier one.
rule "time step"
  exists s : side_t do link[s].up & link[s].age < FIRST_FLIT end
  & (skew < RELEASE_SKEW | forall s : side_t do link[s].up end)
==>
begin
  for s : side_t do
    if link[s].up & link[s].age < FIRST_FLIT then
      link[s].age := link[s].age + 1;
    end;
  end;
  if exists s : side_t do !link[s].up end then
    skew := skew + 1;
  else
    skew := 0;
  end;
end;

rule "configuration loaded"
  !cfg_ready & link[PORT].up
==>
begin
  cfg_ready := true;
end;

rule "fabric reset"
  fabric_resets_left > 0
==>
begin
  fabric_resets_left := fabric_resets_left - 1;
  give_up(false);
  undefine fab_req;
  fab_req_n := 0;
  undefine fab_rsp;
  fab_rsp_n := 0;
  fab_reserved := 0;
  if SHARED_RING then
    mark_discard(noc_ring);
  else
    mark_discard(fab_ring);
  end;
  fab_closed := true;
  cfg_ready := false;
end;

rule "fabric port reopens"
  fab_closed
  & forall i : 0..NOC_RING + FAB_RING - 1 do
      (i >= fab_ring.n | !fab_ring.e[i].discard)
      & (i >= noc_ring.n | !noc_ring.e[i].discard) end
==>
begin
  fab_closed := false;
end;

-- properties

invariant "credits never exceed the receive FIFO depth"
  forall s : side_t do forall vc : vc_t do
    diff(link[s].sent[vc], link[s].seen_free[vc]) <= depth(vc) end end;

invariant "every NoC request answered once the link is quiet"
  noc_quiet() ->
    forall r : req_t do !is_noc(r) | req[r].st != SENT & req[r].st != ISSUED
      | req[r].damaged | req[r].rsp_lost end;

invariant "every fabric request answered once the fabric port is quiet"
  fab_quiet() & !fab_stalled ->
    forall r : req_t do is_noc(r) | req[r].st != SENT & req[r].st != ISSUED
      | req[r].rsp_lost end;

liveness "work can always drain"
  noc_quiet() & (fab_stalled | fab_quiet());

cover "loss marker reaches the unpacker"
  DAMAGED_WORDS = 0 | link[PORT].rx[1].n > 0 & link[PORT].rx[1].e[0].kind = MARK;

cover "broken write answered"
  DAMAGED_WORDS = 0
  | exists r : req_t do is_write(r) & is_noc(r) & req[r].damaged & req[r].st = ANSWERED end;

cover "one link end out of reset before the other"
  CORE_RESETS = 0 | exists s : side_t do link[s].up & !link[1 - s].up end;

cover "read sees a write acknowledged before it was sent"
  exists r : req_t do !is_write(r) & req[r].st = ANSWERED & req[r].floor > 0 end;

cover "fabric stalled while NoC requests are in flight"
  FAB_WRITES + FAB_READS = 0
  | fab_stalled & fab_rsp_n > 0 & exists r : req_t do is_noc(r) & req[r].st = ISSUED end;

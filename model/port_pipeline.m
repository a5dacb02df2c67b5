-- Port pipeline, crossbar and banks, core_clk cycle by cycle

const
  -- The local arbiter passes over a source whose reorder ring is full. Set
  -- false for strict turns between NoC and fabric.
  SKIP_FULL_SOURCE : true;

  NOC_RING : 2;
  FAB_RING : 1;
  FAB_FIFO : 1;

  -- port 0 may take two grants in a row at a bank, port 1 one
  WEIGHT0 : 1;
  WEIGHT1 : 0;

  -- Beats of the three sources, in order. Port 0 has a NoC and a fabric
  -- source, port 1 a NoC source. Bank 0 is the address they share.
  BEATS : 8;
  WRITES : 3;

type
  port_t : 0..1;
  bank_t : 0..1;
  src_t : 0..2;
  beat_t : 0..BEATS-1;
  val_t : 0..WRITES;
  noc_tag_t : 0..NOC_RING-1;
  state_t : enum { FREE, WAIT, DONE };

  reg_t : record
    valid : boolean;
    beat : beat_t;
    tag : noc_tag_t;
    used : boolean;
  end;

  rob_entry_t : record
    state : state_t;
    beat : beat_t;
    data : val_t;
  end;

  rob_t : record
    head : noc_tag_t;
    count : 0..NOC_RING;
    e : array [noc_tag_t] of rob_entry_t;
  end;

  rsp_t : record
    valid : boolean;
    port : port_t;
    tag : noc_tag_t;
    fab : boolean;
    beat : beat_t;
    data : val_t;
  end;

  beat_state_t : record
    issued : boolean;
    granted : boolean;
    must_see : array [beat_t] of boolean;
    filled : boolean;
    accessed : boolean;
    retired : boolean;
    exec : 0..WRITES;
  end;

var
  -- sources
  next_beat : array [src_t] of 0..BEATS;
  offered : array [src_t] of boolean;
  last_src : boolean;

  -- port partitions
  arb : array [port_t] of reg_t;
  arb_fab : array [port_t] of boolean;
  xfer : array [port_t] of reg_t;
  xfer_fab : array [port_t] of boolean;
  noc_rob : array [port_t] of rob_t;
  fab_rob : rob_t;
  edge : array [port_t] of rsp_t;
  fab_fifo : 0..FAB_FIFO;
  fab_stalled : boolean;

  -- top
  grant_reg : array [bank_t] of rsp_t;
  sram_out : array [bank_t] of rsp_t;
  first : array [bank_t] of port_t;
  run : array [bank_t] of 0..1;
  mem : array [bank_t] of val_t;

  -- checker
  beat : array [beat_t] of beat_state_t;
  writes_done : 0..WRITES;


-- beat table
--   0 port 0 NoC    write bank 0, value 1
--   1 port 0 NoC    read  bank 0
--   2 port 0 NoC    read  bank 1
--   3 port 0 fabric read  bank 0
--   4 port 0 fabric write bank 1, value 2
--   5 port 0 fabric read  bank 1
--   6 port 1 NoC    write bank 0, value 3
--   7 port 1 NoC    read  bank 0

function first_beat(s : src_t) : beat_t;
begin
  switch s
  case 0: return 0;
  case 1: return 3;
  else return 6;
  end;
end;

function last_beat(s : src_t) : 0..BEATS;
begin
  switch s
  case 0: return 3;
  case 1: return 6;
  else return 8;
  end;
end;

function src_of(b : beat_t) : src_t;
begin
  if b < 3 then
    return 0;
  elsif b < 6 then
    return 1;
  end;
  return 2;
end;

function port_of(b : beat_t) : port_t;
begin
  if b < 6 then
    return 0;
  end;
  return 1;
end;

function is_fab(b : beat_t) : boolean;
begin
  return src_of(b) = 1;
end;

function is_write(b : beat_t) : boolean;
begin
  return b = 0 | b = 4 | b = 6;
end;

function bank_of(b : beat_t) : bank_t;
begin
  if b = 2 | b = 4 | b = 5 then
    return 1;
  end;
  return 0;
end;

function value_of(b : beat_t) : val_t;
begin
  switch b
  case 0: return 1;
  case 4: return 2;
  else return 3;
  end;
end;

function weight(p : port_t) : 0..1;
begin
  if p = 0 then
    return WEIGHT0;
  end;
  return WEIGHT1;
end;

-- reorder rings, allocated at issue

function rob_room(p : port_t; fab : boolean) : boolean;
begin
  if fab then
    return fab_rob.count < FAB_RING;
  end;
  return noc_rob[p].count < NOC_RING;
end;

procedure rob_alloc(var q : rob_t; size : 1..NOC_RING; b : beat_t; var tag : noc_tag_t);
begin
  tag := (q.head + q.count) % size;
  assert q.e[tag].state = FREE "reorder entry allocated twice";
  q.e[tag].state := WAIT;
  q.e[tag].beat := b;
  q.count := q.count + 1;
end;

procedure rob_fill(var q : rob_t; size : 1..NOC_RING; tag : noc_tag_t; b : beat_t;
                   data : val_t);
begin
  assert q.e[tag].state = WAIT & q.e[tag].beat = b "read data filled the wrong reorder entry";
  -- fills come back in ring order, so the tag only picks the ring and entry
  for i : noc_tag_t do
    if i < (tag + size - q.head) % size then
      assert q.e[(q.head + i) % size].state != WAIT
             | is_write(q.e[(q.head + i) % size].beat)
             "read data returned out of issue order";
    end;
  end;
  beat[b].filled := true;
  q.e[tag].state := DONE;
  q.e[tag].data := data;
end;

procedure rob_retire(var q : rob_t; size : 1..NOC_RING);
var b : beat_t;
begin
  b := q.e[q.head].beat;
  for other : beat_t do
    if src_of(other) = src_of(b) & other < b then
      assert beat[other].retired "response retired out of issue order";
    end;
  end;
  if is_write(b) then
    assert beat[b].granted "write acknowledged before its bank granted it";
  end;
  beat[b].retired := true;
  q.e[q.head].state := FREE;
  undefine q.e[q.head].beat;
  undefine q.e[q.head].data;
  q.head := (q.head + 1) % size;
  q.count := q.count - 1;
end;

function head_done(q : rob_t) : boolean;
begin
  return q.count > 0 & q.e[q.head].state = DONE;
end;

-- the local arbiter offers one source per cycle, NoC and fabric taking turns

function pick(p : port_t) : 0..3;
var noc_ok : boolean; fab_ok : boolean;
begin
  if p = 1 then
    if offered[2] & rob_room(1, false) then
      return 2;
    end;
    return 3;
  end;
  noc_ok := offered[0] & rob_room(0, false);
  fab_ok := offered[1] & rob_room(0, true);
  if !SKIP_FULL_SOURCE then
    if last_src & offered[0] & !noc_ok | !last_src & offered[1] & !fab_ok then
      return 3;
    end;
  end;
  if noc_ok & (!fab_ok | last_src) then
    return 0;
  elsif fab_ok then
    return 1;
  end;
  return 3;
end;

procedure load_arb(p : port_t);
var s : 0..3; b : beat_t; tag : noc_tag_t;
begin
  s := pick(p);
  if s = 3 then
    arb[p].valid := false;
    undefine arb[p].beat;
    undefine arb[p].tag;
    undefine arb[p].used;
    arb_fab[p] := false;
  else
    b := next_beat[s];
    if s = 1 then
      rob_alloc(fab_rob, FAB_RING, b, tag);
    else
      rob_alloc(noc_rob[p], NOC_RING, b, tag);
    end;
    arb[p].valid := true;
    arb[p].beat := b;
    arb[p].tag := tag;
    arb[p].used := false;
    arb_fab[p] := s = 1;
    beat[b].issued := true;
    for w : beat_t do
      beat[b].must_see[w] := !is_write(b) & is_write(w) & bank_of(w) = bank_of(b)
                             & beat[w].retired;
    end;
    next_beat[s] := next_beat[s] + 1;
    offered[s] := false;
    if p = 0 then
      last_src := s = 1;
    end;
  end;
end;

startstate "idle"
begin
  for s : src_t do
    next_beat[s] := first_beat(s);
    offered[s] := false;
  end;
  last_src := false;
  undefine arb;
  undefine xfer;
  undefine noc_rob;
  undefine fab_rob;
  undefine edge;
  for p : port_t do
    arb[p].valid := false;
    arb_fab[p] := false;
    xfer[p].valid := false;
    xfer_fab[p] := false;
    noc_rob[p].head := 0;
    noc_rob[p].count := 0;
    for t : noc_tag_t do
      noc_rob[p].e[t].state := FREE;
    end;
    edge[p].valid := false;
  end;
  fab_rob.head := 0;
  fab_rob.count := 0;
  for t : noc_tag_t do
    fab_rob.e[t].state := FREE;
  end;
  fab_fifo := 0;
  fab_stalled := false;
  undefine grant_reg;
  undefine sram_out;
  for k : bank_t do
    grant_reg[k].valid := false;
    sram_out[k].valid := false;
    first[k] := 0;
    run[k] := 0;
    mem[k] := 0;
  end;
  undefine beat;
  for b : beat_t do
    beat[b].issued := false;
    beat[b].accessed := false;
    beat[b].retired := false;
    beat[b].exec := 0;
    beat[b].filled := false;
    beat[b].granted := false;
  end;
  writes_done := 0;
end;

-- one core_clk cycle

ruleset offer0 : boolean; offer1 : boolean; offer2 : boolean;
        tx0 : boolean; tx1 : boolean; take : boolean do
rule "core_clk cycle"
  (!offer0 | !offered[0] & next_beat[0] < last_beat(0))
  & (!offer1 | !offered[1] & next_beat[1] < last_beat(1))
  & (!offer2 | !offered[2] & next_beat[2] < last_beat(2))
  & (!tx0 | head_done(noc_rob[0]))
  -- port 1 always has transmit credit, so only port 0 backs up its ring
  & (tx1 = head_done(noc_rob[1]))
  & (!take | fab_fifo > 0 & !fab_stalled)
==>
var
  granted : array [port_t] of boolean;
  new_grant : array [bank_t] of rsp_t;
  new_sram : array [bank_t] of rsp_t;
  new_edge : array [port_t] of rsp_t;
  fab_retire : boolean;
  g : port_t;
  x : reg_t;
  b : beat_t;
  r : 0..2;
begin
  fab_retire := head_done(fab_rob) & fab_fifo < FAB_FIFO;

  -- bank arbiters grant in the same cycle
  for p : port_t do
    granted[p] := false;
  end;
  for k : bank_t do
    undefine new_grant[k];
    new_grant[k].valid := false;
    g := first[k];
    if !(arb[g].valid & bank_of(arb[g].beat) = k) then
      g := 1 - g;
    end;
    if arb[g].valid & bank_of(arb[g].beat) = k then
      granted[g] := true;
      beat[arb[g].beat].granted := true;
      new_grant[k].valid := true;
      new_grant[k].port := g;
      if g = first[k] then
        r := run[k] + 1;
      else
        r := 1;
      end;
      if r > weight(g) then
        first[k] := 1 - g;
        run[k] := 0;
      else
        first[k] := g;
        run[k] := r;
      end;
    end;
  end;

  -- banks take the transfer register of the port granted last cycle
  for k : bank_t do
    undefine new_sram[k];
    new_sram[k].valid := false;
    if grant_reg[k].valid then
      g := grant_reg[k].port;
      x := xfer[g];
      assert x.valid & !x.used & bank_of(x.beat) = k
             "bank took a transfer register that does not hold its beat";
      xfer[g].used := true;
      b := x.beat;
      for other : beat_t do
        if src_of(other) = src_of(b) & other < b & bank_of(other) = k then
          assert beat[other].accessed "beats of one source reached a bank out of order";
        end;
      end;
      -- a read must see every write to its bank acknowledged before it issued
      if !is_write(b) then
        for w : beat_t do
          if beat[b].must_see[w] then
            assert beat[w].accessed "read overtook a write acknowledged before it";
          end;
        end;
      end;
      beat[b].accessed := true;
      if is_write(b) then
        mem[k] := value_of(b);
        writes_done := writes_done + 1;
        beat[b].exec := writes_done;
      else
        new_sram[k].valid := true;
        new_sram[k].port := g;
        new_sram[k].tag := x.tag;
        new_sram[k].fab := xfer_fab[g];
        new_sram[k].beat := b;
        new_sram[k].data := mem[k];
      end;
    end;
  end;

  -- read data: SRAM output, then the partition edge, then the reorder entry
  for p : port_t do
    undefine new_edge[p];
    new_edge[p].valid := false;
    for k : bank_t do
      if sram_out[k].valid & sram_out[k].port = p then
        assert !new_edge[p].valid "two banks returned data to one port";
        new_edge[p] := sram_out[k];
      end;
    end;
    if edge[p].valid then
      if edge[p].fab then
        rob_fill(fab_rob, FAB_RING, edge[p].tag, edge[p].beat, edge[p].data);
      else
        rob_fill(noc_rob[p], NOC_RING, edge[p].tag, edge[p].beat, edge[p].data);
      end;
    end;
  end;

  -- a write acknowledgement is complete once its beat is granted
  for p : port_t do
    if granted[p] & is_write(arb[p].beat) then
      if arb_fab[p] then
        fab_rob.e[arb[p].tag].state := DONE;
      else
        noc_rob[p].e[arb[p].tag].state := DONE;
      end;
    end;
  end;

  -- in-order retirement, where the fabric claims its FIFO slot
  if tx0 then
    rob_retire(noc_rob[0], NOC_RING);
  end;
  if tx1 then
    rob_retire(noc_rob[1], NOC_RING);
  end;
  if take then
    fab_fifo := fab_fifo - 1;
  end;
  if fab_retire then
    rob_retire(fab_rob, FAB_RING);
    fab_fifo := fab_fifo + 1;
  end;

  -- transfer and arbitration registers
  for p : port_t do
    if granted[p] then
      assert !xfer[p].valid | xfer[p].used "transfer register overwritten before the bank took it";
      xfer[p] := arb[p];
      xfer_fab[p] := arb_fab[p];
      load_arb(p);
    else
      if xfer[p].valid then
        assert xfer[p].used | !exists k : bank_t do grant_reg[k].valid & grant_reg[k].port = p end
               "transfer register left untaken";
      end;
      undefine xfer[p];
      xfer[p].valid := false;
      xfer_fab[p] := false;
      if !arb[p].valid then
        load_arb(p);
      end;
    end;
  end;

  -- sources offer their next beat
  if offer0 then
    offered[0] := true;
  end;
  if offer1 then
    offered[1] := true;
  end;
  if offer2 then
    offered[2] := true;
  end;

  grant_reg := new_grant;
  sram_out := new_sram;
  edge := new_edge;
end;
end;

-- The fabric master may stop taking responses for good.
rule "fabric master stalls"
  !fab_stalled
==>
begin
  fab_stalled := true;
end;

function noc_drained() : boolean;
begin
  return forall b : beat_t do is_fab(b) | beat[b].retired end;
end;

function all_drained() : boolean;
begin
  return forall b : beat_t do beat[b].retired end & fab_fifo = 0;
end;

invariant "one grant a cycle reaches each port"
  forall p : port_t do
    !(grant_reg[0].valid & grant_reg[1].valid
      & grant_reg[0].port = p & grant_reg[1].port = p) end;

liveness "NoC work drains even with the fabric stalled"
  noc_drained() & (fab_stalled | all_drained());

cover "a port refills its arbitration register in the grant cycle"
  arb[0].valid & xfer[0].valid;

cover "issue stalls on a full reorder ring"
  noc_rob[0].count = NOC_RING & offered[0];

cover "both ports wait on one bank"
  arb[0].valid & arb[1].valid & bank_of(arb[0].beat) = bank_of(arb[1].beat);

-- Segment slot handshake between ingest (pxclk) and tracker and framer (lclk)

type
  slot_t: 0..1;
  gen_t: 0..1;

  -- dptx_sync2 and the unit's own flop behind it. A sample that goes
  -- metastable may settle to the old value, once at most (miss).
  rx_t: record
    s1: boolean;
    s2: boolean;
    seen: boolean;
    miss: boolean;
  end;

  -- dptx_sync2 on a reset level
  sync_t: record
    s1: boolean;
    s2: boolean;
    miss: boolean;
  end;

  -- dptx_rstsync, asynchronous assertion
  rstsync_t: record
    r1: boolean;
    r2: boolean;
  end;

  entry_t: record
    slot: slot_t;
    gen: gen_t;
    job: boolean;
    send: boolean;
  end;

  px_t: record
    full_tog: array [slot_t] of boolean;
    free_rx: array [slot_t] of rx_t;
    wr: slot_t;
    open: boolean;
    desc_gen: array [slot_t] of gen_t;
  end;

  link_t: record
    -- segment buffer, link half
    free_tog: array [slot_t] of boolean;
    full_rx: array [slot_t] of rx_t;
    held: array [slot_t] of boolean;
    expect: slot_t;
    fv: boolean;
    fv_slot: slot_t;
    fv_gen: gen_t;

    -- tracker
    qn: 0..2;
    q: array [0..1] of entry_t;
    drop: boolean;
    trk_rel: array [slot_t] of boolean;

    -- framer
    fbusy: boolean;
    fslot: slot_t;
    fgen: gen_t;
    fr_rel: array [slot_t] of boolean;
  end;

  -- checker state, no hardware
  ghost_t: record
    content: array [slot_t] of gen_t;
    gen: array [slot_t] of gen_t;
    handed: array [slot_t] of boolean;
    must: array [slot_t] of boolean;
    last: slot_t;
    reset_since: boolean;
  end;

  -- how far a reset port's fall has gone in each half: 0 not yet sampled,
  -- 1 and 2 through the synchronizer flops, 3 applied at a clock edge
  reach_t: record
    px: 0..3;
    l: 0..3;
  end;

var
  pxrst_n: boolean;
  lrst_n: boolean;
  px_rst: rstsync_t;
  l_rst: rstsync_t;
  l_pxrst: sync_t;
  px_lrst: sync_t;
  P: px_t;
  L: link_t;
  G: ghost_t;
  PR: reach_t;
  LR: reach_t;

-- synchronizer steps

function rx_step(x: rx_t; d: boolean; late: boolean): rx_t;
var y: rx_t;
begin
  y.seen := x.s2;
  y.s2 := x.s1;
  if x.s1 != d & late & !x.miss then
    y.s1 := x.s1;
    y.miss := true;
  else
    y.s1 := d;
    y.miss := false;
  end;
  return y;
end;

function sync_step(x: sync_t; d: boolean; late: boolean): sync_t;
var y: sync_t;
begin
  y.s2 := x.s1;
  if x.s1 != d & late & !x.miss then
    y.s1 := x.s1;
    y.miss := true;
  else
    y.s1 := d;
    y.miss := false;
  end;
  return y;
end;

function rstsync_step(x: rstsync_t; d: boolean): rstsync_t;
var y: rstsync_t;
begin
  y.r1 := d;
  y.r2 := d & x.r1;
  return y;
end;

function can_miss(x: rx_t; d: boolean): boolean;
begin
  return x.s1 != d & !x.miss;
end;

function rx_settled(x: rx_t; d: boolean): boolean;
begin
  return x.s1 = d & x.s2 = d & x.seen = d & !x.miss;
end;

-- derived signals

function px_owns(i: slot_t): boolean;
begin
  return P.full_tog[i] = P.free_rx[i].seen;
end;

function px_in_reset(): boolean;
begin
  return !px_rst.r2 | !px_lrst.s2;
end;

function px_ready(): boolean;
begin
  return !px_in_reset() & (P.open | px_owns(P.wr));
end;

function px_writing(i: slot_t): boolean;
begin
  return P.open & P.wr = i;
end;

function link_reads(i: slot_t): boolean;
begin
  return L.held[i] | (L.fbusy & L.fslot = i);
end;

function settled(): boolean;
begin
  return forall i: slot_t do
           rx_settled(P.free_rx[i], L.free_tog[i]) &
           rx_settled(L.full_rx[i], P.full_tog[i])
         end;
end;

function quiet(): boolean;
begin
  return pxrst_n & lrst_n & px_rst.r1 & px_rst.r2 & l_rst.r1 & l_rst.r2 &
         l_pxrst.s1 & l_pxrst.s2 & !l_pxrst.miss &
         px_lrst.s1 & px_lrst.s2 & !px_lrst.miss;
end;

function reach(x: 0..3; low1: boolean; low2: boolean): 0..3;
begin
  if x = 0 & low1 then return 1; end;
  if x = 1 & low2 then return 2; end;
  if x = 2 then return 3; end;
  return x;
end;

-- power-up, both resets held

startstate "power-up"
begin
  pxrst_n := false;
  lrst_n := false;
  px_rst.r1 := false;
  px_rst.r2 := false;
  l_rst.r1 := false;
  l_rst.r2 := false;
  l_pxrst.s1 := false;
  l_pxrst.s2 := false;
  l_pxrst.miss := false;
  px_lrst.s1 := false;
  px_lrst.s2 := false;
  px_lrst.miss := false;

  undefine P;
  undefine L;
  undefine G;
  for i: slot_t do
    P.full_tog[i] := false;
    P.free_rx[i].s1 := false;
    P.free_rx[i].s2 := false;
    P.free_rx[i].seen := false;
    P.free_rx[i].miss := false;
    L.free_tog[i] := false;
    L.full_rx[i].s1 := false;
    L.full_rx[i].s2 := false;
    L.full_rx[i].seen := false;
    L.full_rx[i].miss := false;
    L.held[i] := false;
    L.trk_rel[i] := false;
    L.fr_rel[i] := false;
    G.gen[i] := 0;
    G.handed[i] := false;
    G.must[i] := false;
  end;
  P.wr := 0;
  P.open := false;
  L.expect := 0;
  L.fv := false;
  L.qn := 0;
  L.drop := true;
  L.fbusy := false;
  G.reset_since := true;
  PR.px := 3;
  PR.l := 3;
  LR.px := 3;
  LR.l := 3;
end;

-- reset ports

rule "pxrst_n falls"
  pxrst_n
==>
begin
  pxrst_n := false;
  px_rst.r1 := false;
  px_rst.r2 := false;
  G.reset_since := true;
  PR.px := 2;
  PR.l := 0;
  for i: slot_t do
    G.must[i] := false;
  end;
end;

-- The minimum reset lengths let a port rise only after both halves have taken
-- the reset and every toggle has crossed its synchronizer.
rule "pxrst_n rises"
  !pxrst_n & PR.px = 3 & PR.l = 3 & settled()
==>
begin
  pxrst_n := true;
  undefine PR;
end;

rule "lrst_n falls"
  lrst_n
==>
begin
  lrst_n := false;
  l_rst.r1 := false;
  l_rst.r2 := false;
  G.reset_since := true;
  LR.px := 0;
  LR.l := 2;
  for i: slot_t do
    G.must[i] := false;
  end;
end;

rule "lrst_n rises"
  !lrst_n & LR.px = 3 & LR.l = 3 & settled()
==>
begin
  lrst_n := true;
  undefine LR;
end;

-- pxclk edge
-- ev: 0 no slot event, 1 open, 2 one-beat slot, 3 close

ruleset ev: 0..3; late0: boolean; late1: boolean; late_r: boolean do
rule "pxclk"
  (ev = 0 |
   (ev <= 2 & !px_in_reset() & !P.open & px_owns(P.wr)) |
   (ev = 3 & !px_in_reset() & P.open)) &
  (!late0 | can_miss(P.free_rx[0], L.free_tog[0])) &
  (!late1 | can_miss(P.free_rx[1], L.free_tog[1])) &
  (!late_r | (px_lrst.s1 != lrst_n & !px_lrst.miss))
==>
var
  n: px_t;
  reset: boolean;
  reset_next: boolean;
  lrst_next: sync_t;
  prst_next: rstsync_t;
  late: boolean;
  c: slot_t;
begin
  n := P;
  reset := px_in_reset();

  prst_next := rstsync_step(px_rst, pxrst_n);
  lrst_next := sync_step(px_lrst, lrst_n, late_r);
  reset_next := !prst_next.r2 | !lrst_next.s2;

  if !pxrst_n then PR.px := reach(PR.px, !prst_next.r2 & !prst_next.r1, !prst_next.r2); end;
  if !lrst_n then LR.px := reach(LR.px, !lrst_next.s1, !lrst_next.s2); end;

  -- free toggles from the link half. A toggle that reaches the unit's flop is
  -- acted on at the next edge, so it is checked against the reset there.
  for i: slot_t do
    late := (i = 0) ? late0 : late1;
    n.free_rx[i] := rx_step(P.free_rx[i], L.free_tog[i], late);
    if P.free_rx[i].s2 != P.free_rx[i].seen & !reset_next then
      assert !px_owns(i) "free toggle for a slot that ingest owns";
    end;
  end;

  -- The descriptors have no reset, because a slot closed just before the
  -- reset can still be announced before l_pxrst_n reaches the link half.
  if reset then
    for i: slot_t do
      n.full_tog[i] := false;
    end;
    if P.open then
      undefine G.content[P.wr];
    end;
    n.wr := 0;
    n.open := false;
  else
    -- open a slot at its first beat
    if ev = 1 | ev = 2 then
      assert !link_reads(P.wr) "ingest writes a slot that the link side holds";
      if G.must[P.wr] then
        error "slot overwritten before it was handed over";
      end;
      undefine G.content[P.wr];
      undefine n.desc_gen[P.wr];
      G.handed[P.wr] := false;
      n.open := true;
    end;

    -- close it after the 128th beat, a px_eof beat, or before a px_sof beat
    if ev >= 2 then
      c := P.wr;
      n.full_tog[c] := !P.full_tog[c];
      n.desc_gen[c] := G.gen[c];
      G.content[c] := G.gen[c];
      G.gen[c] := 1 - G.gen[c];
      G.must[c] := quiet();
      n.wr := 1 - c;
      n.open := false;
    end;
  end;

  P := n;
  px_rst := prst_next;
  px_lrst := lrst_next;
end;
end;

-- lclk edge
-- dec: 0 tracker waits, 1 send, 2 skip, 3 release without a job (link off)
-- sof: the slot's descriptor has px_sof, which only the tracker looks at

ruleset dec: 0..3; sof: boolean; done: boolean; late0: boolean; late1: boolean; late_r: boolean do
rule "lclk"
  !(dec != 0 & (L.qn = 0 | L.q[0].job)) & !(sof & dec = 0) & !(done & !L.fbusy) &
  (!late0 | can_miss(L.full_rx[0], P.full_tog[0])) &
  (!late1 | can_miss(L.full_rx[1], P.full_tog[1])) &
  (!late_r | (l_pxrst.s1 != pxrst_n & !l_pxrst.miss))
==>
var
  n: link_t;
  reset_l: boolean;
  reset_px: boolean;
  reset_next: boolean;
  pxrst_next: sync_t;
  lrst_next: rstsync_t;
  rel: array [slot_t] of boolean;
  keep: boolean;
  late: boolean;
  e: entry_t;
  i: slot_t;
begin
  n := L;
  reset_l := !l_rst.r2;
  reset_px := !l_pxrst.s2;

  lrst_next := rstsync_step(l_rst, lrst_n);
  pxrst_next := sync_step(l_pxrst, pxrst_n, late_r);
  reset_next := !lrst_next.r2 | !pxrst_next.s2;

  if !pxrst_n then PR.l := reach(PR.l, !pxrst_next.s1, !pxrst_next.s2); end;
  if !lrst_n then LR.l := reach(LR.l, !lrst_next.r2 & !lrst_next.r1, !lrst_next.r2); end;

  -- release mask from the tracker and the framer
  for j: slot_t do
    assert !(L.trk_rel[j] & L.fr_rel[j]) "slot released twice in one cycle";
    rel[j] := L.trk_rel[j] | L.fr_rel[j];
    if rel[j] then
      assert L.held[j] "release of a slot that the link side does not hold";
      n.free_tog[j] := !L.free_tog[j];
      n.held[j] := false;
    end;
    n.trk_rel[j] := false;
    n.fr_rel[j] := false;
  end;

  -- full toggles from the pixel half
  for j: slot_t do
    late := (j = 0) ? late0 : late1;
    n.full_rx[j] := rx_step(L.full_rx[j], P.full_tog[j], late);
    if L.full_rx[j].s2 != L.full_rx[j].seen & !reset_next then
      assert L.full_rx[j].seen = L.free_tog[j] & !L.held[j]
        "full toggle for a slot that the link side holds";
    end;
  end;

  -- framer reads the rows of the slot it sends
  if L.fbusy then
    assert !isundefined(G.content[L.fslot]) & G.content[L.fslot] = L.fgen
      "framer reads rows that are not the descriptor's";
    assert !px_writing(L.fslot) "framer reads a slot that ingest writes";
    if done then
      n.fbusy := false;
      undefine n.fslot;
      undefine n.fgen;
      n.fr_rel[L.fslot] := true;
    end;
  end;

  -- tracker, head of its slot queue
  if L.qn > 0 then
    e := L.q[0];
    if !e.job & dec != 0 then
      if L.drop & !sof then
        n.trk_rel[e.slot] := true;
        n.q[0] := L.q[1];
        undefine n.q[1];
        n.qn := L.qn - 1;
      else
        n.drop := false;
        if dec = 3 then
          n.trk_rel[e.slot] := true;
          n.q[0] := L.q[1];
          undefine n.q[1];
          n.qn := L.qn - 1;
        else
          n.q[0].job := true;
          n.q[0].send := (dec = 1);
        end;
      end;
    elsif e.job & !L.fbusy then
      -- framer takes the job
      if e.send then
        n.fbusy := true;
        n.fslot := e.slot;
        n.fgen := e.gen;
      else
        n.fr_rel[e.slot] := true;
      end;
      n.q[0] := L.q[1];
      undefine n.q[1];
      n.qn := L.qn - 1;
    end;
  end;

  -- full_valid reaches the tracker
  if L.fv then
    assert n.qn < 2 "full_valid with no room in the tracker";
    i := L.fv_slot;
    if G.handed[i] then
      error "slot handed over twice";
    end;
    if !G.reset_since then
      assert i != G.last "slots out of order";
    end;
    G.handed[i] := true;
    G.must[i] := false;
    G.last := i;
    if quiet() then
      G.reset_since := false;
    end;
    n.q[n.qn].slot := i;
    n.q[n.qn].gen := L.fv_gen;
    n.q[n.qn].job := false;
    undefine n.q[n.qn].send;
    n.qn := n.qn + 1;
  end;

  -- announce the expected slot once it is full
  n.fv := false;
  undefine n.fv_slot;
  undefine n.fv_gen;
  i := L.expect;
  if !reset_l & !reset_px & L.full_rx[i].seen != L.free_tog[i] & !L.held[i] then
    assert !isundefined(P.desc_gen[i]) "descriptor read while it is not held";
    assert !px_writing(i) "descriptor read of a slot that ingest writes";
    assert !isundefined(G.content[i]) & G.content[i] = P.desc_gen[i]
      "descriptor does not match the slot";
    n.fv := true;
    n.fv_slot := i;
    n.fv_gen := P.desc_gen[i];
    n.held[i] := true;
    n.expect := 1 - i;
  end;

  -- resets
  if reset_l then
    for j: slot_t do
      n.free_tog[j] := false;
      n.held[j] := false;
      n.trk_rel[j] := false;
      n.fr_rel[j] := false;
    end;
    n.expect := 0;
    n.fv := false;
    undefine n.fv_slot;
    undefine n.fv_gen;
    n.qn := 0;
    undefine n.q;
    n.drop := true;
    n.fbusy := false;
    undefine n.fslot;
    undefine n.fgen;
  elsif reset_px then
    -- A slot that the tracker or framer still holds stays held, with its free
    -- toggle at 1 against ingest's reset value 0, so ingest waits for it.
    for j: slot_t do
      keep := L.held[j] & !rel[j];
      n.free_tog[j] := keep;
      n.held[j] := keep;
    end;
    n.expect := 0;
    n.fv := false;
    undefine n.fv_slot;
    undefine n.fv_gen;
    n.drop := true;
  end;

  L := n;
  l_rst := lrst_next;
  l_pxrst := pxrst_next;
end;
end;

-- properties

invariant "ingest and the link side never share a slot"
  forall i: slot_t do !(px_writing(i) & link_reads(i)) end;

invariant "the framer sends a held slot"
  L.fbusy -> L.held[L.fslot];

invariant "the tracker queues held slots"
  forall k: 0..1 do k < L.qn -> L.held[L.q[k].slot] end;

invariant "px_ready is low in reset"
  px_in_reset() -> !px_ready();

liveness "px_ready returns"
  px_ready();

cover "ingest waits for a slot"
  !px_in_reset() & !px_ready();

cover "the link side holds both slots"
  L.held[0] & L.held[1];

cover "the framer sends through a pixel reset"
  !l_pxrst.s2 & L.fbusy;

cover "ingest writes through the start of a link reset"
  !lrst_n & P.open;

cover "a full toggle is sampled late"
  L.full_rx[0].miss;

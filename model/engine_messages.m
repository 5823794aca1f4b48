-- Lookup engine and SDRAM controller, message level.
--
-- Three buckets share two cache sets (buckets 0 and 2 collide on set 0), two
-- fingerprints per bucket, two miss slots and three requests. A bucket's
-- content is the reference count of each fingerprint. Every command and
-- response is a message in an ordered queue, the SDRAM controller carries out
-- commands in order, and a response that the engine does not expect in its
-- current state is an error. A retired result with a verdict goes to the
-- result framer, and its change waits for the framer's report. The sequential
-- reference index is updated when the framer sends a result as decided, and
-- every copy of a bucket that the engine would use next must equal it.

const
  NSEQ  : 3;
  NSET  : 2;
  NBKT  : 3;
  NFP   : 2;
  NSLOT : 2;
  CMAX  : 2;
  NLOSS : 1;
  NSRST : 1;
  QLEN  : 4;
  -- every absent release dirties its set at retire, as one that found an
  -- uncorrectable way does (the model has no ways, so it cannot tell which)
  SCRUB : false;

type
  seq_t    : 0..NSEQ-1;
  seqn_t   : 0..NSEQ;
  bkt_t    : 0..NBKT-1;
  set_t    : 0..NSET-1;
  fp_t     : 0..NFP-1;
  slot_t   : 0..NSLOT-1;
  cnt_t    : 0..CMAX;
  epoch_t  : 0..1;
  qidx_t   : 0..QLEN-1;
  qlen_t   : 0..QLEN;
  bucket_t : array[fp_t] of cnt_t;

  kind_t    : enum { K_WRITE, K_RELEASE };
  verdict_t : enum { V_NEW, V_DUP, V_RELEASED, V_ABSENT, V_SDRAM, V_LINK };
  estate_t  : enum { E_ISSUE, E_FILL, E_REPLAY, E_DECIDED };

  entry_t : record
    kind    : kind_t;
    bkt     : bkt_t;
    fp      : fp_t;
    epoch   : epoch_t;
    state   : estate_t;
    hold    : boolean;
    slot    : slot_t;
    verdict : verdict_t;
  end;

  fstate_t : enum { F_IDLE, F_WAIT, F_DATA };
  wstate_t : enum { W_NONE, W_SENT, W_REISSUE };

  slot_rec : record
    fill  : fstate_t;
    bkt   : bkt_t;
    owner : seq_t;
    data  : bucket_t;
    wb    : wstate_t;
    wbkt  : bkt_t;
    wdata : bucket_t;
  end;

  tag_rec : record
    valid : boolean;
    dirty : boolean;
    bkt   : bkt_t;
  end;

  op_t  : enum { C_FILL, C_WB, C_CLEAR };
  cmd_t : record
    op   : op_t;
    slot : slot_t;
    bkt  : bkt_t;
    data : bucket_t;
  end;

  rkind_t : enum { R_DATA, R_FILL_DONE, R_FILL_FAILED, R_WB_DONE, R_CLEAR_DONE };
  rsp_t   : record
    kind : rkind_t;
    slot : slot_t;
    data : bucket_t;
  end;

  clear_t : enum { CL_WAIT, CL_SENT, CL_DONE };
  report_t : enum { P_NONE, P_DECIDED, P_LINK };

var
  mem        : array[bkt_t] of bucket_t;
  ref        : array[bkt_t] of bucket_t;
  tag        : array[set_t] of tag_rec;
  cache      : array[set_t] of bucket_t;
  slots      : array[slot_t] of slot_rec;
  rob        : array[seq_t] of entry_t;
  accepted   : seqn_t;
  issued     : seqn_t;
  retired    : seqn_t;
  epoch      : epoch_t;
  losses     : 0..NLOSS;
  sresets    : 0..NSRST;
  ctrl_ready : boolean;
  eng_ready  : boolean;
  cmdq       : array[qidx_t] of cmd_t;
  cmdn       : qlen_t;
  rspq       : array[qidx_t] of rsp_t;
  rspn       : qlen_t;
  clear_state : clear_t;

  -- the change of the result sent last, held for the framer's report
  held       : boolean;
  change     : entry_t;
  -- the framer's result with a verdict, and its report on the way back
  framing    : boolean;
  frame      : entry_t;
  report     : report_t;

-- functions

function set_of(b : bkt_t) : set_t;
begin
  return b % NSET;
end;

function empty_bucket() : bucket_t;
var d : bucket_t;
begin
  for f : fp_t do d[f] := 0; end;
  return d;
end;

function garbage_bucket() : bucket_t;
var d : bucket_t;
begin
  for f : fp_t do d[f] := CMAX; end;
  return d;
end;

function lookup(d : bucket_t; k : kind_t; f : fp_t) : verdict_t;
begin
  if k = K_WRITE then
    if d[f] > 0 then return V_DUP; else return V_NEW; endif;
  else
    if d[f] > 0 then return V_RELEASED; else return V_ABSENT; endif;
  endif;
end;

function apply(d : bucket_t; k : kind_t; f : fp_t) : bucket_t;
var r : bucket_t;
begin
  r := d;
  if k = K_WRITE then
    if r[f] < CMAX then r[f] := r[f] + 1; endif;
  else
    r[f] := 0;
  endif;
  return r;
end;

-- the copy of bucket b that the next reader would get
function current(b : bkt_t) : bucket_t;
var s : set_t;
begin
  s := set_of(b);
  if tag[s].valid & tag[s].bkt = b then return cache[s]; endif;
  for k : slot_t do
    if slots[k].wb != W_NONE & slots[k].wbkt = b then return slots[k].wdata; endif;
  end;
  return mem[b];
end;

-- written as a function because Rumur cannot compare a returned record inline
function consistent(b : bkt_t) : boolean;
var d : bucket_t;
begin
  d := current(b);
  -- a change sent as decided whose report the engine has not taken is owed
  if held & report = P_DECIDED & change.bkt = b & change.verdict != V_ABSENT then
    d := apply(d, change.kind, change.fp);
  endif;
  return d = ref[b];
end;

procedure push_cmd(op : op_t; k : slot_t; b : bkt_t; d : bucket_t);
begin
  assert cmdn < QLEN "command queue overflow";
  cmdq[cmdn].op := op;
  cmdq[cmdn].slot := k;
  cmdq[cmdn].bkt := b;
  cmdq[cmdn].data := d;
  cmdn := cmdn + 1;
end;

procedure pop_cmd();
begin
  for i : qidx_t do
    if i < QLEN - 1 then cmdq[i] := cmdq[i + 1]; endif;
  end;
  undefine cmdq[QLEN - 1];
  cmdn := cmdn - 1;
end;

procedure push_rsp(kind : rkind_t; k : slot_t; d : bucket_t);
begin
  assert rspn < QLEN "response queue overflow";
  rspq[rspn].kind := kind;
  rspq[rspn].slot := k;
  rspq[rspn].data := d;
  rspn := rspn + 1;
end;

procedure pop_rsp();
begin
  for i : qidx_t do
    if i < QLEN - 1 then rspq[i] := rspq[i + 1]; endif;
  end;
  undefine rspq[QLEN - 1];
  rspn := rspn - 1;
end;

procedure decide(i : seq_t; v : verdict_t);
begin
  rob[i].state := E_DECIDED;
  rob[i].verdict := v;
  undefine rob[i].slot;
end;

function set_held(s : set_t) : boolean;
begin
  if held & set_of(change.bkt) = s then return true; endif;
  for i : seq_t do
    if i >= retired & i < issued & rob[i].hold & set_of(rob[i].bkt) = s then
      return true;
    endif;
  end;
  return false;
end;

function free_slot_exists() : boolean;
begin
  for k : slot_t do
    if slots[k].fill = F_IDLE & slots[k].wb = W_NONE then return true; endif;
  end;
  return false;
end;

-- start state: the index is being cleared after a core reset

startstate "after core reset"
begin
  for b : bkt_t do
    mem[b] := garbage_bucket();
    ref[b] := empty_bucket();
  end;
  for s : set_t do
    tag[s].valid := false;
    tag[s].dirty := false;
    undefine tag[s].bkt;
    undefine cache[s];
  end;
  for k : slot_t do
    slots[k].fill := F_IDLE;
    slots[k].wb := W_NONE;
    undefine slots[k].bkt;
    undefine slots[k].owner;
    undefine slots[k].data;
    undefine slots[k].wbkt;
    undefine slots[k].wdata;
  end;
  undefine rob;
  accepted := 0;
  issued := 0;
  retired := 0;
  epoch := 0;
  losses := 0;
  sresets := 0;
  ctrl_ready := true;
  eng_ready := true;
  undefine cmdq;
  cmdn := 0;
  undefine rspq;
  rspn := 0;
  clear_state := CL_WAIT;
  held := false;
  undefine change;
  framing := false;
  undefine frame;
  report := P_NONE;
end;

-- index clear

rule "send clear"
  clear_state = CL_WAIT & eng_ready & ctrl_ready & cmdn < QLEN
==>
begin
  push_cmd(C_CLEAR, 0, 0, empty_bucket());
  undefine cmdq[cmdn - 1].slot;
  undefine cmdq[cmdn - 1].bkt;
  undefine cmdq[cmdn - 1].data;
  clear_state := CL_SENT;
end;

-- requests from the collector, in sequence order

ruleset k : kind_t; b : bkt_t; f : fp_t; e : epoch_t do
  rule "accept request"
    clear_state = CL_DONE & accepted < NSEQ & (e = epoch | losses > 0)
  ==>
  begin
    rob[accepted].kind := k;
    rob[accepted].bkt := b;
    rob[accepted].fp := f;
    rob[accepted].epoch := e;
    rob[accepted].state := E_ISSUE;
    rob[accepted].hold := false;
    undefine rob[accepted].slot;
    undefine rob[accepted].verdict;
    accepted := accepted + 1;
  end;
end;

-- issue in order; a lookup whose set is held by an older one waits

rule "issue stale epoch"
  issued < accepted & rob[issued].epoch != epoch
==>
begin
  decide(issued, V_LINK);
  issued := issued + 1;
end;

rule "issue hit"
  issued < accepted & rob[issued].epoch = epoch
  & !set_held(set_of(rob[issued].bkt))
  & tag[set_of(rob[issued].bkt)].valid
  & tag[set_of(rob[issued].bkt)].bkt = rob[issued].bkt
==>
var s : set_t;
begin
  s := set_of(rob[issued].bkt);
  rob[issued].hold := true;
  decide(issued, lookup(cache[s], rob[issued].kind, rob[issued].fp));
  issued := issued + 1;
end;

rule "issue miss, SDRAM not ready"
  issued < accepted & rob[issued].epoch = epoch
  & !set_held(set_of(rob[issued].bkt))
  & !(tag[set_of(rob[issued].bkt)].valid
      & tag[set_of(rob[issued].bkt)].bkt = rob[issued].bkt)
  & !eng_ready
==>
begin
  decide(issued, V_SDRAM);
  issued := issued + 1;
end;

ruleset k : slot_t do
  rule "issue miss"
    issued < accepted & rob[issued].epoch = epoch
    & !set_held(set_of(rob[issued].bkt))
    & !(tag[set_of(rob[issued].bkt)].valid
        & tag[set_of(rob[issued].bkt)].bkt = rob[issued].bkt)
    & eng_ready & ctrl_ready & cmdn <= QLEN - 2
    & slots[k].fill = F_IDLE & slots[k].wb = W_NONE
  ==>
  var s : set_t;
      b : bkt_t;
  begin
    b := rob[issued].bkt;
    s := set_of(b);

    -- copy a dirty victim out before the fill can overwrite the set
    if tag[s].valid & tag[s].dirty then
      slots[k].wb := W_SENT;
      slots[k].wbkt := tag[s].bkt;
      slots[k].wdata := cache[s];
      push_cmd(C_WB, k, tag[s].bkt, cache[s]);
    endif;

    push_cmd(C_FILL, k, b, empty_bucket());
    undefine cmdq[cmdn - 1].data;
    slots[k].fill := F_WAIT;
    slots[k].bkt := b;
    slots[k].owner := issued;
    undefine slots[k].data;

    tag[s].valid := false;
    tag[s].dirty := false;
    tag[s].bkt := b;
    undefine cache[s];

    rob[issued].state := E_FILL;
    rob[issued].hold := true;
    rob[issued].slot := k;
    issued := issued + 1;
  end;
end;

-- a lookup whose fill has landed is decided on the filled set

ruleset i : seq_t do
  rule "replay after fill"
    i >= retired & i < accepted & rob[i].state = E_REPLAY
  ==>
  var s : set_t;
  begin
    s := set_of(rob[i].bkt);
    assert tag[s].valid & tag[s].bkt = rob[i].bkt "replay without its bucket";
    decide(i, lookup(cache[s], rob[i].kind, rob[i].fp));
  end;
end;

-- Retire at the head. A result with a verdict goes to the framer, and its
-- change and hold pass to the held change until the report. No result is
-- retired while a change is held.

rule "retire"
  retired < accepted & rob[retired].state = E_DECIDED & !held
==>
var v : verdict_t;
begin
  v := rob[retired].verdict;
  if rob[retired].epoch != epoch then v := V_LINK; endif;

  if v != V_SDRAM & v != V_LINK then
    assert rob[retired].hold "decided without holding the set";
    held := true;
    change := rob[retired];
    change.verdict := v;
    framing := true;
    frame := change;
  endif;

  undefine rob[retired];
  retired := retired + 1;
end;

-- The framer sends a result as link only if the epoch has moved on since its
-- request was checked, and as decided at any time, because its frame may have
-- left whole before the framer saw the loss. The host sees the verdict of a
-- result sent as decided, and the reference takes its change there.

ruleset link : boolean do
  rule "framer sends a result"
    framing & report = P_NONE & (!link | frame.epoch != epoch)
  ==>
  var b : bkt_t;
  begin
    b := frame.bkt;
    if link then
      report := P_LINK;
    else
      assert frame.verdict = lookup(ref[b], frame.kind, frame.fp)
        "verdict differs from the reference";
      if frame.verdict != V_ABSENT then
        ref[b] := apply(ref[b], frame.kind, frame.fp);
      endif;
      report := P_DECIDED;
    endif;
    framing := false;
    undefine frame;
  end;
end;

-- the engine writes the change only on a report of a result sent as decided

rule "engine takes a report"
  report != P_NONE
==>
var s : set_t;
begin
  assert held "unexpected report";
  s := set_of(change.bkt);
  if report = P_DECIDED then
    assert tag[s].valid & tag[s].bkt = change.bkt "commit without its bucket";
    if change.verdict != V_ABSENT then
      cache[s] := apply(cache[s], change.kind, change.fp);
      tag[s].dirty := true;
    elsif SCRUB then
      tag[s].dirty := true;
    endif;
  endif;
  held := false;
  undefine change;
  report := P_NONE;
end;

-- SDRAM controller: commands in order

rule "controller executes"
  ctrl_ready & cmdn > 0 & rspn <= QLEN - 2
==>
var c : cmd_t;
begin
  c := cmdq[0];
  pop_cmd();
  switch c.op
  case C_FILL:
    push_rsp(R_DATA, c.slot, mem[c.bkt]);
    push_rsp(R_FILL_DONE, c.slot, empty_bucket());
    undefine rspq[rspn - 1].data;
  case C_WB:
    mem[c.bkt] := c.data;
    push_rsp(R_WB_DONE, c.slot, empty_bucket());
    undefine rspq[rspn - 1].data;
  case C_CLEAR:
    for b : bkt_t do mem[b] := empty_bucket(); end;
    push_rsp(R_CLEAR_DONE, 0, empty_bucket());
    undefine rspq[rspn - 1].slot;
    undefine rspq[rspn - 1].data;
  endswitch;
end;

-- An SDRAM reset drops the command queue. A write-back cut half way leaves
-- its bucket damaged. Responses already queued may or may not survive (the
-- crossing is emptied when the reset reaches it), and a cut fill may report
-- its failure.

ruleset keep : boolean; cut : boolean do
  rule "SDRAM reset"
    sresets < NSRST & ctrl_ready
  ==>
  begin
    if cmdn > 0 & cmdq[0].op = C_WB then
      mem[cmdq[0].bkt] := garbage_bucket();
    endif;
    if keep & cut & cmdn > 0 & cmdq[0].op = C_FILL & rspn < QLEN then
      push_rsp(R_FILL_FAILED, cmdq[0].slot, empty_bucket());
      undefine rspq[rspn - 1].data;
    endif;
    if !keep then
      undefine rspq;
      rspn := 0;
    endif;
    undefine cmdq;
    cmdn := 0;
    ctrl_ready := false;
    sresets := sresets + 1;
  end;
end;

-- the controller re-initializes only after the engine has seen it drop ready
rule "SDRAM ready again"
  !ctrl_ready & !eng_ready
==>
begin
  ctrl_ready := true;
end;

-- engine side of SDRAM ready

rule "engine sees SDRAM not ready"
  eng_ready & !ctrl_ready
==>
begin
  eng_ready := false;
  for k : slot_t do
    if slots[k].fill != F_IDLE then
      decide(slots[k].owner, V_SDRAM);
      slots[k].fill := F_IDLE;
      undefine slots[k].bkt;
      undefine slots[k].owner;
      undefine slots[k].data;
    endif;
    if slots[k].wb = W_SENT then slots[k].wb := W_REISSUE; endif;
  end;
  if clear_state = CL_SENT then clear_state := CL_WAIT; endif;
end;

rule "engine drops responses while not ready"
  !eng_ready & rspn > 0
==>
begin
  pop_rsp();
end;

-- write-backs are reissued ahead of any new fill
rule "engine sees SDRAM ready"
  !eng_ready & ctrl_ready & rspn = 0
==>
begin
  eng_ready := true;
  for k : slot_t do
    if slots[k].wb = W_REISSUE then
      push_cmd(C_WB, k, slots[k].wbkt, slots[k].wdata);
      slots[k].wb := W_SENT;
    endif;
  end;
end;

-- responses; one that the engine does not expect is an error

rule "engine takes a response"
  eng_ready & rspn > 0
==>
var r : rsp_t;
    k : slot_t;
    s : set_t;
begin
  r := rspq[0];
  pop_rsp();
  switch r.kind
  case R_CLEAR_DONE:
    assert clear_state = CL_SENT "unexpected clear done";
    clear_state := CL_DONE;
  case R_DATA:
    k := r.slot;
    assert slots[k].fill = F_WAIT "unexpected fill data";
    slots[k].fill := F_DATA;
    slots[k].data := r.data;
  case R_FILL_DONE:
    k := r.slot;
    assert slots[k].fill = F_DATA "unexpected fill done";
    s := set_of(slots[k].bkt);
    assert !tag[s].valid & tag[s].bkt = slots[k].bkt "fill lands on a set it does not own";
    cache[s] := slots[k].data;
    tag[s].valid := true;
    tag[s].dirty := false;
    rob[slots[k].owner].state := E_REPLAY;
    slots[k].fill := F_IDLE;
    undefine slots[k].bkt;
    undefine slots[k].owner;
    undefine slots[k].data;
  case R_FILL_FAILED:
    k := r.slot;
    assert slots[k].fill != F_IDLE "unexpected fill failed";
    decide(slots[k].owner, V_SDRAM);
    slots[k].fill := F_IDLE;
    undefine slots[k].bkt;
    undefine slots[k].owner;
    undefine slots[k].data;
  case R_WB_DONE:
    k := r.slot;
    assert slots[k].wb = W_SENT "unexpected write-back done";
    slots[k].wb := W_NONE;
    undefine slots[k].wbkt;
    undefine slots[k].wdata;
  endswitch;
end;

-- link loss

rule "link loss"
  losses < NLOSS
==>
begin
  epoch := 1 - epoch;
  losses := losses + 1;
end;

-- properties

invariant "index equals the sequential reference"
  clear_state != CL_DONE | forall b : bkt_t do consistent(b) end;

invariant "one lookup holds a set"
  forall i : seq_t do
    (i >= retired & i < issued & rob[i].hold & held)
    -> set_of(rob[i].bkt) != set_of(change.bkt)
  end
  & forall i : seq_t do forall j : seq_t do
    (i >= retired & i < issued & j >= retired & j < issued & i != j
     & rob[i].hold & rob[j].hold)
    -> set_of(rob[i].bkt) != set_of(rob[j].bkt)
  end end;

invariant "a filling set is owned by its slot and lookup"
  forall k : slot_t do
    slots[k].fill != F_IDLE ->
      (!tag[set_of(slots[k].bkt)].valid
       & tag[set_of(slots[k].bkt)].bkt = slots[k].bkt
       & rob[slots[k].owner].state = E_FILL
       & rob[slots[k].owner].hold
       & rob[slots[k].owner].slot = k)
  end;

invariant "one pending write-back per bucket"
  forall k : slot_t do forall l : slot_t do
    (k != l & slots[k].wb != W_NONE & slots[l].wb != W_NONE)
    -> slots[k].wbkt != slots[l].wbkt
  end end;

invariant "a dirty set is valid"
  forall s : set_t do tag[s].dirty -> tag[s].valid end;

liveness "every request gets its result"
  retired = NSEQ & !held;

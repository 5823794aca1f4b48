-- Lookup engine pipeline, one rule firing per core clock cycle.
--
-- Every unit reads the state as it was at the clock edge and the rule writes
-- the next state: request input, the sequencer (one operation at a time:
-- commit, install and replay, issue), the output register with its pending
-- commit, the command queue, the response handler, and the SDRAM ready
-- handlers. Inputs that the engine does not control (a request, the result
-- port taking a result, the SDRAM controller moving, a reset or a link loss)
-- are chosen freely each cycle. Operations that take tens of cycles in the
-- RTL (bank reads, victim copy, install) take one here, which is safe because
-- the sequencer does nothing else meanwhile and the other units never touch
-- the cache RAMs.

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
  -- every absent release commits and dirties its set, as one that found an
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
  estate_t  : enum { E_ISSUE, E_LOOKUP, E_FILL, E_DECIDED, E_FAILED };

  req_t : record
    kind    : kind_t;
    bkt     : bkt_t;
    fp      : fp_t;
  end;

  entry_t : record
    kind    : kind_t;
    bkt     : bkt_t;
    fp      : fp_t;
    epoch   : epoch_t;
    state   : estate_t;
    hold    : boolean;
    verdict : verdict_t;
  end;

  fstate_t : enum { F_IDLE, F_SENT, F_DATA, F_DONE };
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

  rkind_t : enum { R_LAST, R_FILL_DONE, R_FILL_FAILED, R_WB_DONE, R_CLEAR_DONE };
  rsp_t   : record
    kind : rkind_t;
    slot : slot_t;
    data : bucket_t;
  end;

  clear_t : enum { CL_WAIT, CL_SENT, CL_DONE };
  seqop_t : enum { Q_IDLE, Q_LOOKUP, Q_VICTIM, Q_MISS };

  input_t : enum { I_NONE, I_LOSS, I_SRESET, I_SREADY };

var
  -- the request stream, fixed by the start state
  reqs       : array[seq_t] of req_t;

  -- SDRAM and the sequential reference
  mem        : array[bkt_t] of bucket_t;
  ref        : array[bkt_t] of bucket_t;
  ctrl_ready : boolean;
  sresets    : 0..NSRST;

  -- engine tables
  tag        : array[set_t] of tag_rec;
  cache      : array[set_t] of bucket_t;
  slots      : array[slot_t] of slot_rec;
  rob        : array[seq_t] of entry_t;
  accepted   : seqn_t;
  issued     : seqn_t;
  head       : seqn_t;

  -- sequencer
  op         : seqop_t;
  op_entry   : seq_t;
  op_slot    : slot_t;
  op_dirty   : boolean;

  -- output register and its commit
  out_valid  : boolean;
  out_entry  : seq_t;
  out_verdict: verdict_t;
  commit     : boolean;
  commit_entry : entry_t;

  -- SDRAM side of the engine
  eng_ready  : boolean;
  clear_state: clear_t;
  cmdq       : array[qidx_t] of cmd_t;
  cmdn       : qlen_t;
  rspq       : array[qidx_t] of rsp_t;
  rspn       : qlen_t;

  epoch      : epoch_t;
  losses     : 0..NLOSS;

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

function changes(v : verdict_t) : boolean;
begin
  return v = V_NEW | v = V_DUP | v = V_RELEASED;
end;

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
    r : bucket_t;
begin
  d := current(b);
  r := ref[b];
  -- a committed change not yet written to the cache is still owed
  if commit & commit_entry.bkt = b & changes(commit_entry.verdict) then
    d := apply(d, commit_entry.kind, commit_entry.fp);
  endif;
  return d = r;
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

procedure free_fill(k : slot_t);
begin
  slots[k].fill := F_IDLE;
  undefine slots[k].bkt;
  undefine slots[k].owner;
  undefine slots[k].data;
end;

-- the same-set stall: an older lookup holds the set until its commit is done
function set_held(s : set_t; young : seq_t) : boolean;
begin
  if commit & set_of(commit_entry.bkt) = s then return true; endif;
  for i : seq_t do
    if i >= head & i < young & rob[i].hold & set_of(rob[i].bkt) = s then
      return true;
    endif;
  end;
  return false;
end;

function free_slot() : seqn_t;
begin
  for k : slot_t do
    if slots[k].fill = F_IDLE & slots[k].wb = W_NONE then return k; endif;
  end;
  return NSEQ;
end;

-- The first request is on set 0 or set 1 with fingerprint 0; buckets 0 and 2
-- and the two fingerprints are otherwise interchangeable.
ruleset k0 : kind_t; b0 : 0..1;
        k1 : kind_t; b1 : bkt_t; f1 : fp_t;
        k2 : kind_t; b2 : bkt_t; f2 : fp_t do
startstate "after core reset"
begin
  reqs[0].kind := k0; reqs[0].bkt := b0; reqs[0].fp := 0;
  reqs[1].kind := k1; reqs[1].bkt := b1; reqs[1].fp := f1;
  reqs[2].kind := k2; reqs[2].bkt := b2; reqs[2].fp := f2;
  for b : bkt_t do
    mem[b] := garbage_bucket();
    ref[b] := empty_bucket();
  end;
  ctrl_ready := true;
  sresets := 0;
  for s : set_t do
    tag[s].valid := false;
    tag[s].dirty := false;
    undefine tag[s].bkt;
    undefine cache[s];
  end;
  for k : slot_t do
    slots[k].wb := W_NONE;
    undefine slots[k].wbkt;
    undefine slots[k].wdata;
    free_fill(k);
  end;
  undefine rob;
  accepted := 0;
  issued := 0;
  head := 0;
  op := Q_IDLE;
  undefine op_entry;
  undefine op_slot;
  undefine op_dirty;
  out_valid := false;
  undefine out_entry;
  undefine out_verdict;
  commit := false;
  undefine commit_entry;
  eng_ready := true;
  clear_state := CL_WAIT;
  undefine cmdq;
  cmdn := 0;
  undefine rspq;
  rspn := 0;
  epoch := 0;
  losses := 0;
end;
end;

-- One clock cycle. The parameters are the cycle's inputs: whether the next
-- request arrives, the result port's ready, whether the SDRAM controller
-- takes a step, and at most one of link loss, SDRAM reset or SDRAM ready.

ruleset req : boolean; take : boolean; step : boolean; ev : input_t do
rule "clock"
  (ev != I_LOSS | losses < NLOSS)
  & (ev != I_SRESET | (sresets < NSRST & ctrl_ready))
  & (ev != I_SREADY | (!ctrl_ready & !eng_ready))
==>
var
  o_eng_ready : boolean;
  o_out_valid : boolean;
  o_commit    : boolean;
  o_head      : seqn_t;
  o_epoch     : epoch_t;
  o_rsp       : rsp_t;
  o_rspn      : qlen_t;
  usable      : boolean;
  e           : seq_t;
  s           : set_t;
  k           : slot_t;
  f           : seqn_t;
  v           : verdict_t;
  c           : cmd_t;
begin
  o_eng_ready := eng_ready;
  o_out_valid := out_valid;
  o_commit := commit;
  o_head := head;
  o_epoch := epoch;
  o_rspn := rspn;
  if rspn > 0 then o_rsp := rspq[0]; else undefine o_rsp; endif;
  usable := eng_ready & ctrl_ready;

  -- output register: handshake, then load at the head
  if o_out_valid & take then
    if changes(out_verdict) | (SCRUB & out_verdict = V_ABSENT) then
      commit := true;
      commit_entry := rob[out_entry];
      commit_entry.verdict := out_verdict;
    endif;
    if out_verdict != V_SDRAM & out_verdict != V_LINK then
      assert out_verdict = lookup(ref[rob[out_entry].bkt], rob[out_entry].kind, rob[out_entry].fp)
        "verdict differs from the reference";
      if changes(out_verdict) then
        ref[rob[out_entry].bkt] := apply(ref[rob[out_entry].bkt], rob[out_entry].kind, rob[out_entry].fp);
      endif;
    endif;
    undefine rob[out_entry];
    out_valid := false;
    undefine out_entry;
    undefine out_verdict;
    head := head + 1;
  endif;

  if !o_out_valid & !o_commit & o_head < accepted
     & (rob[o_head].state = E_DECIDED | rob[o_head].state = E_FAILED) then
    out_valid := true;
    out_entry := o_head;
    if rob[o_head].state = E_FAILED then
      out_verdict := V_SDRAM;
    else
      out_verdict := rob[o_head].verdict;
    endif;
    -- a frame of an older link epoch leaves unresolved and changes nothing
    if rob[o_head].epoch != o_epoch then out_verdict := V_LINK; endif;
  endif;

  -- sequencer
  switch op
  case Q_IDLE:
    if o_commit then
      s := set_of(commit_entry.bkt);
      assert tag[s].valid & tag[s].bkt = commit_entry.bkt "commit without its bucket";
      if changes(commit_entry.verdict) then
        cache[s] := apply(cache[s], commit_entry.kind, commit_entry.fp);
      endif;
      tag[s].dirty := true;
      commit := false;
      undefine commit_entry;
    else
      f := NSEQ;
      for j : slot_t do
        if f = NSEQ & slots[j].fill = F_DONE then f := j; endif;
      end;
      if f != NSEQ then
        -- install a landed fill
        k := f;
        s := set_of(slots[k].bkt);
        assert !tag[s].valid & tag[s].bkt = slots[k].bkt "fill lands on a set it does not own";
        cache[s] := slots[k].data;
        tag[s].valid := true;
        tag[s].dirty := false;
        -- the waiting lookup is replayed straight away
        op := Q_LOOKUP;
        op_entry := slots[k].owner;
        rob[slots[k].owner].state := E_LOOKUP;
        free_fill(k);
      else
        if issued < accepted then
          e := issued;
          s := set_of(rob[e].bkt);
          if rob[e].epoch != o_epoch then
            rob[e].state := E_DECIDED;
            rob[e].verdict := V_LINK;
            issued := issued + 1;
          elsif set_held(s, e) then
            -- same-set stall
          elsif tag[s].valid & tag[s].bkt = rob[e].bkt then
            op := Q_LOOKUP;
            op_entry := e;
            rob[e].state := E_LOOKUP;
            rob[e].hold := true;
            issued := issued + 1;
          elsif !usable then
            rob[e].state := E_DECIDED;
            rob[e].verdict := V_SDRAM;
            issued := issued + 1;
          elsif free_slot() != NSEQ & cmdn <= QLEN - 2 then
            op_entry := e;
            op_slot := free_slot();
            op_dirty := tag[s].valid & tag[s].dirty;
            if op_dirty then op := Q_VICTIM; else op := Q_MISS; endif;
            rob[e].hold := true;
            issued := issued + 1;
          endif;
        endif;
      endif;
    endif;

  case Q_LOOKUP:
    e := op_entry;
    s := set_of(rob[e].bkt);
    if rob[e].epoch != o_epoch then
      rob[e].verdict := V_LINK;
    else
      assert tag[s].valid & tag[s].bkt = rob[e].bkt "lookup without its bucket";
      rob[e].verdict := lookup(cache[s], rob[e].kind, rob[e].fp);
    endif;
    rob[e].state := E_DECIDED;
    op := Q_IDLE;
    undefine op_entry;

  case Q_VICTIM:
    -- the dirty victim is copied to the slot's write-back buffer
    s := set_of(rob[op_entry].bkt);
    slots[op_slot].wdata := cache[s];
    slots[op_slot].wbkt := tag[s].bkt;
    op := Q_MISS;

  case Q_MISS:
    e := op_entry;
    k := op_slot;
    s := set_of(rob[e].bkt);
    if usable & ctrl_ready then
      if op_dirty then
        slots[k].wb := W_SENT;
        push_cmd(C_WB, k, slots[k].wbkt, slots[k].wdata);
      endif;
      push_cmd(C_FILL, k, rob[e].bkt, empty_bucket());
      undefine cmdq[cmdn - 1].data;
      slots[k].fill := F_SENT;
      slots[k].bkt := rob[e].bkt;
      slots[k].owner := e;
      tag[s].valid := false;
      tag[s].dirty := false;
      tag[s].bkt := rob[e].bkt;
      undefine cache[s];
      rob[e].state := E_FILL;
    else
      -- the SDRAM went away during the victim copy; the set is left as it was
      rob[e].state := E_DECIDED;
      rob[e].verdict := V_SDRAM;
      rob[e].hold := false;
      undefine slots[k].wbkt;
      undefine slots[k].wdata;
    endif;
    op := Q_IDLE;
    undefine op_entry;
    undefine op_slot;
    undefine op_dirty;
  endswitch;

  -- SDRAM ready as the engine sees it
  if o_eng_ready & !ctrl_ready then
    eng_ready := false;
    -- a fill whose data and done have both arrived is still installed
    for j : slot_t do
      if slots[j].fill = F_SENT | slots[j].fill = F_DATA then
        rob[slots[j].owner].state := E_FAILED;
        free_fill(j);
      endif;
      if slots[j].wb = W_SENT then slots[j].wb := W_REISSUE; endif;
    end;
    undefine cmdq;
    cmdn := 0;
    if clear_state = CL_SENT then clear_state := CL_WAIT; endif;
  elsif !o_eng_ready & ctrl_ready & o_rspn = 0 then
    eng_ready := true;
    for j : slot_t do
      if slots[j].wb = W_REISSUE then
        push_cmd(C_WB, j, slots[j].wbkt, slots[j].wdata);
        slots[j].wb := W_SENT;
      endif;
    end;
  endif;

  -- index clear after the core reset
  if clear_state = CL_WAIT & usable & cmdn < QLEN then
    push_cmd(C_CLEAR, 0, 0, empty_bucket());
    undefine cmdq[cmdn - 1].slot;
    undefine cmdq[cmdn - 1].bkt;
    undefine cmdq[cmdn - 1].data;
    clear_state := CL_SENT;
  endif;

  -- responses; one that the engine does not expect is an error
  if o_rspn > 0 then
    pop_rsp();
    if o_eng_ready then
      switch o_rsp.kind
      case R_CLEAR_DONE:
        assert clear_state = CL_SENT "unexpected clear done";
        clear_state := CL_DONE;
      case R_LAST:
        k := o_rsp.slot;
        assert slots[k].fill = F_SENT "unexpected fill data";
        slots[k].fill := F_DATA;
        slots[k].data := o_rsp.data;
      case R_FILL_DONE:
        k := o_rsp.slot;
        assert slots[k].fill = F_DATA "unexpected fill done";
        slots[k].fill := F_DONE;
      case R_FILL_FAILED:
        k := o_rsp.slot;
        assert slots[k].fill = F_SENT | slots[k].fill = F_DATA "unexpected fill failed";
        rob[slots[k].owner].state := E_FAILED;
        free_fill(k);
      case R_WB_DONE:
        k := o_rsp.slot;
        assert slots[k].wb = W_SENT "unexpected write-back done";
        slots[k].wb := W_NONE;
        undefine slots[k].wbkt;
        undefine slots[k].wdata;
      endswitch;
    endif;
  endif;

  -- SDRAM controller: one command per step, in order
  if step & ctrl_ready & cmdn > 0 & rspn <= QLEN - 2 then
    c := cmdq[0];
    pop_cmd();
    switch c.op
    case C_FILL:
      push_rsp(R_LAST, c.slot, mem[c.bkt]);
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
  endif;

  -- environment events
  switch ev
  case I_LOSS:
    epoch := 1 - epoch;
    losses := losses + 1;
  case I_SRESET:
    -- a write-back cut half way damages its bucket; the crossings are emptied
    if cmdn > 0 & cmdq[0].op = C_WB then
      mem[cmdq[0].bkt] := garbage_bucket();
    endif;
    undefine cmdq;
    cmdn := 0;
    undefine rspq;
    rspn := 0;
    ctrl_ready := false;
    sresets := sresets + 1;
  case I_SREADY:
    ctrl_ready := true;
  else
  endswitch;

  -- requests, once the index is clear
  if req & clear_state = CL_DONE & accepted < NSEQ then
    rob[accepted].kind := reqs[accepted].kind;
    rob[accepted].bkt := reqs[accepted].bkt;
    rob[accepted].fp := reqs[accepted].fp;
    rob[accepted].epoch := epoch;
    rob[accepted].state := E_ISSUE;
    rob[accepted].hold := false;
    undefine rob[accepted].verdict;
    accepted := accepted + 1;
  endif;
end;
end;

-- properties

invariant "index equals the sequential reference"
  clear_state != CL_DONE | forall b : bkt_t do consistent(b) end;

invariant "one lookup holds a set"
  forall i : seq_t do forall j : seq_t do
    (i >= head & i < issued & j >= head & j < issued & i != j
     & rob[i].hold & rob[j].hold)
    -> set_of(rob[i].bkt) != set_of(rob[j].bkt)
  end end;

invariant "a filling set is owned by its slot and lookup"
  forall k : slot_t do
    slots[k].fill != F_IDLE ->
      (!tag[set_of(slots[k].bkt)].valid
       & tag[set_of(slots[k].bkt)].bkt = slots[k].bkt
       & rob[slots[k].owner].state = E_FILL
       & rob[slots[k].owner].hold)
  end;

invariant "one pending write-back per bucket"
  forall k : slot_t do forall l : slot_t do
    (k != l & slots[k].wb != W_NONE & slots[l].wb != W_NONE)
    -> slots[k].wbkt != slots[l].wbkt
  end end;

invariant "a dirty set is valid"
  forall s : set_t do tag[s].dirty -> tag[s].valid end;

invariant "results leave in order"
  out_valid -> out_entry = head;

liveness "every request gets its result"
  head = NSEQ;

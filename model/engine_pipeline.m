-- Lookup engine pipeline with the bank chain, one rule firing per core clock cycle.
--
-- The control centre is modelled cycle by cycle. Its sequencer issues bank
-- operations into the chain, an in-order queue that passes way 0 and way 1
-- and returns a token to the centre, each step after as many cycles as the
-- rule's inputs choose. It waits for the token of a read or a victim copy but
-- not for that of a commit or an install, so up to three operations can be on
-- their way. A result with a verdict keeps its change, and its set, until the
-- result framer reports that the result left the return link as decided or as
-- link. A bucket's content is the reference count of each fingerprint, and
-- fingerprint f is kept in way f.

const
  NSEQ  : 3;
  NSET  : 2;
  NBKT  : 3;
  NFP   : 2;
  NSLOT : 2;
  CMAX  : 2;
  -- link loss has a run of its own, without the SDRAM reset
  NLOSS : 0;
  NSRST : 1;
  QLEN  : 4;
  -- A commit or installs, and the read or victim copy behind them. Installs
  -- whose lookups were dropped by a link loss can follow each other.
  NOPS  : 4;
  -- every absent release commits and dirties its set, as one that found an
  -- uncorrectable way does (the model has no ECC, so it cannot tell which)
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
  op_t     : 0..NOPS-1;
  opn_t    : 0..NOPS;
  pos_t    : 0..NFP;
  bucket_t : array[fp_t] of cnt_t;
  ways_t   : array[fp_t] of boolean;

  kind_t    : enum { K_WRITE, K_RELEASE };
  verdict_t : enum { V_NEW, V_DUP, V_RELEASED, V_ABSENT, V_SDRAM, V_LINK };
  estate_t  : enum { E_ISSUE, E_LOOKUP, E_FILL, E_REPLAY, E_DECIDED, E_FAILED };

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
    count   : cnt_t;
  end;

  fstate_t : enum { F_IDLE, F_COPY, F_SENT, F_DATA, F_DONE };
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

  -- a bank operation and the token that trails it
  bop_t  : enum { B_READ, B_VICTIM, B_COMMIT, B_INSTALL };
  plan_t : record
    free : array[op_t] of boolean;
    move : array[op_t] of boolean;
  end;

  bank_op : record
    kind  : bop_t;
    set   : set_t;
    entry : seq_t;
    slot  : slot_t;
    way   : fp_t;
    value : boolean;
    flags : ways_t;
    counts : bucket_t;
    pos   : pos_t;
  end;

  cop_t  : enum { C_FILL, C_WB, C_CLEAR };
  cmd_t : record
    op   : cop_t;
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
  input_t : enum { I_NONE, I_LOSS, I_SRESET, I_SREADY };
  report_t : enum { P_NONE, P_DECIDED, P_LINK };

var
  -- the request stream, fixed by the start state
  reqs       : array[seq_t] of req_t;

  -- SDRAM and the sequential reference
  mem        : array[bkt_t] of bucket_t;
  ref        : array[bkt_t] of bucket_t;
  ctrl_ready : boolean;
  sresets    : 0..NSRST;

  -- centre tables
  tag        : array[set_t] of tag_rec;
  counts     : array[set_t] of bucket_t;
  slots      : array[slot_t] of slot_rec;
  rob        : array[seq_t] of entry_t;
  accepted   : seqn_t;
  issued     : seqn_t;
  head       : seqn_t;

  -- bank RAMs, entry present in way f of each set, and the chain
  ways       : array[set_t] of ways_t;
  chain      : array[op_t] of bank_op;
  nops       : opn_t;
  -- a commit or an install was issued in the previous cycle
  fresh      : boolean;

  -- result register, and the change of the result sent last, which holds
  -- its set until the framer's report and then until its commit's token
  out_valid  : boolean;
  out_entry  : seq_t;
  out_verdict: verdict_t;
  commit     : boolean;
  report_wait: boolean;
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

-- way w of set s once every write already in the chain has passed it
function way_after(s : set_t; w : fp_t) : boolean;
var v : boolean;
begin
  v := ways[s][w];
  for i : op_t do
    if i < nops & chain[i].set = s & chain[i].pos <= w then
      if chain[i].kind = B_COMMIT & chain[i].way = w then v := chain[i].value; endif;
      if chain[i].kind = B_INSTALL then v := chain[i].flags[w]; endif;
    endif;
  end;
  return v;
end;

function cached(s : set_t) : bucket_t;
var d : bucket_t;
begin
  for w : fp_t do
    if way_after(s, w) then d[w] := counts[s][w]; else d[w] := 0; endif;
  end;
  return d;
end;

function current(b : bkt_t) : bucket_t;
var s : set_t;
begin
  s := set_of(b);
  if tag[s].valid & tag[s].bkt = b then return cached(s); endif;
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
  -- a change sent as decided that the sequencer has not issued yet is owed
  if commit & !report_wait & commit_entry.bkt = b & changes(commit_entry.verdict) then
    d[commit_entry.fp] := commit_entry.count;
  endif;
  return d = r;
end;

procedure push_cmd(op : cop_t; k : slot_t; b : bkt_t; d : bucket_t);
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

procedure issue_op(kind : bop_t; s : set_t);
begin
  assert nops < NOPS "chain overflow";
  undefine chain[nops];
  chain[nops].kind := kind;
  chain[nops].set := s;
  chain[nops].pos := 0;
  nops := nops + 1;
end;

-- The same-set stall. A request holds its set from its tag check until it
-- retires, and its retired change holds it until the framer's report and,
-- if the change is written, until the commit's token is back.
function set_held(s : set_t; young : seq_t) : boolean;
begin
  if commit & set_of(commit_entry.bkt) = s then return true; endif;
  for i : op_t do
    if i < nops & chain[i].kind = B_COMMIT & chain[i].set = s then return true; endif;
  end;
  for i : seq_t do
    if i >= head & i < young & rob[i].hold & set_of(rob[i].bkt) = s then
      return true;
    endif;
  end;
  return false;
end;

-- A read or a victim copy issued in the cycle after a commit or an install
-- of its set would read each bank in the cycle in which that bank writes the
-- set.
function collides(o_fresh : boolean; s : set_t) : boolean;
begin
  return o_fresh & nops > 0 & chain[nops - 1].set = s
         & (chain[nops - 1].kind = B_COMMIT | chain[nops - 1].kind = B_INSTALL);
end;

-- the sequencer waits for these tokens
function reading() : boolean;
begin
  for i : op_t do
    if i < nops & (chain[i].kind = B_READ | chain[i].kind = B_VICTIM) then return true; endif;
  end;
  return false;
end;

function commit_in_chain() : boolean;
begin
  for i : op_t do
    if i < nops & chain[i].kind = B_COMMIT then return true; endif;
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

-- Chain steps. When the chain advances, every operation moves one step on
-- unless it would catch up with the one issued before it. With a beat, the
-- commits and installs stand still while the operations behind them close
-- up, so the gaps between operations change as well. The chain may stand
-- still for any number of cycles, which covers every bounded delay of the RTL.
function writes(kind : bop_t) : boolean;
begin
  return kind = B_COMMIT | kind = B_INSTALL;
end;

function ahead(i : op_t) : opn_t;
var a : opn_t;
begin
  a := NOPS;
  for j : op_t do
    if j < i then a := j; endif;
  end;
  return a;
end;

function step_plan(advance : boolean; beat : boolean) : plan_t;
var p : plan_t;
    newpos : array[op_t] of 0..NFP+1;
    a : opn_t;
begin
  for i : op_t do
    p.free[i] := false;
    p.move[i] := false;
    if i < nops then
      a := ahead(i);
      p.free[i] := a = NOPS;
      if !p.free[i] then p.free[i] := newpos[a] > chain[i].pos + 1; endif;
      p.move[i] := p.free[i] & advance & !(beat & writes(chain[i].kind));
      if p.move[i] then newpos[i] := chain[i].pos + 1; else newpos[i] := chain[i].pos; endif;
    endif;
  end;
  return p;
end;

function steps_allowed(advance : boolean; beat : boolean) : boolean;
var followed : boolean;
begin
  if advance & nops = 0 then return false; endif;
  followed := false;
  for i : op_t do
    if i + 1 < nops & writes(chain[i].kind) then followed := true; endif;
  end;
  return !beat | (advance & followed);
end;

-- Buckets 0 and 2 are interchangeable until one of them is used, and so are
-- the two fingerprints of a bucket. Each stream is mapped onto the first of
-- its kind, and the copies fall together, which leaves 232 of 1,728 streams.
ruleset k0 : kind_t; b0 : 0..1;
        k1 : kind_t; b1 : bkt_t; f1 : fp_t;
        k2 : kind_t; b2 : bkt_t; f2 : fp_t do
startstate "after core reset"
var bucket1 : bkt_t;
    bucket2 : bkt_t;
begin
  bucket1 := b1;
  bucket2 := b2;
  if b0 = 1 & b1 = 2 then
    bucket1 := 0;
    if b2 != 1 then bucket2 := 2 - b2; endif;
  endif;
  if b0 = 1 & bucket1 = 1 & bucket2 = 2 then bucket2 := 0; endif;
  reqs[0].kind := k0; reqs[0].bkt := b0; reqs[0].fp := 0;
  reqs[1].kind := k1; reqs[1].bkt := bucket1; reqs[1].fp := f1;
  reqs[2].kind := k2; reqs[2].bkt := bucket2; reqs[2].fp := f2;
  if bucket1 != b0 then reqs[1].fp := 0; endif;
  if bucket2 != b0 & bucket2 != bucket1 then reqs[2].fp := 0; endif;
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
    counts[s] := garbage_bucket();
    for w : fp_t do ways[s][w] := true; end;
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
  undefine chain;
  nops := 0;
  fresh := false;
  out_valid := false;
  undefine out_entry;
  undefine out_verdict;
  commit := false;
  report_wait := false;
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
-- request arrives, the result port's ready, the framer's report, whether the
-- SDRAM controller takes a step, whether the chain moves and its writes take
-- another beat, and at most one of link loss, SDRAM reset or SDRAM ready.
-- The framer sends a result as link only if the epoch has moved on since its
-- request was checked, and as decided at any time, because its frame may have
-- left whole before the framer saw the loss.

ruleset req : boolean; take : boolean; report : report_t; step : boolean;
        advance : boolean; beat : boolean; ev : input_t do
rule "clock"
  (out_valid | !take)
  & (report = P_NONE | (report_wait & (report = P_DECIDED | commit_entry.epoch != epoch)))
  & (ev != I_LOSS | losses < NLOSS)
  & (ev != I_SRESET | (sresets < NSRST & ctrl_ready))
  & (ev != I_SREADY | (!ctrl_ready & !eng_ready))
  & steps_allowed(advance, beat)
==>
var
  o_eng_ready : boolean;
  o_out_valid : boolean;
  o_commit    : boolean;
  o_report_wait : boolean;
  o_head      : seqn_t;
  o_epoch     : epoch_t;
  o_rsp       : rsp_t;
  o_rspn      : qlen_t;
  o_nops      : opn_t;
  o_fresh     : boolean;
  o_reading   : boolean;
  usable      : boolean;
  issuing     : boolean;
  e           : seq_t;
  s           : set_t;
  k           : slot_t;
  f           : seqn_t;
  w           : fp_t;
  plan        : plan_t;
  ndone       : opn_t;
  gone        : array[op_t] of boolean;
  done        : array[op_t] of bank_op;
  op          : bank_op;
  c           : cmd_t;
begin
  o_eng_ready := eng_ready;
  o_out_valid := out_valid;
  o_commit := commit;
  o_report_wait := report_wait;
  o_head := head;
  o_epoch := epoch;
  o_rspn := rspn;
  o_nops := nops;
  o_fresh := fresh;
  o_reading := reading();
  fresh := false;
  if rspn > 0 then o_rsp := rspq[0]; else undefine o_rsp; endif;
  usable := eng_ready & ctrl_ready;

  -- framer's report; the host has the verdict only if it was sent as decided
  if report = P_DECIDED then
    assert commit_entry.verdict = lookup(ref[commit_entry.bkt], commit_entry.kind, commit_entry.fp)
      "verdict differs from the reference";
    if changes(commit_entry.verdict) then
      ref[commit_entry.bkt] := apply(ref[commit_entry.bkt], commit_entry.kind, commit_entry.fp);
    endif;
    report_wait := false;
    if !changes(commit_entry.verdict) & !(SCRUB & commit_entry.verdict = V_ABSENT) then
      commit := false;
      undefine commit_entry;
    endif;
  elsif report = P_LINK then
    report_wait := false;
    commit := false;
    undefine commit_entry;
  endif;

  -- result register: handshake, then load at the head
  if o_out_valid & take then
    if out_verdict != V_SDRAM & out_verdict != V_LINK then
      commit := true;
      report_wait := true;
      commit_entry := rob[out_entry];
      commit_entry.verdict := out_verdict;
    endif;
    undefine rob[out_entry];
    out_valid := false;
    undefine out_entry;
    undefine out_verdict;
    head := head + 1;
  endif;

  if !o_out_valid & !o_commit & !commit_in_chain() & o_head < accepted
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

  -- chain: every operation that moves acts on the way it reaches
  plan := step_plan(advance, beat);
  ndone := 0;
  for i : op_t do
    gone[i] := false;
    if i < o_nops then
      if plan.move[i] & chain[i].pos < NFP then
        w := chain[i].pos;
        s := chain[i].set;
        switch chain[i].kind
        case B_READ, B_VICTIM:
          chain[i].flags[w] := ways[s][w];
        case B_COMMIT:
          if chain[i].way = w then ways[s][w] := chain[i].value; endif;
        case B_INSTALL:
          ways[s][w] := chain[i].flags[w];
        endswitch;
        chain[i].pos := w + 1;
      elsif plan.move[i] then
        done[ndone] := chain[i];
        ndone := ndone + 1;
        gone[i] := true;
      endif;
    endif;
  end;
  for i : op_t do
    if gone[i] then undefine chain[i]; endif;
  end;
  nops := 0;
  for i : op_t do
    if i < o_nops & !gone[i] then
      if nops != i then
        chain[nops] := chain[i];
        undefine chain[i];
      endif;
      nops := nops + 1;
    endif;
  end;

  -- completion tokens, oldest first
  for t : op_t do
    if t < ndone then
      op := done[t];
      s := op.set;

      switch op.kind
      case B_READ:
        e := op.entry;
        if rob[e].epoch != o_epoch then
          rob[e].verdict := V_LINK;
        else
          assert tag[s].valid & tag[s].bkt = rob[e].bkt "lookup without its bucket";
          if rob[e].kind = K_WRITE then
            if op.flags[rob[e].fp] then
              rob[e].verdict := V_DUP;
              if op.counts[rob[e].fp] < CMAX then
                rob[e].count := op.counts[rob[e].fp] + 1;
              else
                rob[e].count := CMAX;
              endif;
            else
              rob[e].verdict := V_NEW;
              rob[e].count := 1;
            endif;
          else
            if op.flags[rob[e].fp] then rob[e].verdict := V_RELEASED; else rob[e].verdict := V_ABSENT; endif;
            rob[e].count := 0;
          endif;
        endif;
        rob[e].state := E_DECIDED;

      case B_VICTIM:
        -- the victim's ways come back with the token, its counts were read at the check
        e := op.entry;
        k := op.slot;
        assert tag[s].valid & tag[s].dirty "victim copy of a clean set";
        -- A way and a count that disagree would go back to the SDRAM as an
        -- entry without its count or a count without its entry, which the
        -- model's buckets cannot hold.
        for v : fp_t do
          assert op.flags[v] = (op.counts[v] > 0) "way and count of a victim copy disagree";
          if op.flags[v] then slots[k].wdata[v] := op.counts[v]; else slots[k].wdata[v] := 0; endif;
        end;
        slots[k].wbkt := tag[s].bkt;
        if usable then
          slots[k].wb := W_SENT;
          push_cmd(C_WB, k, slots[k].wbkt, slots[k].wdata);
          push_cmd(C_FILL, k, rob[e].bkt, empty_bucket());
          undefine cmdq[cmdn - 1].data;
          slots[k].fill := F_SENT;
          tag[s].valid := false;
          tag[s].dirty := false;
          tag[s].bkt := rob[e].bkt;
          rob[e].state := E_FILL;
        else
          -- the SDRAM went away during the copy; the set keeps its dirty bucket
          rob[e].state := E_DECIDED;
          rob[e].verdict := V_SDRAM;
          rob[e].hold := false;
          free_fill(k);
          undefine slots[k].wbkt;
          undefine slots[k].wdata;
        endif;

      case B_COMMIT:
        -- the set's hold ends here

      case B_INSTALL:
        endswitch;
    endif;
  end;

  -- sequencer: a read's or a victim copy's token is waited for
  issuing := o_reading;

  -- The lookup behind an install goes next, right behind it in the chain.
  -- The engine's steps in between take several cycles, which the model gives
  -- as a cycle's wait.
  if !issuing then
    f := NSEQ;
    for j : seq_t do
      if f = NSEQ & j >= head & j < issued & rob[j].state = E_REPLAY then f := j; endif;
    end;
    if f != NSEQ then
      e := f;
      s := set_of(rob[e].bkt);
      issuing := true;
      if o_fresh then
        -- install packet still in the issue step
      elsif rob[e].epoch != o_epoch then
        rob[e].state := E_DECIDED;
        rob[e].verdict := V_LINK;
      else
        assert !collides(o_fresh, s) "a bank reads and writes one set in the same cycle";
        issue_op(B_READ, s);
        chain[nops - 1].entry := e;
        chain[nops - 1].counts := counts[s];
        rob[e].state := E_LOOKUP;
      endif;
    endif;
  endif;

  if !issuing & o_commit & !o_report_wait then
    -- a change sent as decided is written before anything else
    s := set_of(commit_entry.bkt);
    assert tag[s].valid & tag[s].bkt = commit_entry.bkt "commit without its bucket";
    if changes(commit_entry.verdict) then
      counts[s][commit_entry.fp] := commit_entry.count;
    endif;
    tag[s].dirty := true;
    issue_op(B_COMMIT, s);
    chain[nops - 1].way := commit_entry.fp;
    chain[nops - 1].value := commit_entry.kind = K_WRITE & changes(commit_entry.verdict);
    commit := false;
    undefine commit_entry;
    fresh := true;
    issuing := true;
  endif;

  if !issuing then
    f := NSEQ;
    for j : slot_t do
      if f = NSEQ & slots[j].fill = F_DONE then f := j; endif;
    end;
    if f != NSEQ then
      -- install a landed fill, and free its slot
      k := f;
      s := set_of(slots[k].bkt);
      assert !tag[s].valid & tag[s].bkt = slots[k].bkt "fill lands on a set it does not own";
      counts[s] := slots[k].data;
      tag[s].valid := true;
      tag[s].dirty := false;
      issue_op(B_INSTALL, s);
      for v : fp_t do chain[nops - 1].flags[v] := slots[k].data[v] > 0; end;
      rob[slots[k].owner].state := E_REPLAY;
      free_fill(k);
      fresh := true;
      issuing := true;
    endif;
  endif;

  if !issuing & issued < accepted then
    e := issued;
    s := set_of(rob[e].bkt);
    if rob[e].epoch != o_epoch then
      rob[e].state := E_DECIDED;
      rob[e].verdict := V_LINK;
      issued := issued + 1;
    elsif set_held(s, e) then
      -- same-set stall
    elsif tag[s].valid & tag[s].bkt = rob[e].bkt then
      assert !collides(o_fresh, s) "a bank reads and writes one set in the same cycle";
      issue_op(B_READ, s);
      chain[nops - 1].entry := e;
      chain[nops - 1].counts := counts[s];
      rob[e].state := E_LOOKUP;
      rob[e].hold := true;
      issued := issued + 1;
    elsif !usable then
      rob[e].state := E_DECIDED;
      rob[e].verdict := V_SDRAM;
      issued := issued + 1;
    elsif free_slot() != NSEQ & cmdn <= QLEN - 2 then
      k := free_slot();
      rob[e].hold := true;
      issued := issued + 1;
      slots[k].bkt := rob[e].bkt;
      slots[k].owner := e;
      if tag[s].valid & tag[s].dirty then
        -- the dirty victim is copied out through the chain first
        assert !collides(o_fresh, s) "a bank reads and writes one set in the same cycle";
        issue_op(B_VICTIM, s);
        chain[nops - 1].entry := e;
        chain[nops - 1].slot := k;
        chain[nops - 1].counts := counts[s];
        slots[k].fill := F_COPY;
        rob[e].state := E_FILL;
      else
        push_cmd(C_FILL, k, rob[e].bkt, empty_bucket());
        undefine cmdq[cmdn - 1].data;
        slots[k].fill := F_SENT;
        tag[s].valid := false;
        tag[s].dirty := false;
        tag[s].bkt := rob[e].bkt;
        rob[e].state := E_FILL;
      endif;
    endif;
  endif;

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
    undefine rob[accepted].count;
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
    (slots[k].fill = F_SENT | slots[k].fill = F_DATA | slots[k].fill = F_DONE) ->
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
  head = NSEQ & !report_wait;

# Murphi models of the lookup engine protocol (Rumur)

BUILD   ?= ../build/engine/model
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
THREADS ?= 8
TIMEOUT ?= 300
EQUIVALENT_TIMEOUT ?= 1800

# Each run is a model file with its constants set by a sed script. A run that
# changes nothing must come from the model file itself.
RUNS := engine_messages engine_messages_scrub \
  engine_pipeline engine_pipeline_scrub engine_pipeline_loss engine_pipeline_sets \
  engine_pipeline_victim

engine_messages.src        := engine_messages
engine_messages_scrub.src  := engine_messages
engine_messages_scrub.sed  := s/^  SCRUB : false;/  SCRUB : true;/
engine_pipeline.src        := engine_pipeline
engine_pipeline_scrub.src  := engine_pipeline
engine_pipeline_scrub.sed  := s/^  SCRUB : false;/  SCRUB : true;/

# The pipeline model with link loss and an SDRAM reset together runs far
# past the time limit, so link loss has a run of its own without the reset.
engine_pipeline_loss.src   := engine_pipeline
engine_pipeline_loss.sed   := s/^  NLOSS : 0;/  NLOSS : 1;/; s/^  NSRST : 1;/  NSRST : 0;/

# Three sets with a bucket each, no link loss and no SDRAM reset: the smallest
# size at which a result can retire while an older commit waits for the chain.
engine_pipeline_sets.src   := engine_pipeline
engine_pipeline_sets.sed   := s/^  NSET  : 2;/  NSET  : 3;/; s/^  NSRST : 1;/  NSRST : 0;/

# A dirty victim in set 1 needs a fourth bucket, so this run has buckets 1
# and 3 in set 1 and a fixed stream: a write to bucket 1, a request to bucket
# 0, and a request to bucket 3, whose victim copy can go round the chain
# while the change of the request to bucket 0 waits for its report. It has
# one link loss and no SDRAM reset.
engine_pipeline_victim.src := engine_pipeline
engine_pipeline_victim.sed := s/^  NBKT  : 3;/  NBKT  : 4;/; \
  s/^  NLOSS : 0;/  NLOSS : 1;/; s/^  NSRST : 1;/  NSRST : 0;/; \
  s/ b1 : bkt_t;/ b1 : 0..0;/; s/ b2 : bkt_t;/ b2 : 0..0;/; \
  s/^  reqs\[0\]\.kind := k0; reqs\[0\]\.bkt := b0;/  reqs[0].kind := K_WRITE; reqs[0].bkt := 1;/; \
  s/^  reqs\[1\]\.kind := k1; reqs\[1\]\.bkt := bucket1;/  reqs[1].kind := k1; reqs[1].bkt := 0;/; \
  s/^  reqs\[2\]\.kind := k2; reqs\[2\]\.bkt := bucket2; reqs\[2\]\.fp := f2;/  reqs[2].kind := k2; reqs[2].bkt := 3; reqs[2].fp := 0;/; \
  /^  if bucket[12] != /d

.PHONY: all planted equivalent clean
.DELETE_ON_ERROR:

# Runs go one at a time, because each uses eight threads and must end within
# its limit on a shared host.
.NOTPARALLEL:

all: $(RUNS:%=$(BUILD)/%.pass)

$(BUILD):
	mkdir -p $@

# rumur comes from its Debian package when it is missing
$(BUILD)/rumur.version: | $(BUILD)
	command -v $(RUMUR) > /dev/null || { apt-get update && DEBIAN_FRONTEND=noninteractive apt-get install -y rumur; }
	$(RUMUR) --version > $@

.SECONDEXPANSION:

$(BUILD)/%.m: $$($$*.src).m | $(BUILD)
	sed -e '$($*.sed)' $< > $@
	$(if $($*.sed),! cmp -s $< $@)

# A run passes only when the verifier exits cleanly and prints its verdict.
$(BUILD)/%.pass: $(BUILD)/%.m $(BUILD)/rumur.version
	$(RUMUR) --threads $(THREADS) --deadlock-detection off $< --output $(@:.pass=.c)
	$(CC) $(CFLAGS) -o $(@:.pass=) $(@:.pass=.c) -lpthread
	timeout $(TIMEOUT) $(@:.pass=) > $(@:.pass=.log) 2>&1 || { tail -n 60 $(@:.pass=.log); exit 1; }
	grep -q "No error found" $(@:.pass=.log)
	grep -E "states, .* rules fired in" $(@:.pass=.log) | tee $@

.SECONDARY: $(RUNS:%=$(BUILD)/%.m)

# Planted protocol bugs: each copy of a run must fail with the named
# message. A copy that passes, fails to build, times out or fails for another
# reason stops the target. A failing liveness proof takes far longer than a
# passing one, so msg_fill_not_failed has its own limit.
PLANTED := \
  msg_no_stall msg_no_victim_wb msg_no_reissue msg_ready_early msg_fill_not_failed \
  pipe_no_stall pipe_miss_while_not_ready pipe_commit_not_held pipe_read_overtakes_commit pipe_victim_overtakes_commit \
  pipe_victim_overtakes_release pipe_load_during_commit pipe_hold_at_issue pipe_replay_at_once \
  pipe_replay_passes_install \
  msg_commit_on_link msg_no_report_hold pipe_commit_at_transfer pipe_commit_on_link \
  pipe_report_releases_set

msg_no_stall.src           := engine_messages
msg_no_stall.sed           := s/^\( *\)& !set_held(set_of(rob\[issued\]\.bkt))/\1\& true/
msg_no_stall.expect        := one lookup holds a set
msg_no_victim_wb.src       := engine_messages
msg_no_victim_wb.sed       := s/if tag\[s\]\.valid & tag\[s\]\.dirty then/if false then/
msg_no_victim_wb.expect    := index equals the sequential reference
msg_no_reissue.src         := engine_messages
msg_no_reissue.sed         := s/^ *push_cmd(C_WB, k, slots\[k\]\.wbkt, slots\[k\]\.wdata);//
msg_no_reissue.expect      := index equals the sequential reference
msg_ready_early.src        := engine_messages
msg_ready_early.sed        := s/!eng_ready & ctrl_ready & rspn = 0/!eng_ready \& ctrl_ready/
msg_ready_early.expect     := unexpected
msg_fill_not_failed.src    := engine_messages
msg_fill_not_failed.sed    := s/^    if slots\[k\]\.fill != F_IDLE then/    if false then/
msg_fill_not_failed.expect := every request gets its result
msg_fill_not_failed.timeout := 1800
pipe_no_stall.src          := engine_pipeline
pipe_no_stall.sed          := s/elsif set_held(s, e) then/elsif false then/
pipe_no_stall.expect       := one lookup holds a set
pipe_miss_while_not_ready.src := engine_pipeline
pipe_miss_while_not_ready.sed := s/elsif !usable then/elsif false then/
pipe_miss_while_not_ready.expect := index equals the sequential reference
pipe_commit_not_held.src   := engine_pipeline
pipe_commit_not_held.sed   := s/if commit & set_of(commit_entry.bkt) = s then return true; endif;//
pipe_commit_not_held.expect := commit without its bucket

no_token_wait := s/^  issuing := o_reading;/  issuing := false;/; s/^  NOPS  : 4;/  NOPS  : 5;/
hold_at_issue := /^    if i < nops & chain\[i\]\.kind = B_COMMIT & chain\[i\]\.set = s then return true; endif;/d
no_collision  := s/assert !collides(o_fresh, s)/assert true/

# The chain as the design review broke it: the sequencer issues without
# waiting for tokens, a commit releases its set when it is issued, and a
# commit may take extra beats on a path of its own, on which a younger read
# or victim copy can overtake it. A read right behind a commit of its set
# would also meet it in a bank's RAM, which has a fault of its own below, so
# that check is off here.
overtake := $(no_token_wait); $(hold_at_issue); $(no_collision); \
  s/^    if j < i then a := j; endif;/    if j < i \& (chain[j].kind != B_COMMIT | chain[i].kind != OVERTAKER) then a := j; endif;/

pipe_read_overtakes_commit.src    := engine_pipeline
pipe_read_overtakes_commit.sed    := $(subst OVERTAKER,B_READ,$(overtake))
pipe_read_overtakes_commit.expect := verdict differs from the reference
pipe_victim_overtakes_commit.src    := engine_pipeline
pipe_victim_overtakes_commit.sed    := $(subst OVERTAKER,B_VICTIM,$(overtake))
pipe_victim_overtakes_commit.expect := way and count of a victim copy disagree

# The same with the request stream fixed to a write of X, its release, and a
# miss on the other bucket of the set, the case the design review gave.
pipe_victim_overtakes_release.src    := engine_pipeline
pipe_victim_overtakes_release.sed    := $(pipe_victim_overtakes_commit.sed); \
  s/^  reqs\[0\]\.kind := k0; reqs\[0\]\.bkt := b0;/  reqs[0].kind := K_WRITE; reqs[0].bkt := 0;/; \
  s/^  reqs\[1\]\.kind := k1; reqs\[1\]\.bkt := bucket1; reqs\[1\]\.fp := f1;/  reqs[1].kind := K_RELEASE; reqs[1].bkt := 0; reqs[1].fp := 0;/; \
  s/^  reqs\[2\]\.kind := k2; reqs\[2\]\.bkt := bucket2; reqs\[2\]\.fp := f2;/  reqs[2].kind := K_WRITE; reqs[2].bkt := 2; reqs[2].fp := 0;/
pipe_victim_overtakes_release.expect := way and count of a victim copy disagree

pipe_load_during_commit.src := engine_pipeline_sets
pipe_load_during_commit.sed := s/if !o_out_valid & !o_commit & !commit_in_chain() & o_head < accepted/if !o_out_valid \& o_head < accepted/
pipe_load_during_commit.expect := index equals the sequential reference

# A commit's set released when the commit is issued: a stalled read of the
# set can then follow the commit into the chain a cycle behind it.
pipe_hold_at_issue.src    := engine_pipeline
pipe_hold_at_issue.sed    := $(hold_at_issue)
pipe_hold_at_issue.expect := a bank reads and writes one set in the same cycle

# The lookup behind an install sent in the very next cycle.
pipe_replay_at_once.src    := engine_pipeline
pipe_replay_at_once.sed    := s/^      if o_fresh then/      if false then/
pipe_replay_at_once.expect := a bank reads and writes one set in the same cycle

# The lookup behind an install may pass it while the install stands still.
pipe_replay_passes_install.src    := engine_pipeline
pipe_replay_passes_install.sed    := s/^    if j < i then a := j; endif;/    if j < i \& (chain[j].kind != B_INSTALL | chain[i].kind != B_READ) then a := j; endif;/
pipe_replay_passes_install.expect := verdict differs from the reference

# A result's change waits for the framer's report. The faults write it on a
# link report, let the held change leave its set to younger requests, write it
# at the transfer as the engine did before the report, and end the hold at a
# decided report instead of at the commit's token.
msg_commit_on_link.src      := engine_messages
msg_commit_on_link.sed      := s/^  if report = P_DECIDED then/  if true then/
msg_commit_on_link.expect   := index equals the sequential reference
msg_no_report_hold.src      := engine_messages
msg_no_report_hold.sed      := /^  if held & set_of(change.bkt) = s then return true; endif;/d
msg_no_report_hold.expect   := one lookup holds a set
pipe_commit_at_transfer.src    := engine_pipeline_loss
pipe_commit_at_transfer.sed    := s/^  if !issuing & o_commit & !o_report_wait then/  if !issuing \& o_commit then/
pipe_commit_at_transfer.expect := index equals the sequential reference
pipe_commit_on_link.src    := engine_pipeline_loss
pipe_commit_on_link.sed    := /^  elsif report = P_LINK then/,/^  endif;/{/^    commit := false;/d; /^    undefine commit_entry;/d}
pipe_commit_on_link.expect := index equals the sequential reference
pipe_report_releases_set.src    := engine_pipeline
pipe_report_releases_set.sed    := s/if commit & set_of(commit_entry.bkt) = s then/if commit \& report_wait \& set_of(commit_entry.bkt) = s then/
pipe_report_releases_set.expect := commit without its bucket

planted: $(PLANTED:%=$(BUILD)/planted/%.caught)

# Copies without one of the engine's guards that the pipeline model shows to
# be covered by another guard. Each must pass.
EQUIVALENT := pipe_in_order_only pipe_hold_only

pipe_in_order_only.src   := engine_pipeline
pipe_in_order_only.sed   := $(no_token_wait); $(hold_at_issue); $(no_collision)
pipe_hold_only.src       := engine_pipeline
pipe_hold_only.sed       := $(no_token_wait); \
  s/^    if j < i then a := j; endif;/    if j < i \& (chain[j].kind != B_COMMIT | chain[i].kind = B_COMMIT) then a := j; endif;/

equivalent: $(EQUIVALENT:%=$(BUILD)/equivalent/%.pass)

$(BUILD)/equivalent/%.pass: $(BUILD)/$$($$*.src).m $(BUILD)/rumur.version
	mkdir -p $(BUILD)/equivalent
	sed -e '$($*.sed)' $< > $(BUILD)/equivalent/$*.m
	! cmp -s $< $(BUILD)/equivalent/$*.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off $(BUILD)/equivalent/$*.m --output $(BUILD)/equivalent/$*.c
	$(CC) $(CFLAGS) -o $(BUILD)/equivalent/$* $(BUILD)/equivalent/$*.c -lpthread
	timeout $(EQUIVALENT_TIMEOUT) $(BUILD)/equivalent/$* > $(BUILD)/equivalent/$*.log 2>&1 || { tail -n 60 $(BUILD)/equivalent/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/equivalent/$*.log
	grep -E "states, .* rules fired in" $(BUILD)/equivalent/$*.log | tee $@

$(BUILD)/planted/%.caught: $(BUILD)/$$($$*.src).m $(BUILD)/rumur.version
	mkdir -p $(BUILD)/planted
	sed -e '$($*.sed)' $< > $(BUILD)/planted/$*.m
	! cmp -s $< $(BUILD)/planted/$*.m
	$(RUMUR) --threads $(THREADS) --deadlock-detection off $(BUILD)/planted/$*.m --output $(BUILD)/planted/$*.c
	$(CC) $(CFLAGS) -o $(BUILD)/planted/$* $(BUILD)/planted/$*.c -lpthread
	! timeout $(or $($*.timeout),$(TIMEOUT)) $(BUILD)/planted/$* > $(BUILD)/planted/$*.log 2>&1
	grep -q "$($*.expect)" $(BUILD)/planted/$*.log
	grep -m1 -F "$($*.expect)" $(BUILD)/planted/$*.log | tee $@

clean:
	rm -rf $(BUILD)

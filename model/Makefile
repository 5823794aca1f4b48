# Murphi models of the lookup engine protocol (Rumur)

BUILD   ?= ../build/engine/model
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
TIMEOUT ?= 300

MODELS := engine_messages engine_pipeline

.PHONY: all planted clean
all: $(MODELS:%=$(BUILD)/%.pass) $(MODELS:%=$(BUILD)/%_scrub.pass)

$(BUILD):
	mkdir -p $@

# A run passes only when the verifier exits cleanly and prints its verdict.
define verify
	$(RUMUR) --deadlock-detection off $< --output $(@:.pass=.c)
	$(CC) $(CFLAGS) -o $(@:.pass=) $(@:.pass=.c) -lpthread
	timeout $(TIMEOUT) $(@:.pass=) > $(@:.pass=.log) 2>&1 || { tail -n 60 $(@:.pass=.log); exit 1; }
	grep -q "No error found" $(@:.pass=.log)
	grep -E "states, .* rules fired in" $(@:.pass=.log) | tee $@
endef

$(BUILD)/%.pass: %.m | $(BUILD)
	$(verify)

# Each model runs a second time with every absent release committing, the
# only protocol change that clearing uncorrectable ways brings.
$(BUILD)/%_scrub.m: %.m | $(BUILD)
	sed -e 's/^  SCRUB : false;/  SCRUB : true;/' $< > $@
	! cmp -s $< $@

$(BUILD)/%_scrub.pass: $(BUILD)/%_scrub.m
	$(verify)

.SECONDARY: $(MODELS:%=$(BUILD)/%_scrub.m)

# Planted protocol bugs: each copy must fail with the named message. A copy
# that passes, fails to build, times out or fails for another reason stops
# the target. A failing liveness proof takes far longer than a passing one,
# so msg_fill_not_failed has its own limit. pipe_load_during_commit is not
# caught at this model size.
PLANTED := \
  msg_no_stall msg_no_victim_wb msg_no_reissue msg_ready_early \
  pipe_no_stall pipe_commit_not_held pipe_miss_while_not_ready msg_fill_not_failed \
  pipe_load_during_commit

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
pipe_no_stall.src          := engine_pipeline
pipe_no_stall.sed          := s/elsif set_held(s, e) then/elsif false then/
pipe_no_stall.expect       := one lookup holds a set
pipe_commit_not_held.src   := engine_pipeline
pipe_commit_not_held.sed   := s/if commit & set_of(commit_entry.bkt) = s then return true; endif;//
pipe_commit_not_held.expect := commit without its bucket
pipe_miss_while_not_ready.src := engine_pipeline
pipe_miss_while_not_ready.sed := s/elsif !usable then/elsif false then/; s/^    if usable & ctrl_ready then/    if true then/
pipe_miss_while_not_ready.expect := index equals the sequential reference
msg_fill_not_failed.src    := engine_messages
msg_fill_not_failed.sed    := s/^    if slots\[k\]\.fill != F_IDLE then/    if false then/
msg_fill_not_failed.expect := every request gets its result
msg_fill_not_failed.timeout := 1800
pipe_load_during_commit.src := engine_pipeline
pipe_load_during_commit.sed := s/if !o_out_valid & !o_commit & o_head < accepted/if !o_out_valid \& o_head < accepted/
pipe_load_during_commit.expect := index equals the sequential reference

planted: $(PLANTED:%=$(BUILD)/planted/%.caught)

.SECONDEXPANSION:

$(BUILD)/planted/%.caught: $$($$*.src).m | $(BUILD)
	mkdir -p $(BUILD)/planted
	sed -e '$($*.sed)' $< > $(BUILD)/planted/$*.m
	! cmp -s $< $(BUILD)/planted/$*.m
	$(RUMUR) --deadlock-detection off $(BUILD)/planted/$*.m --output $(BUILD)/planted/$*.c
	$(CC) $(CFLAGS) -o $(BUILD)/planted/$* $(BUILD)/planted/$*.c -lpthread
	! timeout $(or $($*.timeout),$(TIMEOUT)) $(BUILD)/planted/$* > $(BUILD)/planted/$*.log 2>&1
	grep -q "$($*.expect)" $(BUILD)/planted/$*.log
	grep -m1 -E "failed" $(BUILD)/planted/$*.log | tee $@

clean:
	rm -rf $(BUILD)

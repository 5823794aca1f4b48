# Build, check and release flow of the fingerprint engine

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/settings.mk

BUILD ?= build
VARIANT ?= A
PAYLOAD_BYTES ?= 4096
CLEAR_BUCKETS ?= 262144
SEED ?= $(PNR_SEED)

PRIMITIVES := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
# every variant has its own hash region file, and the build reads one
HASH_REGION := rtl/hash/hash_region_$(shell echo $(VARIANT) | tr AB ab).sv
RTL_PACKAGES := $(sort $(wildcard rtl/*_pkg.sv rtl/*/*_pkg.sv))
RTL_UNITS := $(filter-out $(RTL_PACKAGES) $(wildcard rtl/hash/hash_region_*.sv),$(sort $(wildcard rtl/*.sv rtl/*/*.sv)))
RTL := $(RTL_PACKAGES) $(RTL_UNITS) $(HASH_REGION)

SYNTH_DIR := $(BUILD)/flow/synth-$(VARIANT)
NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).json
HIER_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).hier.json
FLOORPLAN_REGIONS ?= 1
PNR_DIR := $(BUILD)/pnr-$(VARIANT)-s$(SEED)$(if $(filter 0,$(FLOORPLAN_REGIONS)),-noregions)
PROBE_DIR := $(BUILD)/flow/probe

.PHONY: all lint lint-variant test synth pack pnr seeds bit model faults ci full pins check-pins pin-probe unit \
	crossings crossing-cases shell-lock check-boundaries check-fanout clean FORCE
FORCE:

all: synth

# pin plan
pins:
	python3 scripts/pinplan.py

check-pins: $(NETLIST)
	python3 scripts/check_pins.py --lpf constraints/mildew.lpf --netlist $(NETLIST)

$(PROBE_DIR)/inputs.sha: FORCE
	python3 scripts/content_stamp.py $@ --text "$(DEVICE_FLAGS) $(PLACE_FLAGS) $(ROUTE_FLAGS)" flow/pin_probe.sv \
		flow/synth.tcl flow/floorplan.py flow/region_fix.py constraints/mildew.lpf

$(PROBE_DIR)/pin_probe.json: $(PROBE_DIR)/inputs.sha
	VARIANT=$(VARIANT) PAYLOAD_BYTES=$(PAYLOAD_BYTES) CLEAR_BUCKETS=$(CLEAR_BUCKETS) SYNTH_DIR=$(PROBE_DIR) \
		TOP=pin_probe RTL_SOURCES="flow/pin_probe.sv" $(YOSYS) -q -l $(PROBE_DIR)/yosys.log -c flow/synth.tcl
	python3 scripts/check_pins.py --lpf constraints/mildew.lpf --netlist $@

# two seeds, so the shell-lock check has a pair of images to compare
$(PROBE_DIR)/s%/report.json: $(PROBE_DIR)/pin_probe.json
	mkdir -p $(@D)
	rm -f $@
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf constraints/mildew.lpf --pre-place flow/floorplan.py \
		--pre-route flow/region_fix.py --seed $* $(PLACE_FLAGS) $(ROUTE_FLAGS) --report $@ --write $(@D)/routed.json \
		--textcfg $(@D)/pin_probe.config -l $(@D)/nextpnr.log > /dev/null
	ecppack $(ECPPACK_FLAGS) $(@D)/pin_probe.config $(@D)/pin_probe.bit

pin-probe: $(PROBE_DIR)/s1/report.json $(PROBE_DIR)/s2/report.json
	python3 scripts/timing_report.py --report $< --log $(PROBE_DIR)/s1/nextpnr.log \
		--require core_clk rx_sclk tx_sclk sdram_ctrl_clk | tee $(PROBE_DIR)/timing.md
	python3 scripts/check_shell_lock.py $(PROBE_DIR)/s1/routed.json $(PROBE_DIR)/s2/routed.json

# lint
lint:
	$(MAKE) --no-print-directory lint-variant VARIANT=A
	$(MAKE) --no-print-directory lint-variant VARIANT=B

lint-variant:
	verilator $(VERILATOR_FLAGS) --top-module $(SYNTH_TOP) -GVARIANT='"$(VARIANT)"' flow/lint.vlt $(PRIMITIVES) $(RTL)

# tests of the verification tree
test:
	bash tests/run.sh ci

model:
	$(MAKE) -C model

# synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	python3 scripts/content_stamp.py $@ --text "$(VARIANT) $(PAYLOAD_BYTES) $(CLEAR_BUCKETS) $$($(YOSYS) -V)" \
		flow/synth.tcl $(RTL)

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	VARIANT=$(VARIANT) PAYLOAD_BYTES=$(PAYLOAD_BYTES) CLEAR_BUCKETS=$(CLEAR_BUCKETS) SYNTH_DIR=$(SYNTH_DIR) \
		TOP=$(SYNTH_TOP) RTL_SOURCES="$(RTL)" $(YOSYS) -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl

synth: $(NETLIST)
	grep -A40 'Printing statistics' $(SYNTH_DIR)/utilization.txt | grep -E 'LUT4|TRELLIS_FF|DP16KD|CCU2C|DPR16X4|cells' || true

# registered boundaries between the blocks of mildew_top, on the netlist before flattening; a net that the known
# issues list for this step is allowed, and no other
check-boundaries: $(NETLIST)
	python3 scripts/check_boundaries.py $(HIER_NETLIST) --known-issues tests/known_issues.md --step boundaries-$(VARIANT)

# loads of the engine's flip-flops, on the engine as synthesized in the design
check-fanout: $(NETLIST)
	python3 scripts/check_fanout.py $(HIER_NETLIST) --top 'lookup_engine$$mildew_top.engine' --port core_rst --list 10

# packing only, for CI
pack: $(NETLIST)
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(NETLIST) --lpf constraints/mildew.lpf --pack-only \
		-l $(SYNTH_DIR)/pack.log > /dev/null

# placement and routing
$(PNR_DIR)/inputs.sha: $(NETLIST) FORCE
	python3 scripts/content_stamp.py $@ --text "$(DEVICE_FLAGS) $(PLACE_FLAGS) $(ROUTE_FLAGS) $(SEED) $(FLOORPLAN_REGIONS) $(PNR_TIMEOUT)" \
		$(NETLIST) constraints/mildew.lpf flow/floorplan.py flow/region_fix.py

$(PNR_DIR)/report.json: $(PNR_DIR)/inputs.sha
	rm -f $@
	FLOORPLAN_REGIONS=$(FLOORPLAN_REGIONS) /usr/bin/time -v -o $(PNR_DIR)/time.txt timeout $(PNR_TIMEOUT) \
		nextpnr-ecp5 $(DEVICE_FLAGS) --json $(NETLIST) \
		--lpf constraints/mildew.lpf --pre-place flow/floorplan.py $(if $(filter 0,$(FLOORPLAN_REGIONS)),,--pre-route flow/region_fix.py) \
		--seed $(SEED) $(PLACE_FLAGS) $(ROUTE_FLAGS) \
		--report $@ --detailed-timing-report --write $(PNR_DIR)/routed.json --textcfg $(PNR_DIR)/mildew.config \
		-l $(PNR_DIR)/nextpnr.log > /dev/null || test -s $@

# the summary is kept whether timing passes or not, and pnr fails on it afterwards
$(PNR_DIR)/timing.md: $(PNR_DIR)/report.json
	python3 scripts/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png --legend $(PNR_DIR)/legend.txt
	python3 scripts/timing_report.py --report $< --log $(PNR_DIR)/nextpnr.log > $@.tmp || true
	mv $@.tmp $@

pnr: $(PNR_DIR)/timing.md
	cat $<
	grep -q '^timing_report: PASS' $<

seed-%: $(NETLIST)
	$(MAKE) --no-print-directory pnr SEED=$* > $(BUILD)/pnr-$(VARIANT)-s$*.out 2>&1

# the committed seed and at least one other must pass, and all four are reported
seeds: $(NETLIST)
	$(MAKE) -k -j4 $(addprefix seed-,$(PNR_SEED) $(EXTRA_SEEDS)) || true
	passed=0; for seed in $(PNR_SEED) $(EXTRA_SEEDS); do \
		summary=$(BUILD)/pnr-$(VARIANT)-s$$seed/timing.md; \
		result=$$(tail -n 1 $$summary 2>/dev/null || echo "timing_report: no summary"); \
		echo "$(VARIANT) seed $$seed: $$result"; \
		if [[ $$result == *PASS* ]]; then \
			[[ $$seed == $(PNR_SEED) ]] && committed=1 || passed=$$((passed + 1)); \
		fi; \
	done; [[ $${committed:-0} == 1 && $$passed -ge 1 ]]

bit: $(PNR_DIR)/timing.md
	ecppack $(ECPPACK_FLAGS) $(PNR_DIR)/mildew.config $(PNR_DIR)/mildew.bit

# one unit alone in its floorplan region, for early timing and fill; the netlist is shared by the seeds, and
# each seed places and routes in a folder of its own
UNIT ?= hash_region
REGION ?= hash
UNIT_MHZ ?= 120
UNIT_INSTANCE ?=
UNIT_SEEDS ?= $(SEED)
UNIT_DIR := $(BUILD)/pnr-unit-$(UNIT)-$(VARIANT)

$(UNIT_DIR)/inputs.sha: FORCE
	python3 scripts/content_stamp.py $@ --text "$(UNIT) $(VARIANT) $(PAYLOAD_BYTES) $(CLEAR_BUCKETS)" \
		flow/synth.tcl $(RTL)

$(UNIT_DIR)/$(UNIT).json: $(UNIT_DIR)/inputs.sha
	KEEP_BLOCKS=0 VARIANT=$(VARIANT) PAYLOAD_BYTES=$(PAYLOAD_BYTES) CLEAR_BUCKETS=$(CLEAR_BUCKETS) SYNTH_DIR=$(UNIT_DIR) \
		TOP=$(UNIT) RTL_SOURCES="$(RTL)" $(YOSYS) -q -l $(UNIT_DIR)/yosys.log -c flow/synth.tcl

.PRECIOUS: $(UNIT_DIR)/s%/inputs.sha
$(UNIT_DIR)/s%/inputs.sha: $(UNIT_DIR)/$(UNIT).json FORCE
	python3 scripts/content_stamp.py $@ --text "$(REGION) $(UNIT_INSTANCE) $(UNIT_MHZ) $* $(DEVICE_FLAGS) \
		$(PLACE_FLAGS) $(ROUTE_FLAGS)" $(UNIT_DIR)/$(UNIT).json flow/region_only.py flow/floorplan.py

$(UNIT_DIR)/s%/report.json: $(UNIT_DIR)/s%/inputs.sha
	rm -f $@
	REGION=$(REGION) UNIT_INSTANCE=$(UNIT_INSTANCE) /usr/bin/time -v -o $(@D)/time.txt nextpnr-ecp5 $(DEVICE_FLAGS) \
		--out-of-context --json $(UNIT_DIR)/$(UNIT).json --pre-place flow/region_only.py --freq $(UNIT_MHZ) \
		--seed $* $(PLACE_FLAGS) $(ROUTE_FLAGS) --report $@ --detailed-timing-report --write $(@D)/routed.json \
		-l $(@D)/nextpnr.log > /dev/null || test -s $@

unit: $(foreach seed,$(UNIT_SEEDS),$(UNIT_DIR)/s$(seed)/report.json)
	for seed in $(UNIT_SEEDS); do \
		python3 scripts/placement_png.py $(UNIT_DIR)/s$$seed/routed.json $(UNIT_DIR)/s$$seed/placement.png; \
		echo "seed $$seed"; \
		grep -E 'Max frequency|TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW' $(UNIT_DIR)/s$$seed/nextpnr.log | tail -n 8; \
	done

# checks on routed images
crossings: $(PNR_DIR)/report.json
	python3 scripts/check_crossings.py --netlist $(PNR_DIR)/routed.json --report $(PNR_DIR)/report.json

shell-lock:
	python3 scripts/check_shell_lock.py $(BUILD)/pnr-A-s$(PNR_SEED)/routed.json $(BUILD)/pnr-B-s$(PNR_SEED)/routed.json

# The crossing check's own cases: the SDRAM PHY alone with the design's pins and clock names, routed once as it is
# and once from a copy whose read-data registers lack syn_useioff, so that they stay in the fabric. Against the
# SDRAM read-data row of the crossing list the first must pass, and the second must fail on all 32 capture flops
# as crossings that no row names.
CROSSING_CASES := $(BUILD)/flow/crossing-cases
PHY_CAPTURE := (\* syn_useioff = IO_REGISTERS \*) logic \[31:0\] in_dq;

.PRECIOUS: $(CROSSING_CASES)/%/inputs.sha
$(CROSSING_CASES)/%/inputs.sha: FORCE
	python3 scripts/content_stamp.py $@ --text "$* $(DEVICE_FLAGS) $(PLACE_FLAGS) $(ROUTE_FLAGS) $$($(YOSYS) -V)" \
		rtl/sdram/sdram_phy.sv tests/cases/crossing_sdram_capture.sv flow/synth.tcl constraints/mildew.lpf

$(CROSSING_CASES)/%/routed.json: $(CROSSING_CASES)/%/inputs.sha
	grep -q '$(PHY_CAPTURE)' rtl/sdram/sdram_phy.sv
	sed -e '$(if $(filter fabric,$*),s/$(PHY_CAPTURE)/logic [31:0] in_dq;/)' rtl/sdram/sdram_phy.sv > $(@D)/sdram_phy.sv
	VARIANT=A PAYLOAD_BYTES=256 CLEAR_BUCKETS=64 SYNTH_DIR=$(@D) TOP=crossing_sdram_capture \
		RTL_SOURCES="$(@D)/sdram_phy.sv tests/cases/crossing_sdram_capture.sv" $(YOSYS) -q -l $(@D)/yosys.log -c flow/synth.tcl
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(@D)/crossing_sdram_capture.json --lpf constraints/mildew.lpf $(PLACE_FLAGS) \
		$(ROUTE_FLAGS) --report $(@D)/report.json --detailed-timing-report --write $@ -l $(@D)/nextpnr.log > /dev/null

crossing-cases: $(CROSSING_CASES)/io/routed.json $(CROSSING_CASES)/fabric/routed.json
	(head -n 1 flow/crossings.csv; grep '^pin,sdram,' flow/crossings.csv) > $(CROSSING_CASES)/list.csv
	test $$(wc -l < $(CROSSING_CASES)/list.csv) -eq 2
	python3 scripts/check_crossings.py --netlist $(CROSSING_CASES)/io/routed.json --report $(CROSSING_CASES)/io/report.json \
		--list $(CROSSING_CASES)/list.csv > $(CROSSING_CASES)/io/check.log
	tail -n 1 $(CROSSING_CASES)/io/check.log
	status=0; python3 scripts/check_crossings.py --netlist $(CROSSING_CASES)/fabric/routed.json \
		--report $(CROSSING_CASES)/fabric/report.json --list $(CROSSING_CASES)/list.csv \
		> $(CROSSING_CASES)/fabric/check.log || status=$$?; tail -n 1 $(CROSSING_CASES)/fabric/check.log; test $$status -eq 1
	test $$(grep -c '^check_crossings: undocumented crossing pin -> sdram into sdram_controller\.phy\.in_dq' \
		$(CROSSING_CASES)/fabric/check.log) -eq 32

# planted faults
faults:
	bash tests/faults/run.sh

# what CI runs, and the release runs
ci: lint test
	$(MAKE) synth check-pins pack check-boundaries check-fanout VARIANT=A
	$(MAKE) synth check-pins pack check-boundaries VARIANT=B
	$(MAKE) pin-probe
	$(MAKE) crossing-cases
	$(MAKE) faults

full:
	$(MAKE) seeds VARIANT=A
	$(MAKE) seeds VARIANT=B
	$(MAKE) crossings bit VARIANT=A
	$(MAKE) crossings bit VARIANT=B
	$(MAKE) shell-lock
	bash tests/run.sh full

clean:
	rm -rf $(BUILD)/flow $(BUILD)/pnr-*

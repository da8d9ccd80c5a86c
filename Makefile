# Kankan-FRL build

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= $(shell n=$$(nproc); echo $$(( n < 8 ? n : 8 )))
BUILD := build
LEVELS := frl_lane kankan_frl

# The release that make signoff and make handoff judge and hand over: release
# 1.5, a new layout of both levels from a patched copy of the sources
# (RELEASE_PATCHES), with spare cell clusters put in after routing
# (eco/spare.mk). rtl/ keeps its locked content. Its sign-off runs are linked
# by level name in SIGNOFF_RUNS, which the own checks read.
SIGNOFF_RUNS := $(BUILD)/signoff-1.5
RELEASE_LANE := $(BUILD)/spare/frl_lane/spare
RELEASE_TOP := $(BUILD)/spare/kankan_frl/spare
STAGES := floorplan pdn place cts route finish eco

# The release's sources: rtl/ and the tests with the fixes since the freeze applied, in order
SRC := $(BUILD)/src
RELEASE_PATCHES := eco/splice_owed_rtl.patch eco/splice_owed_tests.patch eco/fixes_1.5_rtl.patch eco/fixes_1.5_tests.patch \
	eco/fixes_1.5_part2_rtl.patch eco/fixes_1.5_part2_tests.patch eco/fixes_1.5_part3_rtl.patch eco/fixes_1.5_part3_tests.patch

# Design file, black boxes and resets of each level
frl_lane_DESIGN := $(SRC)/designs/frl_lane.json
frl_lane_BLACKBOXES :=
frl_lane_RESETS := rst_core_n
kankan_frl_DESIGN := $(SRC)/design.json
kankan_frl_BLACKBOXES := frl_lane
kankan_frl_RESETS := rst_core_n rst_sb_n

# List a design file's sources, include folders first
design_sources = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(["+incdir+" + i for i in d.get("inc") or []] + d["files"]))' $(1) 2>/dev/null)

# Rewrite a stamp only when the content of its inputs changes, so that a stage is redone on content alone
# The new hash goes through a file of the shell's own, since CI makes the
# same stamp from checks that run side by side
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(2)"; } | sha256sum | cut -d' ' -f1 > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "stamp: $@ changed"; fi
endef

# Copy the sources and apply the patches, redone when a patch or a copied file changes
.PHONY: source
source: $(SRC)/copied
$(SRC).stamp: FORCE
	$(call stamp,$(RELEASE_PATCHES) scripts/eco_source.py $(shell find rtl tb model tests/cases tests/unit tests/faults designs -type f | sort) design.json,source)
$(SRC)/copied: $(SRC).stamp
	python3 scripts/eco_source.py --out $(SRC) $(RELEASE_PATCHES)
	cp $< $@

.PHONY: all ci synth place equiv early signoff power-sources memory-list memory-check memory-check-selftest vt-check vt-check-selftest floorplan-check check-place-frl_lane versions clean FORCE
all: synth

# Memory list of the release, without the withdrawn 256x64 shape
memory-list: $(BUILD)/memory_list.txt
$(BUILD)/memory_list.stamp: FORCE
	$(call stamp,scripts/memory_list.py $(wildcard $(PLATFORM_DIR)/lef/*.lef),$(PLATFORM_DIR))
$(BUILD)/memory_list.txt: $(BUILD)/memory_list.stamp
	python3 scripts/memory_list.py build $@

# Check every netlist and layout built so far for the withdrawn shape
memory-check:
	python3 scripts/memory_list.py check $(or $(wildcard $(BUILD)/*/synth.v $(BUILD)/*/place.def $(BUILD)/*/route.def $(BUILD)/*/finish.def $(BUILD)/*/eco.def \
		$(BUILD)/eco/*/synth.v $(BUILD)/eco/*/eco.def $(BUILD)/spare/*/spare.def),$(BUILD)/frl_lane/synth.v)

# Prove that the check fails on a netlist with the withdrawn shape
memory-check-selftest:
	@if python3 scripts/memory_list.py check tests/cases/memory_256x64/netlist.v; then \
		echo "memory-check-selftest: FAIL, the 256x64 instance went unseen"; exit 1; \
	else \
		echo "memory-check-selftest: PASS, the check caught the 256x64 instance"; \
	fi

# Hold every netlist built so far to the SLVT share of the specification
vt-check:
	python3 scripts/vt_share.py $(wildcard $(BUILD)/*/synth.v $(BUILD)/*/place.v $(BUILD)/*/finish.v $(BUILD)/*/eco.v $(BUILD)/eco/*/synth.v $(BUILD)/eco/*/eco.v \
		$(BUILD)/spare/*/spare.v)

# Prove that the share check fails on a netlist of mostly SLVT cells
vt-check-selftest:
	@if python3 scripts/vt_share.py tests/cases/vt_bad/netlist.v; then \
		echo "vt-check-selftest: FAIL, the SLVT share went unseen"; exit 1; \
	else \
		echo "vt-check-selftest: PASS, the check caught the SLVT share"; \
	fi

# Floorplan rules on the placed and the released layout of both levels and on the top's abstract, after the bad cases
floorplan-check: $(BUILD)/frl_lane/place.odb $(BUILD)/kankan_frl/place.odb $(BUILD)/kankan_frl/kankan_frl.lef
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/check_floorplan.py frl_lane --def $(BUILD)/frl_lane/place.def
	python3 scripts/check_floorplan.py kankan_frl --def $(BUILD)/kankan_frl/place.def --block-lef $(BUILD)/frl_lane/frl_lane.lef
	python3 scripts/check_floorplan.py kankan_frl --lef $(BUILD)/kankan_frl/kankan_frl.lef --block-lef $(BUILD)/frl_lane/frl_lane.lef
	python3 scripts/check_floorplan.py frl_lane --def $(RELEASE_LANE).def
	python3 scripts/check_floorplan.py kankan_frl --def $(RELEASE_TOP).def --block-lef $(SPARE_LANE)/frl_lane.lef

# Placed cell area over row area in the top's band, strips and channels, placed and final
.PHONY: density
density:
	python3 scripts/region_density.py --def $(BUILD)/kankan_frl/place.def --block-lef $(BUILD)/frl_lane/frl_lane.lef --bin 5 --bin 30
	python3 scripts/region_density.py --def $(BUILD)/kankan_frl/$(FINAL_kankan_frl).def --block-lef $(BUILD)/frl_lane/frl_lane.lef --bin 5 --bin 30

# Pins and outline of the top's abstract against release 1.1's, after the bad case
# The abstract is not a prerequisite, so the check never starts the router and fails when it is missing.
.PHONY: pin-check
PIN_CHECK_LEF ?= $(BUILD)/kankan_frl/kankan_frl.lef
pin-check:
	python3 scripts/compare_pins.py --self-test
	python3 scripts/compare_pins.py tests/cases/pins_1.1/kankan_frl.pins $(PIN_CHECK_LEF)

# Stages of one level: synthesis, then the router's stages, each on the one before
define level_rules
.PHONY: synth-$(1) place-$(1) equiv-$(1) early-$(1) signoff-$(1) $(addsuffix -$(1),$(STAGES))

synth-$(1): $(BUILD)/$(1)/synth.v

# The stamp covers the level's own sources in the copy, read from its design
# file once the copy exists, so that a change to one level leaves the other be
$(BUILD)/$(1)/synth.stamp: FORCE $(SRC)/copied $(BUILD)/memory_list.txt
	$$(call stamp,$$(filter-out +incdir+%,$$(call design_sources,$($(1)_DESIGN))) $($(1)_DESIGN) \
		constraints/$(1).func.sdc tools/synth.tcl tools/tools.mk $(BUILD)/memory_list.txt,$($(1)_BLACKBOXES))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp $(BUILD)/memory_list.txt
	@echo "synth: $(1) from $($(1)_DESIGN)"
	@printf '%s\n' $$(call design_sources,$($(1)_DESIGN)) > $(BUILD)/$(1)/rtl.f
	LEVEL=$(1) TOP=$(1) BUILD_DIR=$(BUILD)/$(1) RTL_LIST=$(BUILD)/$(1)/rtl.f \
	SDC_FUNC=constraints/$(1).func.sdc MEMORY_LIST=$(BUILD)/memory_list.txt \
	BLACKBOXES="$($(1)_BLACKBOXES)" RESETS="$($(1)_RESETS)" THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(SYNTH) 2>&1 | tee $(BUILD)/$(1)/synth.log
	cp constraints/$(1).func.sdc $(BUILD)/$(1)/synth.sdc
	python3 scripts/memory_list.py check $$@

floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
pdn-$(1): $(BUILD)/$(1)/pdn.odb
place-$(1): $(BUILD)/$(1)/place.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
route-$(1): $(BUILD)/$(1)/route.odb
finish-$(1): $(BUILD)/$(1)/finish.odb

$(BUILD)/$(1)/floorplan.stamp: FORCE $(BUILD)/$(1)/synth.v $(VIEWS_$(1))
	$$(call stamp,$(BUILD)/$(1)/synth.v constraints/$(1).func.sdc constraints/$(1).shift.sdc \
		$(filter-out flow/common/eco.tcl flow/common/spare.tcl,$(wildcard flow/common/*.tcl flow/common/*.py)) $(wildcard flow/$(1)/setup.tcl) flow/$(1)/floorplan.tcl $$(ROUTER_INPUTS_$(1)),floorplan)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	$$(call route_stage,$(1),floorplan)
endef

# Run one stage script of the router
define route_stage
	@echo "$(2): $(1) with $(THREADS) threads"
	LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth.v \
	SDC_FUNC=constraints/$(1).func.sdc SDC_SHIFT=constraints/$(1).shift.sdc \
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="RVT LVT" $(ROUTER_ENV_$(1)) \
		$(ROUTER) flow/$(1)/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/$(2).log
	@test -s $(BUILD)/$(1)/$(2).odb || { echo "$(2): $(1) wrote no $(2).odb"; exit 1; }
endef

# Stage after stage on the database of the one before
define stage_rules
$(BUILD)/$(1)/$(3).stamp: FORCE $(BUILD)/$(1)/$(2).odb
	$$(call stamp,$(BUILD)/$(1)/$(2).odb $(filter-out flow/common/eco.tcl flow/common/spare.tcl,$(wildcard flow/common/*.tcl flow/common/*.py)) $(wildcard flow/$(1)/setup.tcl) flow/$(1)/$(3).tcl $(if $(filter eco,$(3)),flow/common/eco.tcl $(wildcard flow/$(1)/rcx_extract.tcl)) \
		constraints/$(1).func.sdc constraints/$(1).shift.sdc $$(ROUTER_INPUTS_$(1)),$(3))

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/$(3).stamp $(BUILD)/$(1)/$(2).odb
	$$(call route_stage,$(1),$(3))
endef

# The stage that each level signs off and hands over: the top's sign-off ECO
# round follows its finish stage
FINAL_frl_lane := finish
FINAL_kankan_frl := eco

# The top is laid out around the partition's abstract and timing views of its final stage,
# so that a build from empty never lays the top out on the placed partition's views
VIEWS_kankan_frl := $(BUILD)/frl_lane/$(FINAL_frl_lane).odb
ROUTER_INPUTS_kankan_frl = $(wildcard $(BUILD)/frl_lane/frl_lane.lef $(BUILD)/frl_lane/frl_lane_*.lib) tests/cases/pins_1.1/kankan_frl.pins
ROUTER_ENV_kankan_frl := BLOCK_DIR=$(BUILD)/frl_lane

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,pdn)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),pdn,place)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),place,cts)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),cts,route)))
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),route,finish)))
$(eval $(call stage_rules,kankan_frl,finish,eco))

eco-kankan_frl: $(BUILD)/kankan_frl/eco.odb

synth: $(addprefix synth-,$(LEVELS))

# Partition at two symbols a cycle: a patched copy of rtl/, synthesized as synth-frl_lane is
SPC2 := $(BUILD)/spc2
SPC2_PATCH := runs/spc2/symbols_per_cycle_2.patch
.PHONY: synth-spc2
synth-spc2: $(BUILD)/memory_list.txt
	rm -rf $(SPC2)
	mkdir -p $(SPC2)
	cp -r rtl $(SPC2)/rtl
	patch -p1 -d $(SPC2) < $(SPC2_PATCH)
	printf '%s\n' $(patsubst rtl/%,$(SPC2)/rtl/%,$(patsubst rtl/frl_lane.sv,rtl/character_fifo.sv rtl/frl_lane.sv,$(call design_sources,designs/frl_lane.json))) > $(SPC2)/rtl.f
	@echo "synth-spc2: frl_lane from the patched copy in $(SPC2)"
	LEVEL=frl_lane TOP=frl_lane BUILD_DIR=$(SPC2) RTL_LIST=$(SPC2)/rtl.f \
	SDC_FUNC=constraints/frl_lane.func.sdc MEMORY_LIST=$(BUILD)/memory_list.txt \
	BLACKBOXES="$(frl_lane_BLACKBOXES)" RESETS="$(frl_lane_RESETS)" THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(SYNTH) 2>&1 | tee $(SPC2)/synth.log
	python3 scripts/memory_list.py check $(SPC2)/synth.v
	@echo "synth-spc2: $$(awk '$$1 == "cells" {print $$2}' $(SPC2)/synth.summary) cells at SYMBOLS_PER_CYCLE 2"
place: place-frl_lane

# Check the placed partition: legal macros and a connected supply
check-place-frl_lane: $(BUILD)/frl_lane/place.odb
	LEVEL=frl_lane BUILD_DIR=$(BUILD)/frl_lane PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_PLACED)

# Write the placed netlist, the last of the landing flow
$(BUILD)/frl_lane/place.v: $(BUILD)/frl_lane/place.odb
	ODB=$< NETLIST_OUT=$@ $(ROUTER) tools/write_netlist.tcl

# Prove the placed netlist equal to the RTL
equiv-frl_lane: $(BUILD)/frl_lane/place.v $(BUILD)/memory_list.txt
	LEVEL=frl_lane TOP=frl_lane RTL_LIST=$(BUILD)/frl_lane/rtl.f MEMORY_LIST=$(BUILD)/memory_list.txt \
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(EQUIV) frl_lane $< $(BUILD)/frl_lane/equiv

# Early sign-off: the partition on its placed layout, the top on its netlist
early-frl_lane: $(BUILD)/frl_lane/place.odb
	signoff run signoff/frl_lane-1.5.toml --early $(BUILD)/frl_lane/place.def
early-kankan_frl: $(BUILD)/kankan_frl/synth.v
	signoff run signoff/kankan_frl-1.5.toml --early $(BUILD)/kankan_frl/synth.v
early: early-frl_lane early-kankan_frl

# Feed points of the bumps on the top's M9 straps, for the drop analysis
power-sources: $(BUILD)/kankan_frl/pdn.odb
	python3 scripts/power_sources.py $(BUILD)/kankan_frl/pdn.def signoff/kankan_frl.power.toml

# Whole sign-off of the release, partition first, then the own checks; SIGNOFF_FLAGS passes
# options such as --record (write the figures to runs/signoff.csv) or -j (cores)
SIGNOFF_FLAGS ?=
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-frl_lane-1.5 || status=1; \
	$(MAKE) --no-print-directory signoff-kankan_frl-1.5 || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The project's own sign-off checks, each run even after another fails, with a log each in build/own
OWN_CHECKS := four-state four-state-netlist flat-timing-selftest flat-timing port-register-skew scan-shift \
	floorplan-check pin-check-1.5 spare-check memory-check-selftest memory-check vt-check-selftest vt-check ir-spread-selftest ir-spread
OWN := $(BUILD)/own
.PHONY: own-checks $(OWN_CHECKS)
own-checks:
	@mkdir -p $(OWN)
	@: > $(OWN)/summary.txt; failed=0; \
	for check in $(OWN_CHECKS); do \
		echo "own: $$check, log in $(OWN)/$$check.log"; \
		if $(MAKE) --no-print-directory $$check > $(OWN)/$$check.log 2>&1; then \
			echo "PASS  $$check" >> $(OWN)/summary.txt; \
		else \
			echo "FAIL  $$check" >> $(OWN)/summary.txt; failed=$$((failed + 1)); \
		fi; \
	done; \
	cat $(OWN)/summary.txt; \
	test $$failed -eq 0

# Equivalence proofs of the partition's surviving mutants, after the bad case
MUTANT_THREADS ?= 2
.PHONY: mutant-proofs
mutant-proofs:
	$(MUTANT_PROOFS) --self-test --threads $(MUTANT_THREADS) --build $(BUILD)/mutant_proofs/selftest
	$(MUTANT_PROOFS) --threads $(MUTANT_THREADS) --build $(BUILD)/mutant_proofs

# Flat timing of the top, and of the partition alone beside it, in both modes at both corners,
# with the clock arrival at the port registers of both levels in the functional mode
FLAT_TIMING := $(BUILD)/flat_timing
FLAT_SESSIONS := $(foreach level,kankan_frl frl_lane,$(foreach mode,func shift,$(foreach corner,SS FF,$(level).$(mode).$(corner))))
session_part = $(word $(1),$(subst ., ,$(2)))
.PHONY: flat-timing flat-timing-sessions flat-timing-selftest port-register-skew scan-shift
flat-timing:
	rm -rf $(FLAT_TIMING)/*.*.*
	-$(MAKE) --no-print-directory -j 4 -k flat-timing-sessions
	python3 scripts/timing_summary.py $(FLAT_TIMING) --only timing

# Judge the port registers' clock arrival in the sessions of the last flat-timing run
port-register-skew:
	python3 scripts/timing_summary.py $(FLAT_TIMING) --only arrival
flat-timing-sessions: $(addprefix flat-timing-,$(FLAT_SESSIONS))
flat-timing-%:
	@mkdir -p $(FLAT_TIMING)
	@echo "flat_timing: $*, log in $(FLAT_TIMING)/$*.log"
	LEVEL=$(call session_part,1,$*) MODE=$(call session_part,2,$*) CORNER=$(call session_part,3,$*) \
	SIGNOFF_DIR=$(SIGNOFF_RUNS) REPORT_DIR=$(FLAT_TIMING)/$* THREADS=1 PLATFORM_DIR=$(PLATFORM_DIR) \
		$(ROUTER) scripts/flat_timing.tcl > $(FLAT_TIMING)/$*.log 2>&1

# Show that flat timing fails on a short clock, and on heavy wires in every partition copy
FLAT_SELFTEST := $(FLAT_TIMING)/selftest
flat-timing-selftest:
	@mkdir -p $(FLAT_SELFTEST)
	sed 's/^\*C_UNIT 1 PF/*C_UNIT 3 PF/' $(SIGNOFF_RUNS)/frl_lane/parasitics/SS.spef > $(FLAT_SELFTEST)/heavy.spef
	grep -q '^\*C_UNIT 3 PF' $(FLAT_SELFTEST)/heavy.spef
	-LEVEL=frl_lane MODE=func CORNER=SS SDC=tests/cases/timing_bad/frl_lane.func.sdc SIGNOFF_DIR=$(SIGNOFF_RUNS) \
	REPORT_DIR=$(FLAT_SELFTEST)/short_clock PLATFORM_DIR=$(PLATFORM_DIR) \
		$(ROUTER) scripts/flat_timing.tcl > $(FLAT_SELFTEST)/short_clock.log 2>&1
	-LEVEL=kankan_frl MODE=func CORNER=SS PARTITION_SPEF=$(FLAT_SELFTEST)/heavy.spef SIGNOFF_DIR=$(SIGNOFF_RUNS) \
	REPORT_DIR=$(FLAT_SELFTEST)/heavy_wires PLATFORM_DIR=$(PLATFORM_DIR) \
		$(ROUTER) scripts/flat_timing.tcl > $(FLAT_SELFTEST)/heavy_wires.log 2>&1
	-ARRIVAL_LIMIT=1 LEVEL=frl_lane MODE=func CORNER=SS SIGNOFF_DIR=$(SIGNOFF_RUNS) \
	REPORT_DIR=$(FLAT_SELFTEST)/tight_arrival PLATFORM_DIR=$(PLATFORM_DIR) \
		$(ROUTER) scripts/flat_timing.tcl > $(FLAT_SELFTEST)/tight_arrival.log 2>&1
	@status=0; \
	for case in short_clock:'setup slack' heavy_wires:'setup slack' tight_arrival:'[0-9]* clk_core port registers lie over'; do \
		name=$${case%%:*}; pattern=$${case#*:}; \
		if grep -q "^flat_timing: MISS $$pattern" $(FLAT_SELFTEST)/$$name.log && grep -q '^flat_timing: FAIL' $(FLAT_SELFTEST)/$$name.log; then \
			echo "flat-timing-selftest: $$name caught: $$(grep -m1 '^flat_timing: MISS' $(FLAT_SELFTEST)/$$name.log | cut -c1-160)"; \
		else \
			echo "flat-timing-selftest: FAIL, $$name went unseen, see $(FLAT_SELFTEST)/$$name.log"; status=1; \
		fi; \
	done; \
	exit $$status

# Shift patterns through every scan chain of both routed levels, after the self-test
scan-shift:
	python3 scripts/scan_shift.py --self-test --build $(BUILD)/scan/selftest
	python3 scripts/scan_shift.py frl_lane --netlist $(SIGNOFF_RUNS)/frl_lane/layout/final.v --build $(BUILD)/scan/frl_lane
	python3 scripts/scan_shift.py kankan_frl --netlist $(SIGNOFF_RUNS)/kankan_frl/layout/final.v \
		--partition-netlist $(SIGNOFF_RUNS)/frl_lane/layout/final.v --build $(BUILD)/scan/kankan_frl

# Static drop of the top with the partitions' current spread along their supply pins, beside the lumped figure
.PHONY: ir-spread ir-spread-selftest
IR_SPREAD_ARGS = --def $(RELEASE_TOP).def --block-lef $(BUILD)/frl_lane/frl_lane.lef \
	--power $(SIGNOFF_RUNS)/kankan_frl/power/instances.tsv --partition-report $(SIGNOFF_RUNS)/frl_lane/report.json
ir-spread:
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/ir_spread.py $(IR_SPREAD_ARGS) --build $(BUILD)/ir_spread

# Show that the drop check fails with the feed points thinned to one per pad column
ir-spread-selftest:
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/ir_spread.py --self-test $(IR_SPREAD_ARGS) --build $(BUILD)/ir_spread/selftest

# Four-state run after reset, its bad case first, then on the routed netlists
four-state: $(SRC)/copied
	python3 scripts/four_state.py --self-test --simulator "$(FOUR_STATE)" --build $(BUILD)/four_state --source $(SRC)
four-state-netlist: $(SRC)/copied $(RELEASE_LANE).odb $(RELEASE_TOP).odb
	python3 scripts/four_state.py --netlist --simulator "$(FOUR_STATE)" --build $(BUILD)/four_state --source $(SRC) \
		--top-netlist $(RELEASE_TOP).v --partition-netlist $(RELEASE_LANE).v

# Run fault cases on an earlier RTL, one run each, where every one must fail:
# target, source patches, cases, and the RTL's name in the messages
define old_rtl_cases
.PHONY: $(1)
$(1):
	python3 scripts/eco_source.py --out $(BUILD)/$(1)/src $(2)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["bench"]["plusargs"] = ["+test=" + c for c in sys.argv[2:]]; \
		json.dump(d, open(sys.argv[1], "w"), indent=2)' $(BUILD)/$(1)/src/design.json $(3)
	-signoff run signoff/kankan_frl-1.5.toml -D src=$(BUILD)/$(1)/src --only design,bench -j 4 --out $(BUILD)/$(1)/run \
		> $(BUILD)/$(1)/run.log 2>&1
	@status=0; \
	grep -q '^PASS  design' $(BUILD)/$(1)/run.log || { echo "$(1): FAIL, the design check did not pass, see $(BUILD)/$(1)/run.log"; status=1; }; \
	for case in $(3); do \
		if grep -q "^ *fail run/test=$$$$case: BENCH FAIL" $(BUILD)/$(1)/run.log; then \
			echo "$(1): $$$$case fails on $(4), as it must"; \
		else \
			echo "$(1): FAIL, $$$$case did not fail on $(4), see $(BUILD)/$(1)/run.log"; status=1; \
		fi; \
	done; \
	exit $$$$status
endef

# The first fixes' cases on release 1.4's RTL, with their test patch alone.
# Case pause_whole, whose packets release 1.4 also replaces whole, is not one of them.
FIX_CASES := lock_full_rate lock_backlog lock_after_mixed table_reuse osd_sampling_change osd_edge_slot1 \
	pause_in_packet
$(eval $(call old_rtl_cases,cases-1.4,eco/splice_owed_rtl.patch eco/splice_owed_tests.patch eco/fixes_1.5_tests.patch,$(FIX_CASES),release 1.4's RTL))

# The second fixes' case on the RTL of the first fixes (commit 93d1558), with
# both test patches. Case lock_slips_bound runs at the delivery bound, which
# the first fixes meet too, so it is not one of them.
FIX_CASES_2 := pause_late_unit
$(eval $(call old_rtl_cases,cases-93d1558,eco/splice_owed_rtl.patch eco/splice_owed_tests.patch eco/fixes_1.5_rtl.patch \
	eco/fixes_1.5_tests.patch eco/fixes_1.5_part2_tests.patch,$(FIX_CASES_2),the RTL of commit 93d1558))

# The third fixes' cases on the RTL of the second fixes (commit 4240eca), with
# all three test patches. Case pause_late_unit's unit 2 left with its colour in
# one column only there, so it is one of them.
FIX_CASES_3 := pause_open_unit pause_late_unit
$(eval $(call old_rtl_cases,cases-4240eca,eco/splice_owed_rtl.patch eco/splice_owed_tests.patch eco/fixes_1.5_rtl.patch \
	eco/fixes_1.5_tests.patch eco/fixes_1.5_part2_rtl.patch eco/fixes_1.5_part2_tests.patch eco/fixes_1.5_part3_tests.patch,$(FIX_CASES_3),the RTL of commit 4240eca))

# Landing checks, each run even after another fails; the bench runs beside the flow
CI_CHECKS := ci-place ci-equiv ci-early ci-floorplan ci-netlists ci-four-state
.PHONY: ci-bench $(CI_CHECKS)
# The source copy is made first, since the checks that follow start side by side
ci:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory source
	@echo "ci: ci-bench in the background, log in $(BUILD)/ci-bench.log"
	@$(MAKE) --no-print-directory ci-bench > $(BUILD)/ci-bench.log 2>&1 & bench=$$!; \
	passed=0; failed=0; \
	for check in $(CI_CHECKS); do \
		echo "ci: $$check"; \
		if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$check FAILED"; fi; \
	done; \
	echo "ci: waiting for ci-bench"; \
	if wait $$bench; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: ci-bench FAILED"; fi; \
	cat $(BUILD)/ci-bench.log; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Both levels run side by side, each with its own log, to keep CI near its
# time aim; each level's log is printed whole after both end.
ci-bench: $(SRC)/copied
	status=0; \
	signoff run signoff/frl_lane-1.5.toml --only lock,design,bench,coverage,mutants -j 5 \
		> $(BUILD)/ci-bench-frl_lane.log 2>&1 & lane=$$!; \
	signoff run signoff/kankan_frl-1.5.toml --only lock,design,bench,coverage,mutants -j 8 \
		> $(BUILD)/ci-bench-kankan_frl.log 2>&1 & top=$$!; \
	wait $$lane || status=1; \
	wait $$top || status=1; \
	cat $(BUILD)/ci-bench-frl_lane.log $(BUILD)/ci-bench-kankan_frl.log; \
	exit $$status
ci-place: check-place-frl_lane
ci-equiv: equiv-frl_lane
ci-early: early-frl_lane early-kankan_frl
ci-floorplan: $(BUILD)/frl_lane/place.odb
	python3 scripts/check_floorplan.py
ci-four-state: four-state
ci-netlists: synth
	$(MAKE) --no-print-directory memory-check memory-check-selftest vt-check vt-check-selftest

# Views and hand-off files of both levels
VIEW_CORNERS := SS TT FF
view_names = $(1).lef $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib)
VIEWS := $(foreach level,$(LEVELS),$(call view_names,$(level)))
HANDOFF_FILES := $(VIEWS) \
	$(foreach level,$(LEVELS),$(level).gds $(level).v $(level).pg.v $(level).func.sdc $(level).shift.sdc \
		$(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).spef)) \
	integration.rst rebank.rst

# The partition's abstract and timing models come from its finish stage, which the top is built on
$(BUILD)/frl_lane/frl_lane.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/frl_lane/frl_lane_$(corner).lib): $(BUILD)/frl_lane/$(FINAL_frl_lane).odb
	@test -s $@ || { echo "views: the $(FINAL_frl_lane) stage of frl_lane wrote no $@"; exit 1; }

# The top's abstract, and its timing model at each corner in a session of its own
VIEW_ENV_kankan_frl = LEVEL=kankan_frl VIEW_STAGE=$(FINAL_kankan_frl) BUILD_DIR=$(BUILD)/kankan_frl BLOCK_DIR=$(BUILD)/frl_lane \
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="RVT LVT"
$(BUILD)/kankan_frl/kankan_frl.lef: $(BUILD)/kankan_frl/$(FINAL_kankan_frl).odb scripts/abstract_lef.tcl
	$(VIEW_ENV_kankan_frl) $(ROUTER) scripts/abstract_lef.tcl 2>&1 | tee $(BUILD)/kankan_frl/abstract.log
	@test -s $@ || { echo "views: no abstract of kankan_frl"; exit 1; }
$(BUILD)/kankan_frl/kankan_frl_%.lib: $(BUILD)/kankan_frl/$(FINAL_kankan_frl).odb flow/common/timing_view.tcl constraints/kankan_frl.func.sdc
	$(VIEW_ENV_kankan_frl) VIEW_CORNER=$* $(ROUTER) flow/common/timing_view.tcl 2>&1 | tee $(BUILD)/kankan_frl/timing_view_$*.log
	@test -s $@ || { echo "views: no $* timing model of kankan_frl"; exit 1; }

# Keep the top's views in its build folder once copied
.SECONDARY: $(BUILD)/kankan_frl/kankan_frl.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/kankan_frl/kankan_frl_$(corner).lib)

# Copy a view with a first line of its own that names its maker
# The tool's own first line carries its version, so it is dropped, and a tool
# update alone leaves the views equal to their committed copies.
define mark_view
	@mkdir -p $(@D)
	{ echo '$(1) Generated by make views: $(3). Do not edit.$(2)'; sed '1{/generated-by:/d}' $<; } > $@
endef

# The hand-off reads each level's sign-off run and never starts one, and its
# manifest holds each GDS to the one that run judged
$(BUILD)/signoff/%/report.json:
	@echo "handoff: no finished sign-off run of $* in $(@D), run make signoff-$* first"; exit 1

# Pictures of release 1.5: both routed levels, each with its spare clusters
# marked, the top's placement density, and its merged GDS with the partitions inside
IMAGES := doc/images
.PHONY: pictures
pictures: $(RELEASE_LANE).odb $(RELEASE_TOP).odb $(BUILD)/spare/kankan_frl/kankan_frl.gds
	QT_QPA_PLATFORM=offscreen DEF=$(RELEASE_LANE).def IMAGE=$(IMAGES)/frl_lane_route.png PLATFORM_DIR=$(PLATFORM_DIR) \
		openroad -exit -no_init scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def=$(RELEASE_LANE).def -rd lef_dir=$(PLATFORM_DIR)/lef -rd image=$(IMAGES)/frl_lane_spares.png \
		-r scripts/spare_picture.py
	QT_QPA_PLATFORM=offscreen DEF=$(RELEASE_TOP).def IMAGE=$(IMAGES)/kankan_frl_route.png PLATFORM_DIR=$(PLATFORM_DIR) \
	BLOCK_LEF=$(SPARE_LANE)/frl_lane.lef openroad -exit -no_init scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def=$(RELEASE_TOP).def -rd lef_dir=$(PLATFORM_DIR)/lef -rd block_lef=$(SPARE_LANE)/frl_lane.lef \
		-rd image=$(IMAGES)/kankan_frl_spares.png -r scripts/spare_picture.py
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/kankan_frl/place.def IMAGE=$(IMAGES)/kankan_frl_place.png PLATFORM_DIR=$(PLATFORM_DIR) \
	BLOCK_LEF=$(BUILD)/frl_lane/frl_lane.lef DENSITY=1 openroad -exit -no_init scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$(SPARE_TOP)/kankan_frl.gds -rd image=$(IMAGES)/kankan_frl_gds.png \
		-rd width=1400 -r scripts/gds_picture.py

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/frl_lane $(BUILD)/kankan_frl $(BUILD)/spare $(BUILD)/src $(BUILD)/memory_list.*

FORCE:

# Spare cells on both routed levels, their checks, sign-off and hand-off
include eco/spare.mk

# Release 1.3: the splice queue's ECO on release 1.2's routed lane partition

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/splice_owed_rtl.patch eco/splice_owed_tests.patch
ECO_REGISTERS := eco/splice_owed.registers
ECO_LANE := $(ECO)/frl_lane
ECO_TOP := $(ECO)/kankan_frl
HANDOFF_13 := $(BUILD)/handoff-1.3
SIGNOFF_RUNS_13 := $(BUILD)/signoff-1.3

.PHONY: eco-source eco-synth eco-lane eco-top eco-frozen eco-cases-1.2 signoff-frl_lane-1.3 signoff-kankan_frl-1.3 \
	handoff-1.3 handoff-views-1.3 views-1.3

# Patched copy of the sources, redone when a patch or a copied file changes
eco-source: $(ECO_SRC)/copied
$(ECO_SRC).stamp: FORCE
	$(call stamp,$(ECO_PATCHES) scripts/eco_source.py $(shell find rtl tb model tests/cases tests/unit tests/faults designs -type f | sort) design.json,source)
$(ECO_SRC)/copied: $(ECO_SRC).stamp
	python3 scripts/eco_source.py --out $(ECO_SRC) $(ECO_PATCHES)
	cp $< $@

# Synthesis of the patched partition, as synth-frl_lane runs it
eco-synth: $(ECO_LANE)/synth.v
$(ECO_LANE)/synth.stamp: FORCE $(ECO_SRC)/copied $(BUILD)/memory_list.txt
	$(call stamp,$(ECO_SRC)/copied constraints/frl_lane.func.sdc tools/synth.tcl tools/tools.mk $(BUILD)/memory_list.txt,synth)
$(ECO_LANE)/synth.v: $(ECO_LANE)/synth.stamp
	@echo "synth: frl_lane from the patched copy in $(ECO_SRC)"
	@printf '%s\n' $(call design_sources,$(ECO_SRC)/designs/frl_lane.json) > $(ECO_LANE)/rtl.f
	LEVEL=frl_lane TOP=frl_lane BUILD_DIR=$(ECO_LANE) RTL_LIST=$(ECO_LANE)/rtl.f \
	SDC_FUNC=constraints/frl_lane.func.sdc MEMORY_LIST=$(BUILD)/memory_list.txt \
	BLACKBOXES="" RESETS="$(frl_lane_RESETS)" THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(SYNTH) 2>&1 | tee $(ECO_LANE)/synth.log
	python3 scripts/memory_list.py check $@

# Cones of the changed registers in the patched netlist, against release 1.2's
$(ECO_LANE)/cones.tcl: $(BUILD)/frl_lane/synth.v $(ECO_LANE)/synth.v scripts/eco_cones.py $(ECO_REGISTERS)
	python3 scripts/eco_cones.py --lef-dir $(PLATFORM_DIR)/lef --old $(BUILD)/frl_lane/synth.v --new $(ECO_LANE)/synth.v \
		--registers $(ECO_REGISTERS) --tcl $@ --report $(ECO_LANE)/cones.rpt

# The ECO on the partition's routed database, which also writes its views and layout
eco-lane: $(ECO_LANE)/eco.odb
$(ECO_LANE)/eco.stamp: FORCE $(BUILD)/frl_lane/finish.odb $(ECO_LANE)/cones.tcl
	$(call stamp,$(BUILD)/frl_lane/finish.odb $(ECO_LANE)/cones.tcl flow/frl_lane/eco.tcl flow/frl_lane/setup.tcl \
		flow/common/setup.tcl flow/common/scan.tcl flow/common/timing_view.tcl flow/common/shift_timing.tcl flow/common/stream_gds.py \
		flow/kankan_frl/rcx_extract.tcl constraints/frl_lane.func.sdc constraints/frl_lane.shift.sdc,eco)
$(ECO_LANE)/eco.odb: $(ECO_LANE)/eco.stamp
	@echo "eco: frl_lane with $(THREADS) threads"
	rm -f $(filter-out %.stamp,$(wildcard $(ECO_LANE)/eco*.* $(ECO_LANE)/frl_lane.*))
	LEVEL=frl_lane STAGE=eco BUILD_DIR=$(ECO_LANE) START_DIR=$(BUILD)/frl_lane NETLIST=$(ECO_LANE)/synth.v \
	SDC_FUNC=constraints/frl_lane.func.sdc SDC_SHIFT=constraints/frl_lane.shift.sdc \
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="RVT LVT" \
		$(ROUTER) flow/frl_lane/eco.tcl 2>&1 | tee $(ECO_LANE)/eco.log.new
	mv $(ECO_LANE)/eco.log.new $(ECO_LANE)/eco.log
	@test -s $@ || { echo "eco: frl_lane wrote no eco.odb"; exit 1; }
$(ECO_LANE)/eco.def $(ECO_LANE)/eco.v $(ECO_LANE)/frl_lane.gds $(ECO_LANE)/frl_lane.lef \
		$(foreach corner,$(VIEW_CORNERS),$(ECO_LANE)/frl_lane_$(corner).lib): $(ECO_LANE)/eco.odb
	@test -s $@ || { echo "eco: the ECO of frl_lane wrote no $@"; exit 1; }

# Renew the partition's frozen table from the ECO: the cells that it removed
eco-frozen: $(ECO_LANE)/eco.def
	python3 scripts/eco_frozen.py --start $(BUILD)/frl_lane/finish.def --final $(ECO_LANE)/eco.def \
		--keep ports,pins,pin_order,outline,placement \
		--reason "the ECO removes the old cones of the changed registers, with the repair and hold buffers on them" \
		--out signoff/frl_lane-1.3.frozen.toml

# The top's release 1.2 layout, streamed again around the ECO'd partition, with its timing views on the partition's new ones
eco-top: $(ECO_TOP)/kankan_frl.gds
$(ECO_TOP)/kankan_frl.gds: $(BUILD)/kankan_frl/$(FINAL_kankan_frl).odb $(ECO_LANE)/frl_lane.gds $(ECO_LANE)/frl_lane.lef flow/kankan_frl/stream_eco.tcl
	@mkdir -p $(@D)
	LEVEL=kankan_frl BUILD_DIR=$(ECO_TOP) START_DIR=$(BUILD)/kankan_frl BLOCK_DIR=$(ECO_LANE) VT_LIST="RVT LVT" \
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER) flow/kankan_frl/stream_eco.tcl 2>&1 | tee $(ECO_TOP)/stream.log
	@test -s $@ || { echo "eco: no merged GDS of kankan_frl"; exit 1; }
$(ECO_TOP)/eco.def: $(ECO_TOP)/kankan_frl.gds
	@test -s $@ || { echo "eco: no copy of the top's layout in $(ECO_TOP)"; exit 1; }
VIEW_ENV_ECO_TOP = LEVEL=kankan_frl VIEW_STAGE=eco BUILD_DIR=$(ECO_TOP) BLOCK_DIR=$(ECO_LANE) \
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="RVT LVT"
$(ECO_TOP)/kankan_frl_%.lib: $(ECO_TOP)/kankan_frl.gds $(ECO_LANE)/frl_lane_%.lib flow/common/timing_view.tcl constraints/kankan_frl.func.sdc
	$(VIEW_ENV_ECO_TOP) VIEW_CORNER=$* $(ROUTER) flow/common/timing_view.tcl 2>&1 | tee $(ECO_TOP)/timing_view_$*.log
	@test -s $@ || { echo "views: no $* timing model of kankan_frl on the ECO'd partition"; exit 1; }
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(ECO_TOP)/kankan_frl_$(corner).lib)

# Views of release 1.3: the partition's from its ECO, the top's abstract as
# release 1.2 gives it and the top's timing models on the new partition
$(HANDOFF_13)/frl_lane.lef: $(ECO_LANE)/frl_lane.lef
	$(call mark_view,#,,frl_lane abstract by write_block_views in flow/common/setup.tcl from the ECO)
$(HANDOFF_13)/frl_lane_%.lib: $(ECO_LANE)/frl_lane_%.lib
	$(call mark_view,/*, */,frl_lane $* timing model by flow/common/timing_view.tcl from the ECO)
$(HANDOFF_13)/kankan_frl.lef: $(BUILD)/kankan_frl/kankan_frl.lef
	$(call mark_view,#,,kankan_frl abstract by scripts/abstract_lef.tcl from the eco stage)
$(HANDOFF_13)/kankan_frl_%.lib: $(ECO_TOP)/kankan_frl_%.lib
	$(call mark_view,/*, */,kankan_frl $* timing model by flow/common/timing_view.tcl from the eco stage on the partition views of release 1.3)
handoff-views-1.3: $(addprefix $(HANDOFF_13)/,$(VIEWS))

# Renew the committed views of release 1.3
views-1.3: handoff-views-1.3
	@mkdir -p views/release-1.3
	cp $(addprefix $(HANDOFF_13)/,$(VIEWS)) views/release-1.3/
	@echo "views: copied $(words $(VIEWS)) views into views/release-1.3"

# Link the release's sign-off runs by level name, for the own checks and the hand-off
$(SIGNOFF_RUNS_13)/%/report.json:
	@test -s $(BUILD)/signoff/$*-1.3/report.json || { echo "handoff: no finished sign-off run $*-1.3, run make signoff-$*-1.3 first"; exit 1; }
	@mkdir -p $(SIGNOFF_RUNS_13)
	ln -sfn ../signoff/$*-1.3 $(SIGNOFF_RUNS_13)/$*

# Whole sign-off of each level of release 1.3
signoff-frl_lane-1.3: $(ECO_LANE)/eco.odb $(ECO_LANE)/eco.def $(ECO_SRC)/copied $(addprefix $(HANDOFF_13)/,$(call view_names,frl_lane))
	signoff run signoff/frl_lane-1.3.toml $(SIGNOFF_FLAGS)
	@mkdir -p $(SIGNOFF_RUNS_13)
	ln -sfn ../signoff/frl_lane-1.3 $(SIGNOFF_RUNS_13)/frl_lane
signoff-kankan_frl-1.3: $(ECO_TOP)/kankan_frl.gds $(ECO_TOP)/eco.def $(ECO_SRC)/copied power-sources \
		$(addprefix $(HANDOFF_13)/,$(call view_names,kankan_frl))
	signoff run signoff/kankan_frl-1.3.toml $(SIGNOFF_FLAGS)
	@mkdir -p $(SIGNOFF_RUNS_13)
	ln -sfn ../signoff/kankan_frl-1.3 $(SIGNOFF_RUNS_13)/kankan_frl

# Layout, sign-off netlists and parasitics, and constraints of release 1.3
$(HANDOFF_13)/frl_lane.gds: $(ECO_LANE)/frl_lane.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_13)/kankan_frl.gds: $(ECO_TOP)/kankan_frl.gds
	@mkdir -p $(@D)
	cp $< $@
define handoff_rules_13
$(HANDOFF_13)/$(1).v: $(SIGNOFF_RUNS_13)/$(1)/report.json
	@mkdir -p $$(@D)
	cp $(SIGNOFF_RUNS_13)/$(1)/layout/final.v $$@
$(HANDOFF_13)/$(1).pg.v: $(SIGNOFF_RUNS_13)/$(1)/report.json
	@mkdir -p $$(@D)
	cp $(SIGNOFF_RUNS_13)/$(1)/layout/final.pg.v $$@
$(HANDOFF_13)/$(1)_%.spef: $(SIGNOFF_RUNS_13)/$(1)/report.json
	@mkdir -p $$(@D)
	cp $(SIGNOFF_RUNS_13)/$(1)/parasitics/$$*.spef $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules_13,$(level))))
$(HANDOFF_13)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_13)/%.rst: doc/%.rst
	@mkdir -p $(@D)
	cp $< $@

# Whole hand-off of release 1.3, with a manifest of every file
handoff-1.3: $(addprefix $(HANDOFF_13)/,$(HANDOFF_FILES))
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_13)"
	python3 scripts/handoff_manifest.py --signoff $(SIGNOFF_RUNS_13) $(HANDOFF_13)/MANIFEST.txt $(addprefix $(HANDOFF_13)/,$(HANDOFF_FILES))

# Release 1.2's RTL under the ECO's cases, which must fail there
# The copy takes the test patch alone, and the release 1.3 configurations run
# its benches. The sign-off bench leaves the lane's own bench to coverage and
# mutants, so that runs here on its own. The target passes when all three fail.
ECO_CASES_12 := $(ECO)/cases-1.2
eco-cases-1.2:
	python3 scripts/eco_source.py --out $(ECO_CASES_12) eco/splice_owed_tests.patch
	@status=0; \
	for level in frl_lane kankan_frl; do \
		if signoff run signoff/$$level-1.3.toml -D src=$(ECO_CASES_12) --only design,bench -j 4 --out $(ECO_CASES_12)/$$level \
			> $(ECO_CASES_12)/$$level.log 2>&1; then \
			echo "eco-cases-1.2: FAIL, $$level's benches pass on release 1.2's RTL, see $(ECO_CASES_12)/$$level.log"; status=1; \
		else \
			echo "eco-cases-1.2: $$level's benches fail on release 1.2's RTL, as they must:"; \
			grep -E '^(FAIL|ERROR) |^ +fail ' $(ECO_CASES_12)/$$level.log | sed 's/^/  /'; \
		fi; \
	done; \
	if LANE_BUILD=$(abspath $(ECO_CASES_12))/unit sh $(ECO_CASES_12)/tests/unit/lane/run.sh lane_tb > $(ECO_CASES_12)/lane_tb.log 2>&1; then \
		echo "eco-cases-1.2: FAIL, the lane bench passes on release 1.2's RTL, see $(ECO_CASES_12)/lane_tb.log"; status=1; \
	else \
		echo "eco-cases-1.2: the lane bench fails on release 1.2's RTL, as it must:"; \
		grep -E 'ERROR|another|BENCH FAIL' $(ECO_CASES_12)/lane_tb.log | head -4 | sed 's/^/  /'; \
	fi; \
	exit $$status

# The top's layout of release 1.3 against release 1.2's, after the bad case
# The command's frozen check stops on a start equal to the final layout, so
# this stands in for it at the top (signoff/pending).
.PHONY: top-unchanged
top-unchanged: $(ECO_TOP)/eco.def
	python3 scripts/layout_unchanged.py --self-test $(BUILD)/kankan_frl/$(FINAL_kankan_frl).def
	python3 scripts/layout_unchanged.py $(BUILD)/kankan_frl/$(FINAL_kankan_frl).def $(ECO_TOP)/eco.def

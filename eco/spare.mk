# Release 1.4: spare cell clusters on release 1.3's routed layouts of both levels

SPARE := $(BUILD)/spare
SPARE_LANE := $(SPARE)/frl_lane
SPARE_TOP := $(SPARE)/kankan_frl
HANDOFF_14 := $(BUILD)/handoff-1.4
SIGNOFF_RUNS_14 := $(BUILD)/signoff-1.4
SPARE_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="RVT LVT"

.PHONY: spare-plan spare-lane spare-top spare-frozen spare-check pin-check-1.4 signoff-frl_lane-1.4 signoff-kankan_frl-1.4 \
	handoff-views-1.4 views-1.4

# Plans: 40 clusters of 14 cells in the partition, 100 in the top
spare-plan: $(SPARE_LANE)/plan.tcl $(SPARE_TOP)/plan.tcl
$(SPARE_LANE)/plan.tcl: $(ECO_LANE)/eco.def $(BUILD)/frl_lane/place.def $(BUILD)/frl_lane/congestion.rpt scripts/spare_plan.py scripts/region_density.py
	@mkdir -p $(@D)
	python3 scripts/spare_plan.py frl_lane --def $(ECO_LANE)/eco.def --place-def $(BUILD)/frl_lane/place.def \
		--congestion $(BUILD)/frl_lane/congestion.rpt --clusters 40 --tcl $@ --report $(SPARE_LANE)/plan.rpt
$(BUILD)/%/congestion.rpt: $(BUILD)/%/route.odb
	@test -s $@ || { echo "spare: the route stage of $* wrote no congestion report"; exit 1; }
$(SPARE_TOP)/plan.tcl: $(BUILD)/kankan_frl/$(FINAL_kankan_frl).def $(BUILD)/kankan_frl/place.def $(BUILD)/kankan_frl/congestion.rpt \
		$(BUILD)/frl_lane/frl_lane.lef scripts/spare_plan.py scripts/region_density.py
	@mkdir -p $(@D)
	python3 scripts/spare_plan.py kankan_frl --def $(BUILD)/kankan_frl/$(FINAL_kankan_frl).def --place-def $(BUILD)/kankan_frl/place.def \
		--block-lef $(BUILD)/frl_lane/frl_lane.lef --congestion $(BUILD)/kankan_frl/congestion.rpt \
		--clusters 100 --tcl $@ --report $(SPARE_TOP)/plan.rpt

# Spares on the partition's routed release 1.3, which also writes its views and layout
SPARE_INPUTS := flow/common/spare.tcl flow/common/setup.tcl flow/common/scan.tcl flow/common/timing_view.tcl flow/common/shift_timing.tcl \
	flow/common/stream_gds.py flow/kankan_frl/rcx_extract.tcl
spare-lane: $(SPARE_LANE)/spare.odb
$(SPARE_LANE)/spare.stamp: FORCE $(ECO_LANE)/eco.odb $(SPARE_LANE)/plan.tcl
	$(call stamp,$(ECO_LANE)/eco.odb $(SPARE_LANE)/plan.tcl $(SPARE_INPUTS) flow/frl_lane/setup.tcl \
		constraints/frl_lane.func.sdc constraints/frl_lane.shift.sdc,spare)
$(SPARE_LANE)/spare.odb: $(SPARE_LANE)/spare.stamp
	@echo "spare: frl_lane with $(THREADS) threads"
	rm -f $(filter-out %.stamp %.tcl %.rpt,$(wildcard $(SPARE_LANE)/spare*.* $(SPARE_LANE)/frl_lane.*))
	LEVEL=frl_lane BUILD_DIR=$(SPARE_LANE) START_DIR=$(ECO_LANE) START=eco PLAN=$(SPARE_LANE)/plan.tcl \
	SDC_FUNC=constraints/frl_lane.func.sdc SDC_SHIFT=constraints/frl_lane.shift.sdc $(SPARE_ENV) \
		$(ROUTER) flow/common/spare.tcl 2>&1 | tee $(SPARE_LANE)/spare.log.new
	mv $(SPARE_LANE)/spare.log.new $(SPARE_LANE)/spare.log
	@test -s $@ || { echo "spare: frl_lane wrote no spare.odb"; exit 1; }
$(SPARE_LANE)/spare.def $(SPARE_LANE)/spare.v $(SPARE_LANE)/frl_lane.gds $(SPARE_LANE)/frl_lane.lef \
		$(foreach corner,$(VIEW_CORNERS),$(SPARE_LANE)/frl_lane_$(corner).lib): $(SPARE_LANE)/spare.odb
	@test -s $@ || { echo "spare: the spare stage of frl_lane wrote no $@"; exit 1; }

# Spares on the top's routed layout, which release 1.3 kept from release 1.2, around the partition of release 1.4
spare-top: $(SPARE_TOP)/spare.odb
$(SPARE_TOP)/spare.stamp: FORCE $(BUILD)/kankan_frl/$(FINAL_kankan_frl).odb $(SPARE_TOP)/plan.tcl $(SPARE_LANE)/spare.odb
	$(call stamp,$(BUILD)/kankan_frl/$(FINAL_kankan_frl).odb $(SPARE_TOP)/plan.tcl $(SPARE_INPUTS) flow/kankan_frl/setup.tcl \
		$(SPARE_LANE)/frl_lane.lef $(SPARE_LANE)/frl_lane.gds $(foreach corner,SS FF,$(SPARE_LANE)/frl_lane_$(corner).lib) \
		constraints/kankan_frl.func.sdc constraints/kankan_frl.shift.sdc,spare)
$(SPARE_TOP)/spare.odb: $(SPARE_TOP)/spare.stamp
	@echo "spare: kankan_frl with $(THREADS) threads"
	rm -f $(filter-out %.stamp %.tcl %.rpt,$(wildcard $(SPARE_TOP)/spare*.* $(SPARE_TOP)/kankan_frl.*))
	LEVEL=kankan_frl BUILD_DIR=$(SPARE_TOP) START_DIR=$(BUILD)/kankan_frl START=$(FINAL_kankan_frl) PLAN=$(SPARE_TOP)/plan.tcl \
	BLOCK_DIR=$(SPARE_LANE) SDC_FUNC=constraints/kankan_frl.func.sdc SDC_SHIFT=constraints/kankan_frl.shift.sdc $(SPARE_ENV) \
		$(ROUTER) flow/common/spare.tcl 2>&1 | tee $(SPARE_TOP)/spare.log.new
	mv $(SPARE_TOP)/spare.log.new $(SPARE_TOP)/spare.log
	@test -s $@ || { echo "spare: kankan_frl wrote no spare.odb"; exit 1; }
$(SPARE_TOP)/spare.def $(SPARE_TOP)/spare.v $(SPARE_TOP)/kankan_frl.gds: $(SPARE_TOP)/spare.odb
	@test -s $@ || { echo "spare: the spare stage of kankan_frl wrote no $@"; exit 1; }

# The top's abstract, and its timing model at each corner in a session of its own
VIEW_ENV_SPARE_TOP = LEVEL=kankan_frl VIEW_STAGE=spare BUILD_DIR=$(SPARE_TOP) BLOCK_DIR=$(SPARE_LANE) $(SPARE_ENV)
$(SPARE_TOP)/kankan_frl.lef: $(SPARE_TOP)/spare.odb scripts/abstract_lef.tcl
	$(VIEW_ENV_SPARE_TOP) $(ROUTER) scripts/abstract_lef.tcl 2>&1 | tee $(SPARE_TOP)/abstract.log
	@test -s $@ || { echo "views: no abstract of kankan_frl from the spare stage"; exit 1; }
$(SPARE_TOP)/kankan_frl_%.lib: $(SPARE_TOP)/spare.odb flow/common/timing_view.tcl constraints/kankan_frl.func.sdc
	$(VIEW_ENV_SPARE_TOP) VIEW_CORNER=$* $(ROUTER) flow/common/timing_view.tcl 2>&1 | tee $(SPARE_TOP)/timing_view_$*.log
	@test -s $@ || { echo "views: no $* timing model of kankan_frl from the spare stage"; exit 1; }
.SECONDARY: $(SPARE_TOP)/kankan_frl.lef $(foreach corner,$(VIEW_CORNERS),$(SPARE_TOP)/kankan_frl_$(corner).lib)

# Renew both levels' frozen tables from the spare stages: the spare flops
# Sign-off counts every added flop as a change of the clock tree, though a
# spare's clock pin is on its cluster's tie-low net. It leaves fill and decap
# cells out of the placement comparison, and fails an except name that
# matches no change, so the fill and decaps that give way are not listed.
SPARE_FROZEN_KEEP := ports,pins,pin_order,outline,placement,clock_tree
SPARE_FROZEN_REASON := the spare flip-flops are added with their clock pins on their clusters' tie-low nets, out of the clock tree
spare-frozen: $(SPARE_LANE)/spare.def $(SPARE_TOP)/spare.def
	python3 scripts/eco_frozen.py --added-flops --start $(ECO_LANE)/eco.def --final $(SPARE_LANE)/spare.def \
		--keep $(SPARE_FROZEN_KEEP) --reason "$(SPARE_FROZEN_REASON)" --out signoff/frl_lane-1.4.frozen.toml
	python3 scripts/eco_frozen.py --added-flops --start $(BUILD)/kankan_frl/$(FINAL_kankan_frl).def --final $(SPARE_TOP)/spare.def \
		--keep $(SPARE_FROZEN_KEEP) --reason "$(SPARE_FROZEN_REASON)" --out signoff/kankan_frl-1.4.frozen.toml

# Reach and tie-off of the spares of both levels, after the bad cases
spare-check: $(SPARE_LANE)/spare.def $(SPARE_TOP)/spare.def
	python3 scripts/spare_check.py frl_lane --def $(SPARE_LANE)/spare.def --self-test --build $(SPARE)/check/frl_lane
	python3 scripts/spare_check.py frl_lane --def $(SPARE_LANE)/spare.def
	python3 scripts/spare_check.py kankan_frl --def $(SPARE_TOP)/spare.def --block-lef $(SPARE_LANE)/frl_lane.lef \
		--self-test --build $(SPARE)/check/kankan_frl
	python3 scripts/spare_check.py kankan_frl --def $(SPARE_TOP)/spare.def --block-lef $(SPARE_LANE)/frl_lane.lef

# Pins and outline of both abstracts against release 1.3's
# The abstracts are not prerequisites, so the check never starts the router and fails when one is missing.
pin-check-1.4:
	python3 scripts/compare_pins.py --self-test
	python3 scripts/compare_pins.py views/release-1.3/frl_lane.lef $(SPARE_LANE)/frl_lane.lef
	python3 scripts/compare_pins.py views/release-1.3/kankan_frl.lef $(SPARE_TOP)/kankan_frl.lef

# Views of release 1.4, marked with their maker
$(HANDOFF_14)/frl_lane.lef: $(SPARE_LANE)/frl_lane.lef
	$(call mark_view,#,,frl_lane abstract by write_block_views in flow/common/setup.tcl from the spare stage)
$(HANDOFF_14)/frl_lane_%.lib: $(SPARE_LANE)/frl_lane_%.lib
	$(call mark_view,/*, */,frl_lane $* timing model by flow/common/timing_view.tcl from the spare stage)
$(HANDOFF_14)/kankan_frl.lef: $(SPARE_TOP)/kankan_frl.lef
	$(call mark_view,#,,kankan_frl abstract by scripts/abstract_lef.tcl from the spare stage)
$(HANDOFF_14)/kankan_frl_%.lib: $(SPARE_TOP)/kankan_frl_%.lib
	$(call mark_view,/*, */,kankan_frl $* timing model by flow/common/timing_view.tcl from the spare stage)
handoff-views-1.4: $(addprefix $(HANDOFF_14)/,$(VIEWS))

# Renew the committed views of release 1.4
views-1.4: handoff-views-1.4
	@mkdir -p views/release-1.4
	cp $(addprefix $(HANDOFF_14)/,$(VIEWS)) views/release-1.4/
	@echo "views: copied $(words $(VIEWS)) views into views/release-1.4"

# Whole sign-off of each level of release 1.4, linked by level name for the own checks and the hand-off
$(SIGNOFF_RUNS_14)/%/report.json:
	@test -s $(BUILD)/signoff/$*-1.4/report.json || { echo "handoff: no finished sign-off run $*-1.4, run make signoff-$*-1.4 first"; exit 1; }
	@mkdir -p $(SIGNOFF_RUNS_14)
	ln -sfn ../signoff/$*-1.4 $(SIGNOFF_RUNS_14)/$*
signoff-frl_lane-1.4: $(SPARE_LANE)/spare.odb $(SPARE_LANE)/spare.def $(ECO_SRC)/copied $(addprefix $(HANDOFF_14)/,$(call view_names,frl_lane))
	signoff run signoff/frl_lane-1.4.toml $(SIGNOFF_FLAGS)
	@mkdir -p $(SIGNOFF_RUNS_14)
	ln -sfn ../signoff/frl_lane-1.4 $(SIGNOFF_RUNS_14)/frl_lane
signoff-kankan_frl-1.4: $(SPARE_TOP)/kankan_frl.gds $(SPARE_TOP)/spare.def $(ECO_SRC)/copied power-sources \
		$(addprefix $(HANDOFF_14)/,$(call view_names,kankan_frl))
	signoff run signoff/kankan_frl-1.4.toml $(SIGNOFF_FLAGS)
	@mkdir -p $(SIGNOFF_RUNS_14)
	ln -sfn ../signoff/kankan_frl-1.4 $(SIGNOFF_RUNS_14)/kankan_frl

# Layout, sign-off netlists and parasitics, constraints, notes and spare lists of release 1.4
$(HANDOFF_14)/frl_lane.gds: $(SPARE_LANE)/frl_lane.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_14)/kankan_frl.gds: $(SPARE_TOP)/kankan_frl.gds
	@mkdir -p $(@D)
	cp $< $@
define handoff_rules_14
$(HANDOFF_14)/$(1).v: $(SIGNOFF_RUNS_14)/$(1)/report.json
	@mkdir -p $$(@D)
	cp $(SIGNOFF_RUNS_14)/$(1)/layout/final.v $$@
$(HANDOFF_14)/$(1).pg.v: $(SIGNOFF_RUNS_14)/$(1)/report.json
	@mkdir -p $$(@D)
	cp $(SIGNOFF_RUNS_14)/$(1)/layout/final.pg.v $$@
$(HANDOFF_14)/$(1)_%.spef: $(SIGNOFF_RUNS_14)/$(1)/report.json
	@mkdir -p $$(@D)
	cp $(SIGNOFF_RUNS_14)/$(1)/parasitics/$$*.spef $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules_14,$(level))))
$(HANDOFF_14)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_14)/%.rst: doc/%.rst
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_14)/frl_lane_spares.csv: $(SPARE_LANE)/spare.def scripts/spare_check.py
	@mkdir -p $(@D)
	python3 scripts/spare_check.py frl_lane --def $< --list $@
$(HANDOFF_14)/kankan_frl_spares.csv: $(SPARE_TOP)/spare.def $(SPARE_LANE)/frl_lane.lef scripts/spare_check.py
	@mkdir -p $(@D)
	python3 scripts/spare_check.py kankan_frl --def $< --block-lef $(SPARE_LANE)/frl_lane.lef --list $@

# Whole hand-off of release 1.4, with a manifest of every file
HANDOFF_FILES_14 := $(HANDOFF_FILES) frl_lane_spares.csv kankan_frl_spares.csv
handoff: $(addprefix $(HANDOFF_14)/,$(HANDOFF_FILES_14))
	@echo "handoff: $(words $(HANDOFF_FILES_14)) files in $(HANDOFF_14)"
	python3 scripts/handoff_manifest.py --signoff $(SIGNOFF_RUNS_14) $(HANDOFF_14)/MANIFEST.txt $(addprefix $(HANDOFF_14)/,$(HANDOFF_FILES_14))

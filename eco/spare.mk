# Spare cell clusters on the routed layouts of both levels, which also give the release's views

SPARE := $(BUILD)/spare
SPARE_LANE := $(SPARE)/frl_lane
SPARE_TOP := $(SPARE)/kankan_frl
HANDOFF_15 := $(BUILD)/handoff-1.5
SPARE_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) VT_LIST="RVT LVT"

# Hold the spares to the setup slack of the layout they start from, less 5 ps,
# as the routed stage's log gives it
start_setup = $$(sed -n 's/^flow: $(2) timing: setup WNS \([-0-9.]*\) ps.*/\1/p' $(BUILD)/$(1)/$(2).log | tail -n 1)
spare_margin = SETUP_MARGIN=$$(awk -v wns="$(call start_setup,$(1),$(2))" 'BEGIN { if (wns == "") exit 1; print wns - 5 }') \
	|| { echo "spare: no setup figure in $(BUILD)/$(1)/$(2).log"; exit 1; }; export SETUP_MARGIN;

.PHONY: spare-plan spare-lane spare-top spare-check pin-check-1.5 signoff-frl_lane-1.5 signoff-kankan_frl-1.5 \
	handoff-views-1.5 views-1.5

# Plans: 40 clusters of 14 cells in the partition, 100 in the top
spare-plan: $(SPARE_LANE)/plan.tcl $(SPARE_TOP)/plan.tcl
# The router writes a congestion report only when global routing leaves
# congested gcells, so the partition's plan goes without one when the route
# log reports no overflow, and fails when it does.
$(SPARE_LANE)/plan.tcl: $(BUILD)/frl_lane/$(FINAL_frl_lane).def $(BUILD)/frl_lane/place.def $(BUILD)/frl_lane/route.odb scripts/spare_plan.py scripts/region_density.py
	@mkdir -p $(@D)
	congestion=; \
	if [ -s $(BUILD)/frl_lane/congestion.rpt ] && [ $(BUILD)/frl_lane/congestion.rpt -nt $(BUILD)/frl_lane/route.stamp ]; then \
		congestion="--congestion $(BUILD)/frl_lane/congestion.rpt"; \
	elif grep -qi overflow $(BUILD)/frl_lane/route.log; then \
		echo "spare: the partition's route log reports overflow but the router wrote no congestion report"; exit 1; \
	else \
		echo "spare: the partition's global route left no congested gcell (no overflow in route.log)"; \
	fi; \
	python3 scripts/spare_plan.py frl_lane --def $(BUILD)/frl_lane/$(FINAL_frl_lane).def --place-def $(BUILD)/frl_lane/place.def \
		$$congestion --clusters 40 --tcl $@ --report $(SPARE_LANE)/plan.rpt
$(BUILD)/%/congestion.rpt: $(BUILD)/%/route.odb
	@test -s $@ || { echo "spare: the route stage of $* wrote no congestion report"; exit 1; }
$(SPARE_TOP)/plan.tcl: $(BUILD)/kankan_frl/$(FINAL_kankan_frl).def $(BUILD)/kankan_frl/place.def $(BUILD)/kankan_frl/congestion.rpt \
		$(BUILD)/frl_lane/frl_lane.lef scripts/spare_plan.py scripts/region_density.py
	@mkdir -p $(@D)
	python3 scripts/spare_plan.py kankan_frl --def $(BUILD)/kankan_frl/$(FINAL_kankan_frl).def --place-def $(BUILD)/kankan_frl/place.def \
		--block-lef $(BUILD)/frl_lane/frl_lane.lef --congestion $(BUILD)/kankan_frl/congestion.rpt \
		--clusters 100 --tcl $@ --report $(SPARE_TOP)/plan.rpt

# Spares on the routed partition, which also writes its views and layout
SPARE_INPUTS := flow/common/spare.tcl flow/common/setup.tcl flow/common/scan.tcl flow/common/timing_view.tcl flow/common/shift_timing.tcl \
	flow/common/stream_gds.py flow/kankan_frl/rcx_extract.tcl
spare-lane: $(SPARE_LANE)/spare.odb
$(SPARE_LANE)/spare.stamp: FORCE $(BUILD)/frl_lane/$(FINAL_frl_lane).odb $(SPARE_LANE)/plan.tcl
	$(call stamp,$(BUILD)/frl_lane/$(FINAL_frl_lane).odb $(SPARE_LANE)/plan.tcl $(SPARE_INPUTS) flow/frl_lane/setup.tcl \
		constraints/frl_lane.func.sdc constraints/frl_lane.shift.sdc,spare)
$(SPARE_LANE)/spare.odb: $(SPARE_LANE)/spare.stamp
	@echo "spare: frl_lane with $(THREADS) threads"
	rm -f $(filter-out %.stamp %.tcl %.rpt,$(wildcard $(SPARE_LANE)/spare*.* $(SPARE_LANE)/frl_lane.*))
	$(call spare_margin,frl_lane,$(FINAL_frl_lane)) \
	LEVEL=frl_lane BUILD_DIR=$(SPARE_LANE) START_DIR=$(BUILD)/frl_lane START=$(FINAL_frl_lane) PLAN=$(SPARE_LANE)/plan.tcl \
	SDC_FUNC=constraints/frl_lane.func.sdc SDC_SHIFT=constraints/frl_lane.shift.sdc $(SPARE_ENV) \
		$(ROUTER) flow/common/spare.tcl 2>&1 | tee $(SPARE_LANE)/spare.log.new
	mv $(SPARE_LANE)/spare.log.new $(SPARE_LANE)/spare.log
	@test -s $@ || { echo "spare: frl_lane wrote no spare.odb"; exit 1; }
$(SPARE_LANE)/spare.def $(SPARE_LANE)/spare.v $(SPARE_LANE)/frl_lane.gds $(SPARE_LANE)/frl_lane.lef \
		$(foreach corner,$(VIEW_CORNERS),$(SPARE_LANE)/frl_lane_$(corner).lib): $(SPARE_LANE)/spare.odb
	@test -s $@ || { echo "spare: the spare stage of frl_lane wrote no $@"; exit 1; }

# Spares on the top's routed layout, around the partition with its spares
spare-top: $(SPARE_TOP)/spare.odb
$(SPARE_TOP)/spare.stamp: FORCE $(BUILD)/kankan_frl/$(FINAL_kankan_frl).odb $(SPARE_TOP)/plan.tcl $(SPARE_LANE)/spare.odb
	$(call stamp,$(BUILD)/kankan_frl/$(FINAL_kankan_frl).odb $(SPARE_TOP)/plan.tcl $(SPARE_INPUTS) flow/kankan_frl/setup.tcl \
		$(SPARE_LANE)/frl_lane.lef $(SPARE_LANE)/frl_lane.gds $(foreach corner,SS FF,$(SPARE_LANE)/frl_lane_$(corner).lib) \
		constraints/kankan_frl.func.sdc constraints/kankan_frl.shift.sdc,spare)
$(SPARE_TOP)/spare.odb: $(SPARE_TOP)/spare.stamp
	@echo "spare: kankan_frl with $(THREADS) threads"
	rm -f $(filter-out %.stamp %.tcl %.rpt,$(wildcard $(SPARE_TOP)/spare*.* $(SPARE_TOP)/kankan_frl.*))
	$(call spare_margin,kankan_frl,$(FINAL_kankan_frl)) \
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

# Reach and tie-off of the spares of both levels, after the bad cases
spare-check: $(SPARE_LANE)/spare.def $(SPARE_TOP)/spare.def
	python3 scripts/spare_check.py frl_lane --def $(SPARE_LANE)/spare.def --self-test --build $(SPARE)/check/frl_lane
	python3 scripts/spare_check.py frl_lane --def $(SPARE_LANE)/spare.def
	python3 scripts/spare_check.py kankan_frl --def $(SPARE_TOP)/spare.def --block-lef $(SPARE_LANE)/frl_lane.lef \
		--self-test --build $(SPARE)/check/kankan_frl
	python3 scripts/spare_check.py kankan_frl --def $(SPARE_TOP)/spare.def --block-lef $(SPARE_LANE)/frl_lane.lef

# The top's abstract against release 1.4's, its larger outline carrying the
# north and east pins along their edges. The partition is not compared: its
# new layout places its pins anew from its own netlist, on the same edges,
# which the floorplan check holds, and the top is built around it. The
# abstract is not a prerequisite, so the check never starts the router and
# fails when it is missing.
pin-check-1.5:
	python3 scripts/compare_pins.py --self-test
	python3 scripts/compare_pins.py --grown views/release-1.4/kankan_frl.lef $(SPARE_TOP)/kankan_frl.lef

# Views of release 1.5, marked with their maker
$(HANDOFF_15)/frl_lane.lef: $(SPARE_LANE)/frl_lane.lef
	$(call mark_view,#,,frl_lane abstract by write_block_views in flow/common/setup.tcl from the spare stage)
$(HANDOFF_15)/frl_lane_%.lib: $(SPARE_LANE)/frl_lane_%.lib
	$(call mark_view,/*, */,frl_lane $* timing model by flow/common/timing_view.tcl from the spare stage)
$(HANDOFF_15)/kankan_frl.lef: $(SPARE_TOP)/kankan_frl.lef
	$(call mark_view,#,,kankan_frl abstract by scripts/abstract_lef.tcl from the spare stage)
$(HANDOFF_15)/kankan_frl_%.lib: $(SPARE_TOP)/kankan_frl_%.lib
	$(call mark_view,/*, */,kankan_frl $* timing model by flow/common/timing_view.tcl from the spare stage)
handoff-views-1.5: $(addprefix $(HANDOFF_15)/,$(VIEWS))

# Renew the committed views of release 1.5
views-1.5: handoff-views-1.5
	@mkdir -p views/release-1.5
	cp $(addprefix $(HANDOFF_15)/,$(VIEWS)) views/release-1.5/
	@echo "views: copied $(words $(VIEWS)) views into views/release-1.5"

# Whole sign-off of each level of release 1.5, linked by level name for the own checks and the hand-off
$(SIGNOFF_RUNS)/%/report.json:
	@test -s $(BUILD)/signoff/$*-1.5/report.json || { echo "handoff: no finished sign-off run $*-1.5, run make signoff-$*-1.5 first"; exit 1; }
	@mkdir -p $(SIGNOFF_RUNS)
	ln -sfn ../signoff/$*-1.5 $(SIGNOFF_RUNS)/$*
signoff-frl_lane-1.5: $(SPARE_LANE)/spare.odb $(SPARE_LANE)/spare.def $(SRC)/copied $(addprefix $(HANDOFF_15)/,$(call view_names,frl_lane))
	signoff run signoff/frl_lane-1.5.toml $(SIGNOFF_FLAGS)
	@mkdir -p $(SIGNOFF_RUNS)
	ln -sfn ../signoff/frl_lane-1.5 $(SIGNOFF_RUNS)/frl_lane
signoff-kankan_frl-1.5: $(SPARE_TOP)/kankan_frl.gds $(SPARE_TOP)/spare.def $(SRC)/copied power-sources \
		$(addprefix $(HANDOFF_15)/,$(call view_names,kankan_frl))
	signoff run signoff/kankan_frl-1.5.toml $(SIGNOFF_FLAGS)
	@mkdir -p $(SIGNOFF_RUNS)
	ln -sfn ../signoff/kankan_frl-1.5 $(SIGNOFF_RUNS)/kankan_frl

# Layout, sign-off netlists and parasitics, constraints, notes and spare lists of release 1.5
$(HANDOFF_15)/frl_lane.gds: $(SPARE_LANE)/frl_lane.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_15)/kankan_frl.gds: $(SPARE_TOP)/kankan_frl.gds
	@mkdir -p $(@D)
	cp $< $@
define handoff_rules_15
$(HANDOFF_15)/$(1).v: $(SIGNOFF_RUNS)/$(1)/report.json
	@mkdir -p $$(@D)
	cp $(SIGNOFF_RUNS)/$(1)/layout/final.v $$@
$(HANDOFF_15)/$(1).pg.v: $(SIGNOFF_RUNS)/$(1)/report.json
	@mkdir -p $$(@D)
	cp $(SIGNOFF_RUNS)/$(1)/layout/final.pg.v $$@
$(HANDOFF_15)/$(1)_%.spef: $(SIGNOFF_RUNS)/$(1)/report.json
	@mkdir -p $$(@D)
	cp $(SIGNOFF_RUNS)/$(1)/parasitics/$$*.spef $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules_15,$(level))))
$(HANDOFF_15)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_15)/%.rst: doc/%.rst
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF_15)/frl_lane_spares.csv: $(SPARE_LANE)/spare.def scripts/spare_check.py
	@mkdir -p $(@D)
	python3 scripts/spare_check.py frl_lane --def $< --list $@
$(HANDOFF_15)/kankan_frl_spares.csv: $(SPARE_TOP)/spare.def $(SPARE_LANE)/frl_lane.lef scripts/spare_check.py
	@mkdir -p $(@D)
	python3 scripts/spare_check.py kankan_frl --def $< --block-lef $(SPARE_LANE)/frl_lane.lef --list $@

# Whole hand-off of release 1.5, with a manifest of every file
HANDOFF_FILES_15 := $(HANDOFF_FILES) frl_lane_spares.csv kankan_frl_spares.csv
handoff: $(addprefix $(HANDOFF_15)/,$(HANDOFF_FILES_15))
	@echo "handoff: $(words $(HANDOFF_FILES_15)) files in $(HANDOFF_15)"
	python3 scripts/handoff_manifest.py --signoff $(SIGNOFF_RUNS) $(HANDOFF_15)/MANIFEST.txt $(addprefix $(HANDOFF_15)/,$(HANDOFF_FILES_15))

# Revision 2: the rounding and overrun changes as patches on a copy of the frozen RTL and testbench.
# rtl/ and tb/ stay as they are, so the base still builds from them.
REV2 := build/rev2
REV2_PATCHES := eco/rev2/rounding.patch eco/rev2/overrun.patch eco/rev2/bench.patch eco/rev2/lane_bench.patch
REV2_STAMP := $(REV2)/sources.stamp
REV2_LEVELS := mvpbs_lane mvpbs_hub mvpbs
# levels that the revision changes; the hub's revised database is the base's
REV2_ECO_LEVELS := mvpbs_lane mvpbs
REV2_FILES := $(REV2)/rtl/mvpbs_pkg.sv $(filter-out $(REV2)/rtl/mvpbs_pkg.sv,$(patsubst %,$(REV2)/%,$(sort $(wildcard rtl/*.sv)))) \
	$(REV2)/rtl/mvpbs_round.sv

.PHONY: rev2-sources test-rev2 bench-rev2 mutants-rev2 coverage-rev2 synth-rev2 eco-cells eco-cells-cases
.PHONY: $(addprefix bench-rev2-,$(REV2_LEVELS)) $(addprefix mutants-rev2-,$(REV2_LEVELS))
.PHONY: $(addprefix coverage-rev2-,$(REV2_LEVELS)) $(addprefix synth-rev2-,$(REV2_LEVELS) mvpbs_round)
.PHONY: $(addprefix eco-cells-,$(REV2_ECO_LEVELS))

# a patch that no longer applies exactly stops the build
$(REV2_STAMP): $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/cells/*.v) $(REV2_PATCHES)
	rm -rf $(REV2)/rtl $(REV2)/tb
	mkdir -p $(REV2)
	cp -r rtl tb $(REV2)/
	for patch in $(REV2_PATCHES); do \
		patch -d $(REV2) -p1 --batch --fuzz=0 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	touch $@

rev2-sources: $(REV2_STAMP)

test-rev2: model-test bench-rev2 eco-cells-cases rev2-unchanged

bench-rev2: $(addprefix bench-rev2-,$(REV2_LEVELS))

$(addprefix bench-rev2-,$(REV2_LEVELS)): bench-rev2-%: $(REV2_STAMP)
	signoff run signoff/rev2/$*.toml -j $(THREADS) --only lock,design,bench --out build/signoff/$*_rev2.bench

mutants-rev2: $(addprefix mutants-rev2-,$(REV2_LEVELS))

$(addprefix mutants-rev2-,$(REV2_LEVELS)): mutants-rev2-%: $(REV2_STAMP)
	signoff run signoff/rev2/$*.toml -j $(THREADS) --only mutants --out build/signoff/$*_rev2.mutants

coverage-rev2: $(addprefix coverage-rev2-,$(REV2_LEVELS))

$(addprefix coverage-rev2-,$(REV2_LEVELS)): coverage-rev2-%: $(REV2_STAMP)
	signoff run signoff/rev2/$*.toml -j $(THREADS) --only coverage --out build/signoff/$*_rev2.coverage

# The flow's own synthesis of the patched copy, beside the base's, for the cell counts. The rounding
# module alone gives the cells of one value, since a whole lane is mapped again around it.
synth-rev2: $(addprefix synth-rev2-,$(REV2_LEVELS) mvpbs_round)

REV2_SYNTH := $(foreach level,$(REV2_LEVELS) mvpbs_round,$(REV2)/$(level)/1_synth.v)

$(addprefix synth-rev2-,$(REV2_LEVELS) mvpbs_round): synth-rev2-%: $(REV2)/%/1_synth.v
	@grep -E "cells$$|Chip area" $(REV2)/$*/synth_stat.txt

# The patched copy is written again whenever rtl/ or tb/ is touched, so synthesis follows its content.
$(REV2_SYNTH:1_synth.v=synth.hash): $(REV2)/%/synth.hash: $(REV2_STAMP) FORCE
	@mkdir -p $(@D)
	@$(call content_hash,$@,$(REV2_FILES) flow/synth.tcl flow/platform.tcl,$($*_BLACKBOXES) $(CLOCK_PERIOD))

$(REV2_SYNTH): $(REV2)/%/1_synth.v: $(REV2)/%/synth.hash
	@echo "synthesis $* revision 2"
	@$(call run_logged,$(REV2)/$*/1_synth.log,$(call stage_env,$*) RESULTS_DIR=$(REV2)/$* \
		RTL_FILES="$(REV2_FILES)" BLACKBOXES="$($*_BLACKBOXES)" $(YOSYS) -c flow/synth.tcl)

# cells added, moved and resized by a revision, against the specification's 300 a level
eco-cells-cases:
	@$(PYTHON) checks/eco_cells.py cases

# the same count on each changed level's revision-2 database, which the revision's ECO stage writes
eco-cells: $(addprefix eco-cells-,$(REV2_ECO_LEVELS))

$(addprefix eco-cells-,$(REV2_ECO_LEVELS)): eco-cells-%:
	@$(PYTHON) checks/eco_cells.py build/$*/6_final.odb $(REV2)/$*/6_final.odb

# The hub's sources in the revised copy equal the base's, so its revised database is the base's. The case
# runs the same comparison on the lane, which it must fail.
rev2-unchanged: $(REV2_STAMP)
	@$(PYTHON) checks/unchanged.py eco/rev2/mvpbs_hub.json
	@$(PYTHON) checks/unchanged.py eco/rev2/mvpbs_lane.json --expect-change

# Revision-2 databases: the ECO stage on the level's routed base (eco/rev2/stage.tcl with the level's edit),
# then the flow's own repair (started by eco/rev2/repair.tcl), final and view stages. The flow's scripts read
# partitions from build/NAME, so they run in a folder whose build/ holds the revised lane, the base's hub and
# the revised top. Each stage runs again when the content of its inputs changes, as the base's stages do, and
# at the level's fixed thread count.
REV2_RUN := $(REV2)/run
REV2_ECO_SCRIPTS := eco/rev2/stage.tcl eco/rev2/edit.tcl $(ROUTE_SCRIPTS) flow/transition.tcl flow/eco_route.tcl \
	flow/extract.tcl flow/eco_figures.tcl flow/eco_load.tcl
REV2_REPAIR_SCRIPTS := eco/rev2/repair.tcl flow/eco.tcl flow/eco_load.tcl flow/eco_route.tcl flow/eco_figures.tcl \
	flow/extract.tcl flow/transition.tcl
rev2_env = cd $(REV2_RUN) && env LEVEL=$(1) RESULTS_DIR=build/$(1) THREADS=$(or $($(1)_THREADS),$(THREADS)) \
	SDC_FILE=constraints/$(1).func.sdc CLOCK_PERIOD=$(CLOCK_PERIOD)
rev2_views = $(REV2)/$(1)/views/$(1).lef $(REV2)/$(1)/views/$(1).constants \
	$(foreach c,$(CORNERS),$(REV2)/$(1)/views/$(1)_$(c).lib)
mvpbs_lane_REV2_UPSTREAM :=
mvpbs_REV2_UPSTREAM := $(call rev2_views,mvpbs_lane) $(call partition_views,mvpbs_hub)
mvpbs_lane_REV2_STREAM_LEFS := $(mvpbs_lane_STREAM_LEFS)
mvpbs_REV2_STREAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
	$(REV2)/mvpbs_lane/views/mvpbs_lane.lef build/mvpbs_hub/views/mvpbs_hub.lef
mvpbs_lane_REV2_STREAM_GDS :=
mvpbs_REV2_STREAM_GDS := $(REV2)/mvpbs_lane/6_final.gds build/mvpbs_hub/6_final.gds

.PHONY: rev2-unchanged eco-rev2 views-rev2 $(addprefix eco-rev2-,$(REV2_ECO_LEVELS))
.PHONY: $(addprefix views-rev2-,$(REV2_ECO_LEVELS)) $(addprefix gds-rev2-,$(REV2_ECO_LEVELS))
.PHONY: $(addprefix eco-rev2-timing-,$(REV2_ECO_LEVELS))

$(REV2_RUN)/links.stamp:
	mkdir -p $(REV2_RUN)/build $(REV2)/mvpbs_lane $(REV2)/mvpbs
	ln -sfn $(CURDIR)/flow $(REV2_RUN)/flow
	ln -sfn $(CURDIR)/constraints $(REV2_RUN)/constraints
	ln -sfn $(CURDIR)/eco $(REV2_RUN)/eco
	ln -sfn $(CURDIR)/$(REV2)/mvpbs_lane $(REV2_RUN)/build/mvpbs_lane
	ln -sfn $(CURDIR)/build/mvpbs_hub $(REV2_RUN)/build/mvpbs_hub
	ln -sfn $(CURDIR)/$(REV2)/mvpbs $(REV2_RUN)/build/mvpbs
	touch $@

# the layout checks in the same folder; a folder made before they ran there lacks these two links
$(REV2_RUN)/checks $(REV2_RUN)/tests: | $(REV2_RUN)/links.stamp
	ln -sfn $(CURDIR)/$(@F) $@

define rev2_level
$(REV2)/$(1)/edit.hash: build/$(1)/6_final.odb eco/rev2/$(1).tcl $(REV2_ECO_SCRIPTS) $($(1)_REV2_UPSTREAM) FORCE \
		| $(REV2_RUN)/links.stamp
	@mkdir -p $$(@D)
	@$$(call content_hash,$$@,$$(filter-out FORCE,$$^))

$(REV2)/$(1)/5_2_route.odb: $(REV2)/$(1)/edit.hash | $(REV2_RUN)/links.stamp
	@echo "ECO $(1) revision 2"
	@$$(call run_logged,$(CURDIR)/$(REV2)/$(1)/5_2_route.log,$(call rev2_env,$(1)) \
		BASE_DATABASE=$(CURDIR)/build/$(1)/6_final.odb $(OPENROAD) eco/rev2/stage.tcl)
	@cat $(REV2)/$(1)/5_2_route.eco.rpt

$(REV2)/$(1)/repair.hash: $(REV2)/$(1)/5_2_route.odb $(REV2_REPAIR_SCRIPTS) FORCE | $(REV2_RUN)/links.stamp
	@$$(call content_hash,$$@,$$(filter-out FORCE,$$^))

$(REV2)/$(1)/5_3_eco.odb: $(REV2)/$(1)/repair.hash | $(REV2_RUN)/links.stamp
	@echo "repair $(1) revision 2"
	@$$(call run_logged,$(CURDIR)/$(REV2)/$(1)/5_3_eco.log,$(call rev2_env,$(1)) $(OPENROAD) eco/rev2/repair.tcl)

# the fix stage, on the levels that have it in the base's flow (FIX_LEVELS)
$(REV2)/$(1)/fix.hash: $(REV2)/$(1)/5_3_eco.odb flow/fix.tcl flow/clock_offset.tcl eco/rev2/fix_settings.tcl flow/eco_load.tcl flow/extract.tcl flow/transition.tcl \
		FORCE | $(REV2_RUN)/links.stamp
	@$$(call content_hash,$$@,$$(filter-out FORCE,$$^))

$(REV2)/$(1)/5_4_fix.odb: $(REV2)/$(1)/fix.hash | $(REV2_RUN)/links.stamp
	@echo "fix $(1) revision 2"
	@$$(call run_logged,$(CURDIR)/$(REV2)/$(1)/5_4_fix.log,$(call rev2_env,$(1)) FIX_SETTINGS=$(CURDIR)/eco/rev2/fix_settings.tcl $(OPENROAD) flow/fix.tcl)

$(REV2)/$(1)/final.hash: $(REV2)/$(1)/$(call final_input,$(1)) flow/final.tcl FORCE | $(REV2_RUN)/links.stamp
	@$$(call content_hash,$$@,$$(filter-out FORCE,$$^))

$(REV2)/$(1)/6_final.odb: $(REV2)/$(1)/final.hash | $(REV2_RUN)/links.stamp
	@echo "final $(1) revision 2"
	@$$(call run_logged,$(CURDIR)/$(REV2)/$(1)/6_final.log,$(call rev2_env,$(1)) \
		DATABASE=build/$(1)/$(call final_input,$(1)) $(OPENROAD) flow/final.tcl)

$(REV2)/$(1)/6_final.def $(REV2)/$(1)/views/$(1).v $(REV2)/$(1)/views/$(1).spef $(REV2)/$(1)/views/$(1).sdc: \
	$(REV2)/$(1)/6_final.odb

# abstract and timing views, one corner a session, for the top and for hand-off
$(REV2)/$(1)/abstract.hash: $(REV2)/$(1)/6_final.odb flow/abstract.tcl FORCE | $(REV2_RUN)/links.stamp
	@$$(call content_hash,$$@,$$(filter-out FORCE,$$^))

$(REV2)/$(1)/views/$(1)_%.lib: $(REV2)/$(1)/abstract.hash | $(REV2_RUN)/links.stamp
	@echo "abstract $(1) $$* revision 2"
	@$$(call run_logged,$(CURDIR)/$(REV2)/$(1)/abstract_$$*.log,$(call rev2_env,$(1)) CORNER=$$* \
		$(OPENROAD) flow/abstract.tcl)

$(REV2)/$(1)/views/$(1).lef $(REV2)/$(1)/views/$(1).constants: $(REV2)/$(1)/views/$(1)_SS.lib

$(REV2)/$(1)/6_final.gds: $(REV2)/$(1)/6_final.odb $($(1)_REV2_STREAM_GDS) flow/gds_dates.py
	@echo "stream $(1) revision 2"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(REV2)/$(1)/klayout.lyt --reference-dir $(REV2)/$(1) \
		--lef-files $(CELL_LEFS) $($(1)_REV2_STREAM_LEFS) > $(REV2)/$(1)/6_stream.log 2>&1
	@$$(call run_logged,$(REV2)/$(1)/6_stream.log,GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz \
		-rd design_name=$(1) -rd in_def=$(REV2)/$(1)/6_final.def \
		-rd in_files="$(CELL_GDS) $($(1)_REV2_STREAM_GDS)" -rd seal_file= -rd layer_map= \
		-rd out_file=$$@ -rd tech_file=$(REV2)/$(1)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)
	@$(PYTHON_EXE) flow/gds_dates.py $$@ >> $(REV2)/$(1)/6_stream.log

# setup at SS and hold at FF into the registers that the revision feeds, on the base and on the revision
eco-rev2-timing-$(1): $(REV2)/$(1)/6_final.odb | $(REV2_RUN)/links.stamp
	@$$(call run_logged,build/$(1)/rev2_endpoints.log,$(call stage_env,$(1)) $(OPENROAD) eco/rev2/report.tcl)
	@cat build/$(1)/rev2_endpoints.rpt
	@$$(call run_logged,$(CURDIR)/$(REV2)/$(1)/rev2_endpoints.log,$(call rev2_env,$(1)) $(OPENROAD) eco/rev2/report.tcl)
	@cat $(REV2)/$(1)/rev2_endpoints.rpt

eco-rev2-$(1): $(REV2)/$(1)/6_final.odb
gds-rev2-$(1): $(REV2)/$(1)/6_final.gds
views-rev2-$(1): $(REV2)/$(1)/6_final.gds $(call rev2_views,$(1)) $(REV2)/$(1)/views/$(1).v \
	$(REV2)/$(1)/views/$(1).spef $(REV2)/$(1)/views/$(1).sdc
endef

$(foreach level,$(REV2_ECO_LEVELS),$(eval $(call rev2_level,$(level))))

eco-rev2: $(addprefix eco-rev2-,$(REV2_ECO_LEVELS))
views-rev2: $(addprefix views-rev2-,$(REV2_ECO_LEVELS))

# Revision 2's own checks: the scan shift and four-state simulations, the layout checks and latency. The
# lane and the top are revised and the hub is the base's, so the top's partitions are the revised lane and
# the base's hub. The layout checks run in the stages' folder, whose build/ holds the same.
rev2_netlist = $(if $(filter $(1),$(REV2_ECO_LEVELS)),$(REV2),build)/$(1)/views/$(1).v
mvpbs_REV2_PARTITIONS = $(call rev2_netlist,mvpbs_lane) $(call rev2_netlist,mvpbs_hub)
REV2_SCAN := $(addprefix scan-rev2-,$(REV2_LEVELS))
REV2_XPROP := $(addprefix xprop-rev2-,$(REV2_LEVELS))
REV2_CHECKS := $(addprefix checks-rev2-,$(REV2_LEVELS))

.PHONY: $(REV2_SCAN) $(REV2_XPROP) checks-rev2

$(REV2_SCAN): scan-rev2-%: $(GATESIM_CELLS)
	@$(call gatesim_scan,$*,scan-rev2-$*,$(call rev2_netlist,$*),$($*_REV2_PARTITIONS))

$(REV2_XPROP): xprop-rev2-%: $(GATESIM_CELLS)
	@$(call gatesim_xprop,$*,xprop-rev2-$*,$(call rev2_netlist,$*),$($*_REV2_PARTITIONS))

$(foreach level,$(REV2_LEVELS),$(eval $(call check_level,$(level),checks-rev2-$(level),\
	$(call rev2_netlist,$(level)) $($(level)_REV2_PARTITIONS),$(REV2_RUN))))

$(REV2_CHECKS): | $(REV2_RUN)/checks $(REV2_RUN)/tests

checks-rev2: $(REV2_CHECKS)

# Revision 2 at every level: GDS and views, the whole sign-off run, then the level's own checks, as signoff-%
# does for the base. The hub's run reads the base's database, and the top's reads the sign-off reports of the
# revised lane and of the base's hub.
REV2_SIGNOFF := $(addprefix signoff-rev2-,$(REV2_LEVELS))

.PHONY: signoff-rev2 $(REV2_SIGNOFF)

signoff-rev2: $(REV2_SIGNOFF)

signoff-rev2-mvpbs_lane: views-rev2-mvpbs_lane $(REV2)/mvpbs_lane/1_synth.v
signoff-rev2-mvpbs_hub: views-mvpbs_hub
mvpbs_REV2_SIGNOFF_PARTITIONS ?= signoff-rev2-mvpbs_lane signoff-mvpbs_hub
signoff-rev2-mvpbs: $(mvpbs_REV2_SIGNOFF_PARTITIONS) views-rev2-mvpbs $(REV2)/mvpbs/1_synth.v signoff/mvpbs.bumps.toml

$(REV2_SIGNOFF): signoff-rev2-%: $(REV2_STAMP)
	@mkdir -p build/signoff; rm -f build/signoff/$*-rev2.failed
	@signoff run signoff/rev2/$*.toml -j $(THREADS) || touch build/signoff/$*-rev2.failed
	@$(MAKE) --no-print-directory -k scan-rev2-$* xprop-rev2-$* checks-rev2-$* || touch build/signoff/$*-rev2.failed
	@test ! -e build/signoff/$*-rev2.failed

# the revised top flat, on the revision's sign-off runs, which this folder names as the base's are named
REV2_FLAT_RUNS := build/flat/rev2
FLAT_TIMING_REV2 := $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-rev2-$(mode)-$(corner)))

.PHONY: flat-timing-rev2 $(FLAT_TIMING_REV2)

flat-timing-rev2: $(FLAT_TIMING_REV2)

$(REV2_FLAT_RUNS)/runs.stamp:
	mkdir -p $(@D)
	ln -sfn $(CURDIR)/build/signoff/mvpbs_lane-rev2 $(@D)/mvpbs_lane
	ln -sfn $(CURDIR)/build/signoff/mvpbs_hub-rev2 $(@D)/mvpbs_hub
	ln -sfn $(CURDIR)/build/signoff/mvpbs-rev2 $(@D)/mvpbs
	touch $@

$(FLAT_TIMING_REV2): flat-timing-rev2-%: | $(REV2_FLAT_RUNS)/runs.stamp
	@MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) SIGNOFF_RUNS=$(REV2_FLAT_RUNS) \
		REPORT=$(REV2_FLAT_RUNS)/$*.rpt sta -no_init -exit checks/flat_timing.tcl > $(REV2_FLAT_RUNS)/$*.log 2>&1; \
		status=$$?; sed -n "s/^figure flat_timing/figure rev2_flat_timing/p" $(REV2_FLAT_RUNS)/$*.log; \
		sed -n "s/^check flat_timing/check rev2_flat_timing/p" $(REV2_FLAT_RUNS)/$*.log; \
		grep -q "^check" $(REV2_FLAT_RUNS)/$*.log || { echo "check rev2_flat_timing_$*: FAIL no verdict"; status=1; }; \
		exit $$status

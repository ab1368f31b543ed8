THREADS ?= 8
FLOW_LEVELS := mvpbs_lane mvpbs_hub mvpbs
FLOW_BUILD := build
OPENROAD := openroad -no_init -exit
YOSYS := yosys

.DELETE_ON_ERROR:
.PHONY: FORCE flowcheck-lane flowcheck-cases

# synthesis
RTL_FILES := rtl/mvpbs_pkg.sv $(filter-out rtl/mvpbs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CLOCK_PERIOD := 1000
mvpbs_lane_BLACKBOXES :=
mvpbs_hub_BLACKBOXES :=
mvpbs_BLACKBOXES := mvpbs_lane mvpbs_hub

# floorplan and placement read the functional constraints
FLOW_SCRIPTS := flow/platform.tcl flow/common.tcl flow/checks.tcl flow/pins.tcl flow/scan.tcl
mvpbs_lane_FLOORPLAN := flow/mvpbs_lane.tcl flow/pdn_lane.tcl
mvpbs_hub_FLOORPLAN := flow/mvpbs_hub.tcl flow/arrangement.tcl flow/pdn_partition.tcl
mvpbs_FLOORPLAN := flow/mvpbs.tcl flow/arrangement.tcl flow/pdn_top.tcl constraints/reference.tcl

# the top reads each partition's abstract, one Liberty view a corner
CORNERS := SS TT FF
mvpbs_PARTITIONS := mvpbs_lane mvpbs_hub
partition_views = $(foreach p,$(1),$(FLOW_BUILD)/$(p)/views/$(p).lef $(FLOW_BUILD)/$(p)/views/$(p).constants \
	$(foreach c,$(CORNERS),$(FLOW_BUILD)/$(p)/views/$(p)_$(c).lib))
mvpbs_UPSTREAM := $(call partition_views,$(mvpbs_PARTITIONS))
mvpbs_hub_UPSTREAM := $(FLOW_BUILD)/mvpbs_lane/2_floorplan.odb

# A stage runs again when the content of its inputs changes, not their dates: the hash file is
# rewritten only when the hash of the inputs (and of the settings passed as text) differs.
content_hash = { sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new; \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# Placement and routing repeat exactly only at the thread count that they ran at, so each level's is fixed.
mvpbs_lane_THREADS := 5
mvpbs_hub_THREADS := 5
mvpbs_THREADS := 6

# LEVEL, its directory and log for one tool run
stage_env = LEVEL=$(1) RESULTS_DIR=$(FLOW_BUILD)/$(1) THREADS=$(or $($(1)_THREADS),$(THREADS)) \
	SDC_FILE=constraints/$(1).func.sdc CLOCK_PERIOD=$(CLOCK_PERIOD)
run_logged = $(2) > $(1) 2>&1 || { tail -30 $(1); exit 1; }

define flow_level
$(FLOW_BUILD)/$(1):
	mkdir -p $$@

$(FLOW_BUILD)/$(1)/synth.hash: FORCE | $(FLOW_BUILD)/$(1)
	@$$(call content_hash,$$@,$(RTL_FILES) flow/synth.tcl flow/platform.tcl,$($(1)_BLACKBOXES) $(CLOCK_PERIOD))

$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/synth.hash
	@echo "synthesis $(1)"
	@$$(call run_logged,$(FLOW_BUILD)/$(1)/1_synth.log,$(call stage_env,$(1)) \
		RTL_FILES="$(RTL_FILES)" BLACKBOXES="$($(1)_BLACKBOXES)" $(YOSYS) -c flow/synth.tcl)
	@grep -E "cells$$$$|Chip area" $(FLOW_BUILD)/$(1)/synth_stat.txt

$(FLOW_BUILD)/$(1)/floorplan.hash: $(FLOW_BUILD)/$(1)/1_synth.v $($(1)_UPSTREAM) FORCE
	@$$(call content_hash,$$@,$$(filter-out FORCE,$$^) flow/floorplan.tcl $(FLOW_SCRIPTS) $($(1)_FLOORPLAN) \
		constraints/common.sdc constraints/$(1).func.sdc)

$(FLOW_BUILD)/$(1)/2_floorplan.odb: $(FLOW_BUILD)/$(1)/floorplan.hash
	@echo "floorplan $(1)"
	@$$(call run_logged,$(FLOW_BUILD)/$(1)/2_floorplan.log,$(call stage_env,$(1)) $(OPENROAD) flow/floorplan.tcl)
	@grep "FLW-0050" $(FLOW_BUILD)/$(1)/2_floorplan.log

$(FLOW_BUILD)/$(1)/global_place.hash: $(FLOW_BUILD)/$(1)/2_floorplan.odb $($(1)_UPSTREAM) FORCE
	@$$(call content_hash,$$@,$$(filter-out FORCE,$$^) flow/global_place.tcl $(FLOW_SCRIPTS) $($(1)_FLOORPLAN) \
		constraints/common.sdc constraints/$(1).func.sdc)

$(FLOW_BUILD)/$(1)/3_1_place_gp.odb: $(FLOW_BUILD)/$(1)/global_place.hash
	@echo "global placement $(1)"
	@$$(call run_logged,$(FLOW_BUILD)/$(1)/3_1_place_gp.log,$(call stage_env,$(1)) $(OPENROAD) flow/global_place.tcl)

$(FLOW_BUILD)/$(1)/place.hash: $(FLOW_BUILD)/$(1)/3_1_place_gp.odb $($(1)_UPSTREAM) FORCE
	@$$(call content_hash,$$@,$$(filter-out FORCE,$$^) flow/place.tcl flow/report.tcl $(FLOW_SCRIPTS) \
		$($(1)_FLOORPLAN) constraints/common.sdc constraints/$(1).func.sdc)

$(FLOW_BUILD)/$(1)/3_place.odb: $(FLOW_BUILD)/$(1)/place.hash
	@echo "placement $(1)"
	@$$(call run_logged,$(FLOW_BUILD)/$(1)/3_place.log,$(call stage_env,$(1)) $(OPENROAD) flow/place.tcl)
	@cat $(FLOW_BUILD)/$(1)/3_place.timing.rpt

$(FLOW_BUILD)/$(1)/abstract.hash: $(FLOW_BUILD)/$(1)/6_final.odb FORCE
	@$$(call content_hash,$$@,$$(filter-out FORCE,$$^) flow/abstract.tcl $(FLOW_SCRIPTS) \
		$($(1)_FLOORPLAN) constraints/common.sdc constraints/$(1).func.sdc)

$(FLOW_BUILD)/$(1)/views/$(1)_%.lib: $(FLOW_BUILD)/$(1)/abstract.hash
	@echo "abstract $(1) $$*"
	@$$(call run_logged,$(FLOW_BUILD)/$(1)/abstract_$$*.log,$(call stage_env,$(1)) CORNER=$$* \
		$(OPENROAD) flow/abstract.tcl)

$(FLOW_BUILD)/$(1)/views/$(1).lef $(FLOW_BUILD)/$(1)/views/$(1).constants: $(FLOW_BUILD)/$(1)/views/$(1)_SS.lib

.PHONY: synth-$(1) floorplan-$(1) place-$(1) abstract-$(1)
synth-$(1): $(FLOW_BUILD)/$(1)/1_synth.v
floorplan-$(1): $(FLOW_BUILD)/$(1)/2_floorplan.odb
place-$(1): $(FLOW_BUILD)/$(1)/3_place.odb
abstract-$(1): $(call partition_views,$(1))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# continuous integration: the lane through placement (global placement stops on an unconstrained endpoint, an
# unmatched constraint, an illegal macro or an open supply), its floorplan and scan targets on the legal
# placement, then each check against a bad input
flowcheck-lane: $(FLOW_BUILD)/mvpbs_lane/3_place.odb
	@$(call run_logged,$(FLOW_BUILD)/mvpbs_lane/flowcheck.log,$(call stage_env,mvpbs_lane) \
		DATABASE=$< $(OPENROAD) tests/flowcheck/flowcheck.tcl)
	@grep "^flowcheck" $(FLOW_BUILD)/mvpbs_lane/flowcheck.log
	@$(MAKE) --no-print-directory flowcheck-cases

flowcheck-cases: $(FLOW_BUILD)/mvpbs_lane/3_place.odb
	@$(call run_logged,$(FLOW_BUILD)/mvpbs_lane/flowcheck_cases.log,$(call stage_env,mvpbs_lane) \
		DATABASE=$< $(OPENROAD) tests/flowcheck/cases.tcl)
	@grep "^case" $(FLOW_BUILD)/mvpbs_lane/flowcheck_cases.log

ROUTE_LEVELS := mvpbs_lane
ROUTE_SCRIPTS := $(FLOW_SCRIPTS) flow/report.tcl

define route_level
$(FLOW_BUILD)/$(1)/cts.hash: $(FLOW_BUILD)/$(1)/3_place.odb FORCE
	@$$(call content_hash,$$@,$$(filter-out FORCE,$$^) flow/cts.tcl $(ROUTE_SCRIPTS) $($(1)_FLOORPLAN) \
		constraints/common.sdc constraints/$(1).func.sdc)

$(FLOW_BUILD)/$(1)/4_cts.odb: $(FLOW_BUILD)/$(1)/cts.hash
	@echo "clock tree $(1)"
	@$$(call run_logged,$(FLOW_BUILD)/$(1)/4_cts.log,$(call stage_env,$(1)) $(OPENROAD) flow/cts.tcl)
	@cat $(FLOW_BUILD)/$(1)/4_cts.timing.rpt
	@sed -n 1,4p $(FLOW_BUILD)/$(1)/4_cts.clock.rpt

$(FLOW_BUILD)/$(1)/groute.hash: $(FLOW_BUILD)/$(1)/4_cts.odb FORCE
	@$$(call content_hash,$$@,$$(filter-out FORCE,$$^) flow/route_global.tcl $(ROUTE_SCRIPTS) $($(1)_FLOORPLAN) \
		constraints/common.sdc constraints/$(1).func.sdc)

$(FLOW_BUILD)/$(1)/5_1_grt.odb: $(FLOW_BUILD)/$(1)/groute.hash
	@echo "global route $(1)"
	@$$(call run_logged,$(FLOW_BUILD)/$(1)/5_1_grt.log,$(call stage_env,$(1)) $(OPENROAD) flow/route_global.tcl)
	@cat $(FLOW_BUILD)/$(1)/5_1_grt.timing.rpt
	@cat $(FLOW_BUILD)/$(1)/5_1_grt.layers.rpt

.PHONY: cts-$(1) groute-$(1)
cts-$(1): $(FLOW_BUILD)/$(1)/4_cts.odb
groute-$(1): $(FLOW_BUILD)/$(1)/5_1_grt.odb
endef

$(foreach level,$(ROUTE_LEVELS),$(eval $(call route_level,$(level))))

HANDOFF_LEVELS := mvpbs_lane mvpbs_hub mvpbs

.PHONY: pin-order-cases

# pin order: every port's side, layer and shape, read from the final database
define handoff_level
$(FLOW_BUILD)/$(1)/views/$(1).pins: $(FLOW_BUILD)/$(1)/6_final.odb flow/pin_order.tcl
	@mkdir -p $$(@D)
	@echo "pin order $(1)"
	@$$(call run_logged,$(FLOW_BUILD)/$(1)/pin_order.log,DATABASE=$$< OUTPUT=$$@ $(OPENROAD) flow/pin_order.tcl)
	@grep "FLW-0114" $(FLOW_BUILD)/$(1)/pin_order.log

views-$(1): $(FLOW_BUILD)/$(1)/views/$(1).pins
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# the generator on a small L-shaped design: it must pass as built and fail on each spoiled copy
pin-order-cases:
	@mkdir -p $(FLOW_BUILD)/pin_order_cases
	@$(call run_logged,$(FLOW_BUILD)/pin_order_cases/cases.log,CASES=$(FLOW_BUILD)/pin_order_cases \
		$(OPENROAD) tests/cases/pin_order_cases.tcl)
	@grep "^case " $(FLOW_BUILD)/pin_order_cases/cases.log

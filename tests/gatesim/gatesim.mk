GATESIM = $(PYTHON) tests/gatesim/gatesim.py
GATESIM_BUILD := build/gatesim
GATESIM_CELLS := $(GATESIM_BUILD)/cells/asap7_lvt.v
GATESIM_LEVELS := mvpbs_lane mvpbs_hub mvpbs
# icarus is four-state; verilator runs the top's shift in a sixth of the time, two-state
GATESIM_SIMULATOR ?= icarus

# The checks read the hand-off netlists where flow/final.tcl writes them and never start the flow.
# A missing netlist fails the check.
gatesim_netlist = build/$(1)/views/$(1).v
mvpbs_GATESIM_PARTITIONS := $(call gatesim_netlist,mvpbs_lane) $(call gatesim_netlist,mvpbs_hub)

# one check: $(1) level, $(2) name and work folder, $(3) netlist, $(4) partitions' netlists
gatesim_scan = $(GATESIM) scan --level $(1) --netlist $(3) $(foreach netlist,$(4),--partition $(netlist)) \
	--cells $(GATESIM_CELLS) --simulator $(GATESIM_SIMULATOR) --work $(GATESIM_BUILD)/$(2) --name $(2)
gatesim_xprop = $(GATESIM) xprop --level $(1) --netlist $(3) $(foreach netlist,$(4),--partition $(netlist)) \
	--cells $(GATESIM_CELLS) --work $(GATESIM_BUILD)/$(2) --name $(2)

.PHONY: gatesim gatesim-cases $(addprefix scan-,$(GATESIM_LEVELS)) $(addprefix xprop-,$(GATESIM_LEVELS))

gatesim: $(addprefix scan-,$(GATESIM_LEVELS)) $(addprefix xprop-,$(GATESIM_LEVELS)) gatesim-cases

# functional cell models from the platform's Liberty files, never copied into the repository
$(GATESIM_CELLS): tests/gatesim/gatesim.py
	@$(GATESIM) cells --cells $@

# shift through every chain in scan mode
$(addprefix scan-,$(GATESIM_LEVELS)): scan-%: $(GATESIM_CELLS)
	@$(call gatesim_scan,$*,scan-$*,$(call gatesim_netlist,$*),$($*_GATESIM_PARTITIONS))

# control outputs after the minimum reset, four-state
$(addprefix xprop-,$(GATESIM_LEVELS)): xprop-%: $(GATESIM_CELLS)
	@$(call gatesim_xprop,$*,xprop-$*,$(call gatesim_netlist,$*),$($*_GATESIM_PARTITIONS))

# each check once on a spoiled copy of a netlist, which it must fail
gatesim-cases: $(GATESIM_CELLS)
	@status=0; \
	$(GATESIM) scan --level mvpbs_lane --netlist $(call gatesim_netlist,mvpbs_lane) --swap-scan --expect-fail \
		--cells $(GATESIM_CELLS) --simulator $(GATESIM_SIMULATOR) --work $(GATESIM_BUILD)/case-swapped-scan \
		--name gatesim-case-swapped-scan || status=1; \
	$(GATESIM) xprop --level mvpbs_hub --netlist $(call gatesim_netlist,mvpbs_hub) --force-x in_ready --expect-fail \
		--cells $(GATESIM_CELLS) --work $(GATESIM_BUILD)/case-forced-x \
		--name gatesim-case-forced-x || status=1; \
	exit $$status

ROUTE_LEVELS := mvpbs_lane mvpbs_hub mvpbs
ROUTE_SCRIPTS := $(FLOW_SCRIPTS) flow/report.tcl
KLAYOUT := klayout
CELL_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds
CELL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef
mvpbs_lane_STREAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
mvpbs_hub_STREAM_LEFS :=
mvpbs_STREAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
	build/mvpbs_lane/views/mvpbs_lane.lef build/mvpbs_hub/views/mvpbs_hub.lef
mvpbs_lane_STREAM_GDS :=
mvpbs_hub_STREAM_GDS :=
mvpbs_STREAM_GDS := build/mvpbs_lane/6_final.gds build/mvpbs_hub/6_final.gds

# one stage: $(1) level, $(2) stage name, $(3) input database, $(4) output database, $(5) script, $(6) scripts it runs
define route_stage
$(FLOW_BUILD)/$(1)/$(2).hash: $(FLOW_BUILD)/$(1)/$(3) $($(1)_UPSTREAM) FORCE
	@$$(call content_hash,$$@,$$(filter-out FORCE,$$^) $(5) $(6) $(ROUTE_SCRIPTS) $($(1)_FLOORPLAN) \
		constraints/common.sdc constraints/$(1).func.sdc)

$(FLOW_BUILD)/$(1)/$(4): $(FLOW_BUILD)/$(1)/$(2).hash
	@echo "$(2) $(1)"
	@$$(call run_logged,$(FLOW_BUILD)/$(1)/$(basename $(4)).log,$(call stage_env,$(1)) \
		DATABASE=$(FLOW_BUILD)/$(1)/$(3) $(OPENROAD) $(5))
endef

# levels with the fix stage (flow/fix.tcl) between the ECO stage and the final one
FIX_LEVELS := mvpbs
final_input = $(if $(filter $(1),$(FIX_LEVELS)),5_4_fix.odb,5_3_eco.odb)

define route_level
$(eval $(call route_stage,$(1),cts,3_place.odb,4_cts.odb,flow/cts.tcl))
$(eval $(call route_stage,$(1),groute,4_cts.odb,5_1_grt.odb,flow/route_global.tcl,flow/transition.tcl))
$(eval $(call route_stage,$(1),droute,5_1_grt.odb,5_2_route.odb,flow/route_detail.tcl))
$(eval $(call route_stage,$(1),eco,5_2_route.odb,5_3_eco.odb,flow/eco.tcl,flow/eco_load.tcl flow/eco_route.tcl flow/eco_figures.tcl \
	flow/extract.tcl flow/transition.tcl))
$(if $(filter $(1),$(FIX_LEVELS)),$(eval $(call route_stage,$(1),fix,5_3_eco.odb,5_4_fix.odb,flow/fix.tcl,\
	flow/eco_load.tcl flow/extract.tcl flow/transition.tcl flow/clock_offset.tcl)))
$(eval $(call route_stage,$(1),final,$(call final_input,$(1)),6_final.odb,flow/final.tcl))

$(FLOW_BUILD)/$(1)/6_final.def $(FLOW_BUILD)/$(1)/views/$(1).v $(FLOW_BUILD)/$(1)/views/$(1).spef \
	$(FLOW_BUILD)/$(1)/views/$(1).sdc: $(FLOW_BUILD)/$(1)/6_final.odb

# the stream: the platform's layer map, with the LEFs named by absolute path; the writer's dates are cleared,
# so that the same layout always gives the same file
$(FLOW_BUILD)/$(1)/6_final.gds: $(FLOW_BUILD)/$(1)/6_final.odb $($(1)_STREAM_GDS) flow/gds_dates.py
	@echo "stream $(1)"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(FLOW_BUILD)/$(1)/klayout.lyt --reference-dir $(FLOW_BUILD)/$(1) \
		--lef-files $(CELL_LEFS) $($(1)_STREAM_LEFS) > $(FLOW_BUILD)/$(1)/6_stream.log 2>&1
	@$$(call run_logged,$(FLOW_BUILD)/$(1)/6_stream.log,GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz \
		-rd design_name=$(1) -rd in_def=$(FLOW_BUILD)/$(1)/6_final.def \
		-rd in_files="$(CELL_GDS) $($(1)_STREAM_GDS)" -rd seal_file= -rd layer_map= \
		-rd out_file=$$@ -rd tech_file=$(FLOW_BUILD)/$(1)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py)
	@$(PYTHON_EXE) flow/gds_dates.py $$@ >> $(FLOW_BUILD)/$(1)/6_stream.log

# hand-off views: GDS, LEF, Liberty by corner, netlist, SPEF and SDC
views-$(1): $(FLOW_BUILD)/$(1)/6_final.gds $(call partition_views,$(1)) $(FLOW_BUILD)/$(1)/views/$(1).v \
	$(FLOW_BUILD)/$(1)/views/$(1).spef $(FLOW_BUILD)/$(1)/views/$(1).sdc

.PHONY: cts-$(1) groute-$(1) droute-$(1) eco-$(1) fix-$(1) final-$(1) gds-$(1) views-$(1)
cts-$(1): $(FLOW_BUILD)/$(1)/4_cts.odb
groute-$(1): $(FLOW_BUILD)/$(1)/5_1_grt.odb
droute-$(1): $(FLOW_BUILD)/$(1)/5_2_route.odb
eco-$(1): $(FLOW_BUILD)/$(1)/5_3_eco.odb
fix-$(1): $(FLOW_BUILD)/$(1)/$(call final_input,$(1))
final-$(1): $(FLOW_BUILD)/$(1)/6_final.odb
gds-$(1): $(FLOW_BUILD)/$(1)/6_final.gds
endef

$(foreach level,$(ROUTE_LEVELS),$(eval $(call route_level,$(level))))

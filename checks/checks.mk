# The checks build nothing, so a missing database, netlist or parasitics file fails the check that needs it
# instead of starting the flow.
CHECK_LEVELS := mvpbs_lane mvpbs_hub mvpbs
CHECK_OPENROAD := openroad -no_init -exit
CHECK_THREADS ?= 2
PYTHON ?= python3
mvpbs_lane_CHECK_NETLISTS := build/mvpbs_lane/views/mvpbs_lane.v
mvpbs_hub_CHECK_NETLISTS := build/mvpbs_hub/views/mvpbs_hub.v
mvpbs_CHECK_NETLISTS := build/mvpbs/views/mvpbs.v build/mvpbs_lane/views/mvpbs_lane.v build/mvpbs_hub/views/mvpbs_hub.v

check_env = LEVEL=$(1) RESULTS_DIR=build/$(1) THREADS=$(CHECK_THREADS) SDC_FILE=constraints/$(1).func.sdc \
	DATABASE=build/$(1)/6_final.odb

.PHONY: checks checks-cases

checks: $(addprefix checks-,$(CHECK_LEVELS))

# $(1) level, $(2) target, $(3) netlists, $(4) folder whose build/ holds the level and its partitions
define check_level
.PHONY: $(2)
$(2):
	@mkdir -p build/checks
	@(cd $(4) && $(call check_env,$(1)) $(CHECK_OPENROAD) checks/final.tcl) > build/checks/$(2:checks-%=%).log 2>&1; \
	layout=$$$$?; \
	grep "^check " build/checks/$(2:checks-%=%).log || echo "check layout: FAIL no result, see build/checks/$(2:checks-%=%).log"; \
	$(PYTHON) checks/latency.py $(1) $(3); netlist=$$$$?; \
	test $$$$layout -eq 0 -a $$$$netlist -eq 0
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call check_level,$(level),checks-$(level),$($(level)_CHECK_NETLISTS),.)))

# each check against a bad input: the lane's and the top's databases edited in memory, small netlists
checks-cases:
	@mkdir -p build/checks
	@status=0; \
	for level in mvpbs_lane mvpbs; do \
		$(call check_env,$$level) $(CHECK_OPENROAD) checks/cases.tcl > build/checks/cases_$$level.log 2>&1 || status=1; \
		grep "^case " build/checks/cases_$$level.log || { echo "case $$level: no result, see build/checks/cases_$$level.log"; status=1; }; \
	done; \
	$(PYTHON) checks/latency.py cases || status=1; \
	exit $$status

SHELL := /bin/bash
.DEFAULT_GOAL := test

THREADS ?= 8
LEVELS := mvpbs_lane mvpbs_hub mvpbs
PYTHON ?= python3

include flow/flow.mk
include tests/gatesim/gatesim.mk
include tests/enables/enables.mk

.PHONY: test ci model-test bench bench-% mutants mutants-% coverage coverage-% early early-% signoff signoff-%

# reference model
model-test:
	$(PYTHON) -m unittest discover -s model -v

# testbench, design and lock at every level
bench: $(addprefix bench-,$(LEVELS))

bench-%:
	signoff run signoff/$*.toml -j $(THREADS) --only lock,design,bench --out build/signoff/$*.bench

mutants: $(addprefix mutants-,$(LEVELS))

mutants-%:
	signoff run signoff/$*.toml -j $(THREADS) --only mutants --out build/signoff/$*.mutants

coverage: $(addprefix coverage-,$(LEVELS))

coverage-%:
	signoff run signoff/$*.toml -j $(THREADS) --only coverage --out build/signoff/$*.coverage

# constraints and taps before routing
early: early-mvpbs_lane early-mvpbs_hub early-mvpbs

early-mvpbs_lane: build/mvpbs_lane/3_place.odb
	signoff run signoff/mvpbs_lane.toml -j $(THREADS) --early $< --out build/signoff/mvpbs_lane.early

early-mvpbs_hub: build/mvpbs_hub/1_synth.v
	signoff run signoff/mvpbs_hub.toml -j $(THREADS) --early $< --out build/signoff/mvpbs_hub.early

early-mvpbs: build/mvpbs/1_synth.v
	signoff run signoff/mvpbs.toml -j $(THREADS) --early $< --out build/signoff/mvpbs.early

test: model-test bench enables

ci: model-test bench enables mutants coverage flowcheck-lane early bench-rev2 eco-cells-cases pin-order-cases

# Both revisions, the base first, every level to GDS and its hand-off views, the whole sign-off run and the
# level's own checks, then the own checks across levels. Each level runs in a make of its own, so that a
# partition whose own checks fail does not hold back the top, whose run needs only the partitions' reports.
SIGNOFF_ORDER := $(addprefix signoff-,$(LEVELS)) $(addprefix signoff-rev2-,$(LEVELS))

signoff:
	@status=0; \
	for target in $(SIGNOFF_ORDER); do \
		$(MAKE) --no-print-directory $$target mvpbs_SIGNOFF_PARTITIONS= mvpbs_REV2_SIGNOFF_PARTITIONS= || status=1; \
	done; \
	$(MAKE) --no-print-directory -k flat-timing flat-timing-rev2 flat-timing-case gatesim-cases checks-cases bench-cases \
		pin-order-cases || status=1; \
	exit $$status

mvpbs_SIGNOFF_PARTITIONS ?= signoff-mvpbs_lane signoff-mvpbs_hub
signoff-mvpbs: $(mvpbs_SIGNOFF_PARTITIONS) signoff/mvpbs.bumps.toml

# A level's own checks run even where the command fails, and fail the target with it. The failure is kept
# in a marker file because a recipe line that starts make runs under make -n too, and the command must not.
signoff-%: gds-% views-%
	@mkdir -p build/signoff; rm -f build/signoff/$*.failed
	@signoff run signoff/$*.toml -j $(THREADS) || touch build/signoff/$*.failed
	@$(MAKE) --no-print-directory -k scan-$* xprop-$* checks-$* || touch build/signoff/$*.failed
	@test ! -e build/signoff/$*.failed

# the top flat, with every partition's final netlist and parasitics from its sign-off run
FLAT_TIMING := $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-$(mode)-$(corner)))
.PHONY: flat-timing flat-timing-case $(FLAT_TIMING)
flat-timing: $(FLAT_TIMING)

# the same run with a setup uncertainty of 990 ps must fail
flat-timing-case:
	@mkdir -p build/flat
	@MODE=func CORNER=SS SIGNOFF_RUNS=build/signoff SDC=tests/cases/flat_timing_tight.sdc \
		REPORT=build/flat/case.rpt sta -no_init -exit checks/flat_timing.tcl > build/flat/case.log 2>&1; \
		if grep -qE "^check .*: FAIL func SS: setup -" build/flat/case.log; then echo "case flat_timing: PASS (fails as expected)"; \
		else echo "case flat_timing: FAIL (the tight case did not fail on timing)"; exit 1; fi

$(FLAT_TIMING): flat-timing-%:
	@mkdir -p build/flat
	@MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) SIGNOFF_RUNS=build/signoff \
		REPORT=build/flat/$*.rpt sta -no_init -exit checks/flat_timing.tcl > build/flat/$*.log 2>&1; \
		status=$$?; grep "^figure" build/flat/$*.log; \
		grep "^check" build/flat/$*.log || { echo "check flat_timing_$*: FAIL no verdict"; status=1; }; \
		exit $$status

# sign-off's feed points under the top's bumps, from its floorplan
signoff/mvpbs.bumps.toml: build/mvpbs/2_floorplan.odb flow/bumps.tcl
	DATABASE=$< OUTPUT=$@ $(OPENROAD) flow/bumps.tcl > build/mvpbs/bumps.log 2>&1 || { tail build/mvpbs/bumps.log; exit 1; }

# layout picture of the placed top, committed as doc/layout.png
PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
	build/mvpbs_lane/views/mvpbs_lane.lef build/mvpbs_hub/views/mvpbs_hub.lef \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*L_1x_220121a.lef)

.PHONY: picture
picture: build/mvpbs/6_final.odb flow/picture.py flow/write_def.tcl
	mkdir -p build/picture
	ODB=$< DEF=build/picture/mvpbs.def openroad -no_init -exit flow/write_def.tcl > build/picture/write_def.log 2>&1
	klayout -zz -r flow/picture.py -rd def=build/picture/mvpbs.def -rd png=doc/layout.png -rd lefs="$(PICTURE_LEFS)"
include flow/route.mk
include flow/handoff.mk
include checks/checks.mk
include eco/eco.mk

# Revision 2: the rounding and overrun changes as patches on a copy of the frozen RTL and testbench.
# rtl/ and tb/ stay as they are, so the base still builds from them.
REV2 := build/rev2
REV2_PATCHES := eco/rev2/rounding.patch eco/rev2/overrun.patch eco/rev2/bench.patch eco/rev2/lane_bench.patch
REV2_STAMP := $(REV2)/sources.stamp
REV2_LEVELS := mvpbs_lane mvpbs_hub mvpbs
REV2_FILES := $(REV2)/rtl/mvpbs_pkg.sv $(filter-out $(REV2)/rtl/mvpbs_pkg.sv,$(patsubst %,$(REV2)/%,$(sort $(wildcard rtl/*.sv)))) \
	$(REV2)/rtl/mvpbs_round.sv

.PHONY: rev2-sources test-rev2 bench-rev2 mutants-rev2 coverage-rev2 synth-rev2 eco-cells eco-cells-cases
.PHONY: $(addprefix bench-rev2-,$(REV2_LEVELS)) $(addprefix mutants-rev2-,$(REV2_LEVELS))
.PHONY: $(addprefix coverage-rev2-,$(REV2_LEVELS)) $(addprefix synth-rev2-,$(REV2_LEVELS) mvpbs_round)
.PHONY: $(addprefix eco-cells-,$(REV2_LEVELS))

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

test-rev2: model-test bench-rev2 eco-cells-cases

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

$(addprefix synth-rev2-,$(REV2_LEVELS) mvpbs_round): synth-rev2-%: $(REV2_STAMP)
	@mkdir -p $(REV2)/$*
	@echo "synthesis $* revision 2"
	@$(call run_logged,$(REV2)/$*/1_synth.log,$(call stage_env,$*) RESULTS_DIR=$(REV2)/$* \
		RTL_FILES="$(REV2_FILES)" BLACKBOXES="$($*_BLACKBOXES)" $(YOSYS) -c flow/synth.tcl)
	@grep -E "cells$$|Chip area" $(REV2)/$*/synth_stat.txt

# cells added, moved and resized by a revision, against the specification's 300 a level
eco-cells-cases:
	@$(PYTHON) checks/eco_cells.py cases

# the same count on each level's revision-2 database, which the revision's ECO stage writes
eco-cells: $(addprefix eco-cells-,$(REV2_LEVELS))

$(addprefix eco-cells-,$(REV2_LEVELS)): eco-cells-%:
	@$(PYTHON) checks/eco_cells.py build/$*/6_final.odb $(REV2)/$*/6_final.odb

SHELL := /bin/bash
.DEFAULT_GOAL := test

THREADS ?= 8
LEVELS := mvpbs_lane mvpbs_hub mvpbs
PYTHON ?= python3

include flow/flow.mk

.PHONY: test ci model-test bench bench-% mutants mutants-% early early-% signoff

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

# constraints and taps before routing
early: early-mvpbs_lane early-mvpbs_hub early-mvpbs

early-mvpbs_lane: build/mvpbs_lane/3_place.odb
	signoff run signoff/mvpbs_lane.toml -j $(THREADS) --early $< --out build/signoff/mvpbs_lane.early

early-mvpbs_hub: build/mvpbs_hub/1_synth.v
	signoff run signoff/mvpbs_hub.toml -j $(THREADS) --early $< --out build/signoff/mvpbs_hub.early

early-mvpbs: build/mvpbs/1_synth.v
	signoff run signoff/mvpbs.toml -j $(THREADS) --early $< --out build/signoff/mvpbs.early

test: model-test bench

ci: test mutants flowcheck-lane early

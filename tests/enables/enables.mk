LANE_BENCH = $(PYTHON) tests/enables/lane_bench.py

.PHONY: enables bench-cases

# the lane's own bench on the RTL, with the checker of SRAM and clock-gate enables bound in
enables:
	@$(LANE_BENCH) run --enables --work build/enables/rtl --threads $(THREADS)

# each check of the lane's bench and of the enable checker against a bad input: a patched copy of the RTL
# under build/ or a plusarg that breaks the schedule
bench-cases:
	@$(LANE_BENCH) cases --work build/enables/cases --threads $(THREADS)

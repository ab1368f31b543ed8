# mvpbs: multi-value programmable-bootstrapping unit

mvpbs is the multi-value programmable-bootstrapping unit of one cluster of a
TFHE accelerator. It takes the accumulator that the blind-rotation engine
leaves (N = 2048, k = 1, 64-bit torus coefficients), multiplies it by four
small-integer factor polynomials modulo X^N + 1, extracts one LWE sample per
lookup table and sends the samples to the key-switch array on four
credit-based 256-bit result streams. It is built in ASAP7 for a 1.0 GHz core
clock as four identical lane partitions (`mvpbs_lane`, four 256x64 SRAMs
each) and one hub partition (`mvpbs_hub`) under a top level (`mvpbs`) that
holds the AXI4-Lite register port, the sequencer and the 128x64 factor SRAM.
`TABLES_PER_PASS` is 1, so an accumulator takes four passes of 256 cycles.

![Placed top level: lanes blue, hub orange, factor SRAM grey, top-level cells green, the engine's notch light grey](doc/layout.png)

The picture is drawn by `make picture` (`flow/picture.py`) from the placed
top of run 019. `make cts-mvpbs_lane groute-mvpbs_lane` continues the lane through
the clock tree and global routing.

## Targets and results

Figures from commit `2de6e2b` and the runs named; runs/runs.csv has every
run. Timing is placed timing at SS with the 5% derates, the specification's
uncertainty, scan flip-flops and clock gates, and ideal clocks. Nothing has
been routed, so no figure here is a sign-off figure.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C | placed WNS +57.5 ps lane, +17.3 ps hub, -27.7 ps top (one scan input) | 018, 017, 019 |
| Placed timing, trial netlist | within 50 ps of the period | met at every level | 017 to 019 |
| Lane after clock tree and global route | met at SS and FF | setup +13.9 ps at SS, hold +9.9 ps at FF on global-route parasitics, no overflow on any layer, 45.4% utilization | 025, 026 |
| Cells | about 122,000 | 144,561 at first synthesis, 149,508 placed (4 x 31,831 + 17,447 + 4,737) | 001, 017 to 019 |
| SRAMs | 17 | 16 fakeram_256x64 and 1 fakeram7_128x64 | design |
| Throughput | at most 1,024 cycles per accumulator | 1,024 (`bench_cycles_per_acc`) | testbench workload run |
| Latency | lane SRAM read to result port, at most 8 cycles | 8 by construction; 12 cycles from the last ingress beat to the first result beat, measured | testbench latency run |
| Utilization | 46% lanes, 50% hub, on the routed database | 42.2% and 42.9% at placement, routed not measured | 018, 017 |
| Channels | at most 12 um | 8.64 um and 9.77 um | 016 |
| Routing layers | partitions M6, top M7 | set in the flow, not yet routed | |
| Vt mix | SLVT at most 32% of cells | not measured | |
| Static IR drop | 3% per rail (2.5% top, 0.5% a partition) | not run | |
| Hold at FF | no violation | not run | |
| Testbench | every run passes | 9 of 9 runs pass at every level | `make bench` |
| Mutants | 85% of 30, 70% of 20 in control logic | top 30 of 30 and 20 of 20; hub 27 of 30 and 14 of 20; lane 27 of 30 and control 13 of 20 (listed) | `make mutants` |
| Sign-off | SIGNOFF PASS at every level | not run whole; see signoff/pending | |

## Status

Closed: the specification (doc/), the reference model (model/), the full-size
RTL of every level, the self-checking top-level testbench with nine runs, the
choice of `TABLES_PER_PASS` from the first synthesis count, constraints by
level and mode, and the flow through placement at every level on the
designed floorplan.

Open, and listed in signoff/pending: clock trees, routing, GDS, the hand-off
views and a whole sign-off run at every level; coverage, which joins CI at
RTL freeze; the overrun flag and rounding revisions. RTL freeze has not been
declared. The design is not signed off.

Known weaknesses, found by reasoning, by the runs or by the review of the
changed specification (doc/design_review.rst, R3-1 to R3-9):

- The lane's control mutants reach 13 of 20 against 14. The seven survivors
  only widen clock-gate or SRAM enables, which no port shows; see
  signoff/pending.
- The overrun flag, as the requirements word it, would set in normal
  operation at one table per pass, because the engine's 514-beat
  accumulators wait about 510 cycles of every 1,024 at beat 2 (R3-2). Its
  meaning goes to the customer with the register map.
- The broadcast's split between the hub and the channel above it is not
  settled: a bit routed in the channel needs one top-level net for each lane
  beyond the cut between lanes 1 and 2 (R3-3). The first global route of the
  top decides it.

- The partition budgets in doc/spec.rst are derived from the cycle table and
  the floorplan, not yet checked by flat timing across the hierarchy.
- The flow leaves `scan_en` and `test_mode` free during repair, so that their
  trees are buffered, and times paths from them with ten cycles, as in shift
  mode. This is a flow setting only; the committed SDC files hold both by
  case analysis in each mode, as sign-off reads them. No proof covers it.
- The top's SDC holds the result words that the hub ties low at one table
  per pass by case analysis on the hub's pins. It must change if
  `TABLES_PER_PASS` changes.
- The top's power grid has M5 straps over its own rows, because pdngen could
  not reach the M1 rails from M9 alone (run 016).
- Global placement of the lane reports that it could not reach its
  congestion target (GPL-0089). Its global route (run 026) has no overflow,
  with the bottom pin edge at about twice the average demand; detailed
  routing is not yet run.
- The lane's clock tree has 100 ps of skew at SS, so the spread of clock
  arrival at its port registers is likely over the specification's 30 ps;
  the sign-off clocks check was not run. Its 1,815 hold buffers come mostly
  from the zero minimum input delays between partitions.

## Tools

The project needs these installed tools, and uses them where they lie:

- `signoff` 1.6 (the sign-off command; only SIGNOFF PASS is signed off)
- OpenROAD and OpenSTA, Yosys 0.69 with `read_slang`, Verilator 5, Icarus
  Verilog, KLayout (for the picture)
- the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
- Python 3 (standard library only) and GNU make

## Test command

    make ci

`.ci/run` calls it. It runs the reference model's self-tests, `signoff run
--only lock,design,bench` and then `--only mutants` at every level, the flow
of `mvpbs_lane` through placement with its checks (`make flowcheck-lane`:
unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, then tests/flowcheck/ on utilization, keep-outs, pin sides, macro
orientation, chains and routing layers), and `signoff run --early` on every
level. `make test` runs only the model and the bench.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file; rtl/models/ holds the SRAM models |
| tb/ | the top-level testbench |
| model/ | the Python reference model and its tests |
| doc/ | specification, interfaces, microarchitecture, integration notes, design review |
| constraints/ | SDC by level and mode |
| flow/ | synthesis, floorplan, scan, power grid, placement and view scripts, and `flow.mk` |
| signoff/ | sign-off configurations, the locked limits and the open items |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | the placed-design check and its bad-input cases |

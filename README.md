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
top of run 051, on the routed partitions' views, with the channel above the
hub 10.8 um high and words 0 and 1 of the ingress entering above lane 0.

## Targets and results

Figures from the runs named (runs/runs.csv has every run). Every level has
been routed, streamed to GDS and run whole through sign-off in both modes:
the lane again with signoff 1.6d on its routed views (run 053), the hub on
its own clock tree (runs 068 and 071), the top on its repaired routed database
(runs 059 and 060), still on the hub of run 049. Paths
that touch an SRAM rest on its typical-only timing view and are estimates.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Core clock, lane | 1.0 GHz at SS, 0.63 V, 100 C | sign-off `slack` passes in both modes at SS, TT and FF: setup +14.0 ps at SS, hold +4.1 ps at FF | 053 |
| Core clock, hub | 1.0 GHz at SS | sign-off `slack` passes in both modes at SS, TT and FF: setup +4.6 ps at SS, hold +6.0 ps at FF | 071 |
| Core clock, top | 1.0 GHz at SS | sign-off `slack` passes in both modes at SS, TT and FF on the partitions' views: setup +31.7 ps at SS, hold +1.1 ps at FF; the flow's own extraction reads -7.1 ps on `in_valid` | 057, 060 |
| Flat timing | no violation across the hierarchy | functional setup -60.4 ps at SS (the hub's broadcast into lane 0), hold -24.4 ps at FF and -25.8 ps in shift mode (credit inputs into the hub); shift setup and hold at SS pass (listed) | `make flat-timing`, 061 |
| Cells | about 122,000 | 144,561 at first synthesis; after routing lane 34,159 (x4), hub 19,730, top 7,719: 164,085 | 001, 053, 071, 060 |
| SRAMs | 17 | 16 fakeram_256x64 and 1 fakeram7_128x64 | design |
| Throughput | at most 1,024 cycles per accumulator | 1,024 (`bench_cycles_per_acc`) | testbench workload run |
| Latency | lane SRAM read to result port, at most 8 cycles | 8 registers on every path, counted on the final netlists (`checks/latency.py`) | `make checks-mvpbs`, 060 |
| Utilization | 46% lanes, 50% hub, on the routed database | lane 45.4%, hub 38.43% at 21.6 um (both listed); top 55.3% with the partitions | 053, 068, 060 |
| Channels | at most 12 um | 8.64 to 9.77 um between lanes, 10.8 um above the hub, 9.2 um beside the factor SRAM | `make checks-mvpbs`, 060 |
| Routing layers | partitions M6, top M7 | lane and hub on M2 to M6, top on M2 to M7 (sign-off `routing`) | 053, 071, 060 |
| Vt mix | SLVT at most 32% of cells | 0%: every cell is LVT | checks |
| Static IR drop | 3% per rail (2.5% top, 0.5% a partition) | lane 0.51% VDD, 0.72% VSS; top 7.57% VDD, 18.67% VSS (all listed); hub passes | 053, 071, 060 |
| Hold at FF | no violation | lane +4.1 ps; hub +6.0 ps; top +1.1 ps | 053, 071, 060 |
| Testbench | every run passes | 9 of 9 runs pass, on RTL and on each level's final netlist (`gatesim`) | `make bench`, 053, 071, 060 |
| Coverage | 90% of lines and branches | 100% lines at every level; branches 100% lane and hub, 99.4% top; in CI | `make coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | top 30 of 30 and 20 of 20; hub passes both; lane 27 of 30 and control 13 of 20 (listed) | `make mutants` |
| Scan | every chain shifts | on the final netlists: lane 1,734 and 1,735 flops, hub 1,255, 1,256 and 1,256, top 13 chains with 18,497 flops | tests/gatesim, 068, 060 |
| DRC | clean | lane and hub clean; top 24,569 markers, all in the supply grid's via arrays (listed) | 053, 071, 060 |
| Sign-off | SIGNOFF PASS at every level | lane, hub and top OPEN: every miss listed in signoff/pending | 053, 071, 060 |

## Status

Closed: the specification (doc/), the reference model (model/), the full-size
RTL of every level, the self-checking top-level testbench with nine runs and
coverage in CI, constraints by level and mode, and the first full pass of
every level: clock tree, global and detailed routing, extraction, repair on
the routed database, GDS, hand-off views and a whole sign-off run in both
modes, with the scan shift, four-state and layout checks on the final
netlists and databases. The top routes with no violation on M2 to M7 and
meets setup and hold in sign-off at every corner (runs/014-top-transition-and-skew.rst).

RTL freeze is declared at commit 8bb864b, the last commit that changed
rtl/; this pass ran on that RTL. From here an RTL change needs a reason from
a report, a review or a failing test.

Open, and listed in signoff/pending with their figures: the top's supply
grid (24,569 DRC markers in its via arrays, IR drop 7.57% on VDD and 18.67%
on VSS against 2.5%), the top's gated clock slew at TT, two slew pins on a
hub broadcast net at the top, 11 slew pins at FF on the hub's clock gate
test inputs, the lane's and the hub's utilization, the lane's IR drop, scan port buffers and
control mutants. The design is not signed off.

Known weaknesses, found by reasoning, by the runs or by the review of the
changed specification (doc/design_review.rst):

- The global router halves M7's capacity over the partitions (a transition
  layer over their M6 obstruction). For the global route alone the
  partitions are swapped to copies of their abstracts without that
  obstruction and M6 is blocked by routing obstructions instead
  (`flow/transition.tcl`); the detailed router and the views see the
  abstracts as they are. The global route is also given M8 at zero
  capacity; no wire uses it.
- The top's supply grid breaks the deck's via spacing in pdngen's default
  arrays and in the partitions' stacks, and its IR drop is seven times the
  budget: the partitions' stacks are held to two columns of cuts, a limit
  that came from the M7 shortage the transition-layer fix removed, and the
  VSS bump grid puts no bump over the hub. Sign-off's solver draws each
  partition's current at the middle of its supply pin shapes, which weighs
  on the stacks beside those points.
- The hub's clock pin is 90 ps later at SS than the top's tree gave it (a
  chain of four buffers, `partition_clock_delay`), for the notch's inputs
  into the hub; its outputs to the lanes and the top's registers give up as
  much. The delay was set on the partitions' timing views, which showed
  over 130 ps to spare on the hub's outputs. Flat timing (run 061) does not
  agree: the broadcast into lane 0 misses setup by 60.4 ps and ingress words
  into the hub by 40.7 ps at SS, and the credit inputs and lane 1's read data
  into the hub miss hold by up to 25.8 ps at FF. The views disagree with flat
  timing by tens of picoseconds at the hub's edge; the cause is not found
  yet, and the hub's delay has to be set again on flat timing.
- The top's ECO stage runs one round: a second crashed in `repair_timing`
  (run 059). Two slew pins are left on the hub's broadcast net `bc_high[4]`.
- The top's gated stage clocks in the factor store reach 141.7 ps of slew
  at TT on 98 pins: their leaf buffers drive sinks spread over about 90 um.
- The hub builds its own tree, with its clock gates cloned at the leaves
  (runs/015-hub-tree.rst). Sign-off puts its mean arrival at 371 ps at SS and
  249 ps at FF, above the lane's 300 to 340 ps at SS; the trunk's routed
  segments from the left-end clock pin to the quarter taps take about 65 to
  77 ps each. The top has not been rebuilt on this hub: its 80 ps of
  `partition_clock_delay` on the hub was set for the old tree's 520 ps.
- The hub's minimum input delay of 20 ps on the lanes' data and the top's
  registers rests on the top's tree of run 061 (specification, Budgets);
  on sign-off's extraction of the hub the bound is 16 ps.
- The hub's ECO stage runs one round: a second stopped on EST-0104 in
  `repair_design` (run 068), and 11 test inputs of clock gate clones stay
  over the slew limit at FF.
- The lane's scan outputs have no port buffer, because the chains are
  stitched after the ports are buffered (sign-off `electrical`). The hub's
  get one in global placement.
- The lane's and the hub's routed utilization (45.4% and 38.43%) are under
  the specification's 46% and 50%. The hub's height is set by the tracks of
  the broadcast's low half: at 17.28 um its global route kept 387 overflows
  (run 065).
- The lane's control mutants reach 13 of 20 against 14. The seven survivors
  only widen clock-gate or SRAM enables, which no port shows.
- The overrun flag, as the requirements word it, would set in normal
  operation at one table per pass (R3-2). Its meaning goes to the customer
  with the register map.
- The flow leaves `scan_en` and `test_mode` free during repair and times
  paths from them with ten cycles, as in shift mode. This is a flow setting
  only; the committed SDC files hold both by case analysis in each mode. In
  functional mode the top's SDC makes setup from `scan_in` and to `scan_out`
  false, since the equivalence check shows scan data unused with `scan_en`
  low, and sign-off takes the scan inputs into the partitions as a static
  crossing for the same reason.
- The top's SDC holds the result words that the hub ties low at one table
  per pass by case analysis on the hub's pins. It must change if
  `TABLES_PER_PASS` changes.
- Stage hashes were refreshed by hand where a flow script changed without
  changing a level's output (the lane's and the hub's global route and ECO
  stages after `flow/transition.tcl`, whose default does nothing), and
  where a stage was run by hand with make's own command line. The top's
  floorplan to detailed route were built with the functional SDC from before
  chain 12's ports moved to `axi_clk`, which only the ECO stage and sign-off
  read; the top's tree and global route of run 052 ran on 4 threads, make
  runs 8. A rebuild from a clean checkout runs every stage as committed.

## Tools

The project needs these installed tools, and uses them where they lie:

- `signoff` 1.6 (the sign-off command; only SIGNOFF PASS is signed off)
- OpenROAD and OpenSTA (`sta`, for flat timing), Yosys 0.69 with
  `read_slang`, Verilator 5, Icarus Verilog (the four-state and scan
  simulations), KLayout (the GDS stream and the picture)
- the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
- Python 3 (standard library only) and GNU make

## Test command

    make ci

`.ci/run` calls it. It runs the reference model's self-tests, `signoff run
--only lock,design,bench`, then `--only mutants` and `--only coverage` at
every level, the flow
of `mvpbs_lane` through placement with its checks (`make flowcheck-lane`:
unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, then tests/flowcheck/ on utilization, keep-outs, pin sides, macro
orientation, chains and routing layers), and `signoff run --early` on every
level. `make test` runs only the model and the bench.

`make signoff` builds every level from the RTL to GDS and its hand-off views
(`make views-LEVEL`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
SDC under build/LEVEL/views/), runs `signoff run` whole on each, and then the
project's own checks: the scan shift and four-state simulations
(tests/gatesim/), utilization, channels, Vt mix, pin sides and the empty
notch, skew and insertion delay, and latency (checks/), and flat timing of
the top in both modes at SS and FF. Each own check has a bad-input case
(`make gatesim-cases checks-cases flat-timing-case`). It takes hours and
runs outside CI.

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
| tests/ | the placed-design check, the gate-level simulations and the bad inputs of the own checks |
| checks/ | the own checks on the final layouts and netlists, and flat timing |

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

![Routed top level: lanes blue, hub orange, factor SRAM grey, top-level cells green, the engine's notch light grey](doc/layout.png)

The picture is drawn by `flow/picture.py` (`make picture` on the routed
top) from the routed top of run 253, built by make at 2a2a0c1: the outline
at RTL freeze (414.72 x 276.48 um) with the lane and the hub of run 218,
which repeat runs 133 and 187.

## Targets and results

Figures from the runs named (runs/runs.csv has every run). Every level has
been built by make from an empty build folder, routed, streamed to GDS and
run whole through sign-off in both modes: the lane and the hub of run 218,
which repeat runs 133 and 187 stage for stage (the lane's run 220: SIGNOFF
PASS; the hub's run 219: SIGNOFF OPEN on its listed setup miss), and the
top of run 221 on those two, with the register port mend, after its fix
stage with the hub's clock offset (run 253; sign-off run 256, SIGNOFF OPEN on listed items). Paths that touch an SRAM rest on its
typical-only timing view and are estimates.

| Target | Bar | Measured | Run |
|---|---|---|---|
| Flat timing | no violation across the hierarchy | on the top of run 253: functional setup -22.9 ps at SS (`in_valid` into the hub's ingress data gate clones, the hub's own listed miss, and `res3_credit` into a hub credit register at -22.6 ps), inputs that sign-off's slack passes on the views, since the flat session picks the port budget's reference register among every level's registers (run 209); hold at FF passes in both modes (+1.2 and +6.7 ps), and shift mode passes at SS (listed). `res3_credit` read -19.0 ps on the top of run 208 (run 248), 3.6 ps better than now, and its later hub clock is bounded by `in_valid`'s hold at FF (runs/035-hub-clock-offset.rst). Runs 240, 213 and 061 read -29.3, -27.2 and -60.4 ps | `checks/flat_timing.tcl`, 258 |
| Core clock, lane | 1.0 GHz at SS, 0.63 V, 100 C | sign-off `slack` passes in both modes at SS, TT and FF: setup +13.47 ps at SS, hold +2.0 ps at FF, on the GDS streamed with fixed dates | 198 |
| Core clock, hub | 1.0 GHz at SS | sign-off `slack`: setup -11.8 ps at SS, `in_valid` into the ingress data gate's clones, 8 endpoints; missed by three attempts at its path (runs 188, 192, 202; listed); hold +8.5 ps | 199 |
| Core clock, top | 1.0 GHz at SS | sign-off `slack` on the partitions' views passes in both modes at SS, TT and FF: setup +2.3 ps at SS (the hub's `bc_high[131]` into lane 0), hold +2.8 ps at FF (`in_valid` into the hub) | 256 |
| Cells | about 122,000 | 144,561 at first synthesis; after routing lane 34,228 (x4), hub 19,730, top 7,719 (run 060): 164,361 | 001, 134, 081, 060 |
| SRAMs | 17 | 16 fakeram_256x64 and 1 fakeram7_128x64 | design |
| Throughput | at most 1,024 cycles per accumulator | 1,024 (`bench_cycles_per_acc`) | testbench workload run |
| Latency | lane SRAM read to result port, at most 8 cycles | 8 registers on every path, counted on the final netlists (`checks/latency.py`) | `make checks-mvpbs`, 259 |
| Utilization | 46% lanes, 50% hub, on the routed database | lane 46.72% (passes); hub 39.21% at 21.6 um (listed); top 55.3% with the partitions | 134, 187, 060 |
| Outline | bounding box at most 115,000 um2 (goal) | 414.72 x 276.48 um (114,663 um2), routed by make (run 190); sign-off `goals` passes | 195 |
| Channels | at most 12 um | 8.64 to 9.77 um between lanes, 10.8 um above the hub, 9.2 um beside the factor SRAM | `make checks-mvpbs`, 259 |
| Routing layers | partitions M6, top M7 | lane and hub on M2 to M6, top on M2 to M7 (sign-off `routing`) | 053, 081, 060 |
| Vt mix | SLVT at most 32% of cells | 0%: every cell is LVT | checks |
| Static IR drop | 3% per rail (2.5% top, 0.5% a partition) | lane 0.249% VDD, 0.294% VSS (passes); hub 0.269% VDD, 0.274% VSS with M5 straps every 2.7 um (passes); top 1.49% VDD and 2.44% VSS (passes; 18.67% VSS in run 060), with the bump columns inside the die | 135, 191, 256 |
| Hold at FF | no violation | lane +2.0 ps; hub +8.5 ps; top +2.8 ps | 220, 219, 256 |
| Testbench | every run passes | 9 of 9 runs pass, on RTL and on each level's final netlist (`gatesim`); the lane's own bench passes its 2 runs on RTL with the enable checker | `make bench`, 135, 081, 060; `make enables` |
| Coverage | 90% of lines and branches | 100% lines at every level; branches 100% lane and hub, 99.4% top; in CI | `make coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | top 30 of 30 and 20 of 20; hub passes both; lane 28 of 30 and control 16 of 20 with its own bench, 27 and 13 by the unit's bench alone | `make mutants`, 063 |
| Scan | every chain shifts | on the final netlists: lane 1,734 and 1,735 flops, hub 1,255, 1,256 and 1,256, top 13 chains with 18,497 flops (run 259, on run 253) | tests/gatesim, 134, 078, 259 |
| DRC | clean | sign-off `drc` passes on each level's GDS (the top's deck on 236 of 1,176 windows, as sign-off draws them), and `routing` and `lvs` pass at every level | 220, 219, 256 |
| Sign-off | SIGNOFF PASS at every level | lane SIGNOFF PASS (run 220); hub OPEN on its listed setup miss (run 219); top SIGNOFF OPEN with 27 checks passed (run 256), open only on listed items: 588 result ports with no top buffer (`port_buffers`) and the hub's OPEN run (`levels`). Revision 2: lane SIGNOFF PASS (run 225), hub OPEN (run 231), top OPEN on the same two items (run 262). Not signed off | 220, 219, 256, 225, 231, 262 |

## Status

Closed: the specification (doc/), the reference model (model/), the full-size
RTL of every level, the self-checking top-level testbench with nine runs and
coverage in CI, constraints by level and mode, and the first full pass of
every level: clock tree, global and detailed routing, extraction, repair on
the routed database, GDS, hand-off views and a whole sign-off run in both
modes, with the scan shift, four-state and layout checks on the final
netlists and databases. The top routes with no violation on M2 to M7 and
meets setup and hold in sign-off at every corner (runs/014-top-transition-and-skew.rst).

Latest runs (runs/033-register-port-mend-and-rebuild.rst,
runs/034-top-fix-stage-and-revision-2-top.rst and
runs/035-hub-clock-offset.rst): the register port starts a request only on
a handshake, and reads the core's first reset register as busy, so it takes
no transfer after the first edge at which the core is held in reset; the
testbench's `reset_axi` and `reset_core` runs fail without the change and
pass with it, in both revisions. On an empty build folder the lane and the
hub repeat runs 133 and 187 stage for stage (run 218) and sign off as
before (runs 220 and 219). The top was built on them with the mend (run
221). The top's fix stage (`flow/fix.tcl`, between the ECO and final
stages) mends what the ECO stage leaves on the routed database: a repeater
half way to each slew pin's load, a setup pass that sizes cells and swaps
pins, a hold buffer at an endpoint the hold pass leaves, and a new route
for the nets it touches and the nets the router's markers name, with no M7
capacity along the partitions' vertical edges. It also sets the hub's clock
pin later by weaker clock buffers in the last stages of its feed
(`flow/clock_offset.tcl`), as far as the hold at FF of the hub inputs that
can take no hold delay and the setup at SS of the hub's outputs allow:
+8.6 ps at SS and +3.2 ps at FF (run 253). The top's sign-off on it is
SIGNOFF OPEN with 27 checks passed (run 256): setup +2.3 ps at SS, hold
+2.8 ps at FF, no slew pin, routing, LVS, DRC and IR drop (VDD 1.49%, VSS
2.44%) pass, and it is open only on the 588 result ports and the hub's
OPEN run, both listed. Flat timing on it reads -22.9 ps at SS on
`in_valid` and -22.6 ps on `res3_credit` into the hub, against -29.3 and
-29.0 ps on the top of run 235 (run 240), and passes hold (run 258).
`res3_credit` read -19.0 ps on the top of run 208 (run 248), so it stays
3.6 ps worse than there: the register port mend put the top's registers,
and with them the partitions' clock alignment, about 13.5 ps earlier,
which took the hub's pin earlier against the flat session's reference
register, and the offset can give back only what `in_valid`'s hold at FF
allows. Revision 2's lane was built again on the new base and signs off
(runs 223 and 225); the hub's revision run stops its `frozen` check, since
its start and final layout are one database (a tool item; signoff 1.6d
still stops it, runs 236 and 257) and reads OPEN (run 231). Revision 2's
top was built again on run 253 (run 261: setup +13.6 ps at SS after the
fix stage, whose setup pass sizes only there, no slew pin, no router
violation); its sign-off (`eco/rev2/mvpbs.rounding.sdc` holding the lanes'
rounded-off result bits by case analysis) is SIGNOFF OPEN with 28 checks passed (run 262: setup +13.6 ps at SS,
hold +3.6 ps at FF, DRC, LVS, IR and `frozen` with 33 ECO cells pass),
open only on the same two listed items as the base's top.

RTL freeze was declared at commit 8bb864b. The register port mend above
changed rtl/ after it (5a7eefc), on two failing tests, and every run from
221 on carries it.

Since the first pass: the partitions' views were found to pass what flat
timing failed, for want of derates and input slew in their check arcs, and
are now written with both (runs/016-views-and-flat-timing.rst). The outline
at RTL freeze is 414.72 x 276.48 um, and the top's grid keeps to the deck's
via rules on its floorplan (runs/017-top-outline-and-grid.rst). The lane has
been routed on its new outline at 46.6% (runs/018-lane-outline-rebuild.rst),
and has a bench of its own and an enable checker for its control mutants
(runs/015-lane-enables.rst). The hub on its own clock tree has been routed
and signed off whole twice, OPEN only on 11 slew pins at FF and its listed
utilization (runs/021-hub-route-and-signoff.rst, run 084). The top's ingress,
gated clock leaves and partition clock alignment were reworked and judged
up to global route on provisional lane views (runs/022-eco-reroute-and-top-clock.rst).
The ECO stage now routes a repaired placement again whole, in sessions of
its own, when its incremental route stops on DRT-1231. With it the lane on
its outline at freeze went through final, views and a whole sign-off run
(run 112), and the top was built by make on those views through global
route (runs 111 and 121, runs/023-eco-route-apart.rst). There the ingress
into the hub misses setup at SS by 45.3 ps once its hold is repaired. The
lane was then rebuilt on a supply grid of its own, with its M5 straps every
2.7 um, which took its VSS drop from 0.671% to 0.294%, and it passes
sign-off whole (runs 133 to 135, runs/024-lane-channel-supply.rst). Its
signal pins moved by up to 0.672 um, so the hub and the top are built on it
again. The hub's make build on it (run 127) ended 28.2 ps short of setup at
SS after its ECO stage, on broadcast outputs whose port buffers global
placement had left up to 340 um from their ports. The hub now puts its port
buffers back at their ports, keeps only the placer's second repair, whose
buffer trees follow the final positions, and buffers its clock gate
clones' enables after the tree (runs 161 to 167,
runs/028-hub-port-buffers-and-top-hold-repair.rst). On the first two
changes it ended 18.9 ps short at one endpoint after its ECO stage (run
165). On the committed flow (run 167) the routed hub met setup at SS
(+0.9 ps) before its ECO stage, whose setup repair then removed a buffer
on a broadcast output and left it 40.3 ps short on extraction; the same
stage without buffer removal met setup (+7.2 ps) and hold and left 5 slew
pins at SS (scratch run 168). The ECO stage now keeps every buffer, and
the hub's tree stage splits wires at 120 um, since the five slew pins were
port buffer inputs 148 um from a BUFx16f repeater. Built by make on both
(run 169), the hub met setup at SS (+11.6 ps) and hold at FF (+7.6 ps)
after its ECO stage with no slew pin, and its sign-off run is OPEN on IR
drop alone (run 176): 0.761% on VDD and 0.805% on VSS against 0.5%, in
its top rows, where the port buffers of its top edge now stand above the
last M6 strap pair (runs/029-hub-wires-and-top-pad-columns.rst). Run 121's top, routed whole by make (run 123), kept six router
violations in the gap left of the hub, where the result ports' buffers had
been legalized, and missed setup at SS on ingress drops routed on M3. The
top now drives its result ports from the hub's own buffers, assigns its
critical nets' layers by resistance in the global route, and aligns the
partitions' clock pins on M5's clock RC: its global route then has one
setup endpoint at -0.4 ps at SS, against 18 at -45.3 ps (runs 124 to 126,
runs/026-top-ingress-and-result-ports.rst). On the hub of run 169 the top
is now built with M7 routing obstructions over the columns of the stacks
that join the partitions' M6 pins to M9, whose pads had held run 160's
detailed route at 81 violations, and with its port buffers back at their
ports, which took `in_valid` into the hub from -17.3 to -3.6 ps at global
route with no overflow (runs 172 and 175). Its detailed route reached 37
violations in five passes and 10 in eighteen (run 175, still running at
this commit): wires left next to the obstructions, which the router spaces
as wide metal, and via stacks into the hub's left-edge pins (run 178,
runs/029-hub-wires-and-top-pad-columns.rst). The figures in the table are
those of the first pass where no newer run is named.

Open, and listed in signoff/pending with their figures: flat timing
(above), the hub's setup miss and its utilization, the top's levels item
for the hub (whose own run is OPEN), 588 result ports with no top cell
between port and hub pin and the same two items at revision 2's top,
revision 2's flat timing (-22.8 ps at SS on the same hub inputs, and hold at FF -1.4 ps on lane 2's result bits into the hub, run 264 on the revised top of run 261 at aa3667a), and the hub's revision-2 `frozen`
check (a tool item). The design is not signed off.

Revision 2, the two ECOs of the specification (rounding in the lanes and the
overrun flag at the top), exists as patches in eco/rev2/ on a copy of the
frozen RTL and testbench (doc/revision2.rst). Its bench passes at every
level under `signoff/rev2/` (run 068), and the flow's synthesis gives the
patches' sizes (runs 069 and 070). The ECO stage (`make eco-rev2`) edits the
base's routed lane and top and routes the change. On development copies of
older databases the lane's stage routed clean with 166 cells added, proved
equal to the patched RTL, and meets setup at SS (21.7 ps) and the mark's
hold at FF (23.2 ps) before repair (runs 100 to 105, after the misses of
runs 090 to 095). `checks/eco_cells.py` bounds the cells added and moved;
counted with the 192 cells it removes (the 96 result flip-flops that
rounding makes constant, and their inverters), the lane's change is 358
cells, over the specification's 300. On run 112's routed lane the stage
now routes clean (run 140): its incremental route stopped on DRT-1231, and
the stage routed the placement again whole, as the base's ECO stage does.
It left setup at -34.4 ps at SS (`scan_out[1]`, whose port buffer now sits
behind a scan hold buffer after the edit removed the chain's last
flip-flop) and hold at -0.2 ps at FF, and the revised registers meet timing
(E6 +86.3 ps at SS, +36.8 ps at FF). Its repair crashed (run 141, see
below), and the lane's new base of run 133 replaced run 112's
(runs/025-revision-2-lane.rst). On run 133's base the revision's lane was
built by make through views and GDS (runs 152 to 157,
runs/027-revision-2-lane-base-133.rst): 174 cells added and 192 removed
(`make eco-cells-mvpbs_lane` passes), its incremental route clean in 68
minutes without DRT-1231, setup +18.1 ps at SS and hold +4.1 ps at FF with
no slew pin, the rounded result registers +47.0 ps and +53.6 ps. Its first
sign-off run (run 154, on the build before the `rd_addr` port buffers)
failed only on `port_buffers` at the eight `rd_addr` ports, which the edit
now buffers, and on the missing record row. The rebuilt lane passes its
revision's sign-off whole: SIGNOFF PASS mvpbs_lane-rev2 (run 158, 29 checks
passed, setup +17.0 ps at SS, hold +4.4 ps at FF, 174 ECO cells), and on
the rebuilt base of run 218 again (runs 223 and 225: SIGNOFF PASS, 30
checks). The hub's revision run is FAIL on its `frozen` check, which
signoff 1.6d stops with "frozen.start is the final layout itself", and on
its missing record row (run 226). With the tool item listed and its record
row written it reads OPEN (run 231). The revised top was built by its ECO
and fix stages on the top of run 253, with views and GDS (run 261: setup
+13.6 ps at SS, no slew pin, no router violation, 38 cells added, moved or
resized); its sign-off is SIGNOFF OPEN with 28 checks passed, open only on the base's listed result ports and the hub's OPEN run (run 262). Flat timing on it misses setup at SS on
the base hub's inputs (-22.8 ps) and, new on this layout, hold at FF by
1.4 ps on three of lane 2's result bits into the hub (run 264, listed; +3.9 ps
in run 244): the base's hub clock offset spends the room that the base's
lanes leave, and the revised lane reads 2.6 ps tighter. The fix stage now
gives each of the lanes' data endpoints that reads under the flat allowance
at FF a hold delay cell at the hub's pin (5d0930a, runs/036-revision-lane-hold.rst); on the base's top it
finds none and repeats run 253 (run 271). On revision 2's top it reads the
lanes' data at +12.7 ps on the views, over its 12.5 ps bar, and adds none
(run 275, not finished), while flat timing read -1.4 ps on the same lanes:
the revised lanes' gap between views and flat is about 14 ps, not the
base's 11.5 ps, so the mend does not yet reach the miss. The last finished
revised top is still run 261's, built at aa3667a.

Known weaknesses, found by reasoning, by the runs or by the review of the
changed specification (doc/design_review.rst):

- The global router halves M7's capacity over the partitions (a transition
  layer over their M6 obstruction). For the global route alone the
  partitions are swapped to copies of their abstracts without that
  obstruction and M6 is blocked by routing obstructions instead
  (`flow/transition.tcl`); the detailed router and the views see the
  abstracts as they are. The global route is also given M8 at zero
  capacity; no wire uses it.
- The top's supply grid of run 060 broke the deck's via spacing (24,569
  markers) and dropped 7.57% and 18.67%. `flow/pdn_top.tcl` now builds every
  stack to the deck's cut rules, M9 at 2 um every 6 um, and a bump of each
  rail over the hub, and the partitions' abstracts give their straps as 12 um
  pins, since sign-off's solver draws a partition's current at the middle
  of each pin shape. On the routed top of run 221 sign-off's DRC passes and
  its IR drop is 1.49% on VDD and 2.45% on VSS (run 222), at the first
  buffer of lane 0's clock feed; VSS has 0.05 points of margin against the
  top's share of 2.5%.
- The partitions' views passed paths that flat timing failed (run 061),
  because `write_timing_model` leaves the SDC's derates out of its setup and
  hold arcs and times them at an ideal input edge (run 016). The views now
  time those arcs again with the derates over the input slew and carry a
  320 ps slew limit on each input. On run 060's databases the top on the new
  views reads the broadcast into lane 0 within 2 ps of flat timing. Still
  different: the port budgets' reference register (up to 25 ps), and a
  clock-to-output arc's longest path taken for hold (up to 7 ps). The fixed
  80 ps of clock delay on the hub is gone: after the tree, delay buffers at
  each partition's clock pin bring its registers to the top's mean arrival
  at SS (runs/022-eco-reroute-and-top-clock.rst).
- Ingress words 2 and 3 enter 1.08 um above lanes 2 and 3, where the top
  has no row. Their port buffers were legalized up to 230 um away (ingress
  -674.8 ps, run 066), so the nets are now held unbuffered through placement
  and released for the hold repair after the tree, with a buffer beside
  each hub pin (routed in runs 190, 201 and 208).
- The top's ECO stage runs one round: a second crashed in `repair_timing`
  (run 059). Two slew pins are left on the hub's broadcast net `bc_high[4]`.
- The top's gated stage clocks in the factor store reached 141.7 ps of slew
  at TT on 98 pins (run 060), because a leaf buffer drove registers up to
  100 um apart. Such leaves are now split into groups within 20 um under
  copies of their buffer, and the buffers placed over their registers;
  sign-off's clocks and slew checks pass on run 208 (run 210).
- The hub builds its own tree, with its clock gates cloned at the leaves
  (runs/020-hub-tree.rst). Sign-off puts its mean arrival at 371 ps at SS and
  249 ps at FF, above the lane's 300 to 340 ps at SS; the trunk's routed
  segments from the left-end clock pin to the quarter taps take about 65 to
  77 ps each. At the top each partition's clock pin has a chain of cells of
  its own from the clock port's buffer, aligned at SS (run 208); the hub's
  registers still come about 17 ps after the top's mean at FF (the tree
  stage's pin arrival of 295.3 ps plus the middle of the view's clock tree
  paths, 233 ps, against the top's mean of 511.5 ps), since its own
  tree's delay scales less than the top's cells from SS to FF.
- The top's own register tree, built by the tool's builder, has 329.8 ps of
  skew at SS (run 214) and 264 ps in sign-off of run 221 (run 222): a branch
  to the sequencer runs through long wires and their repair buffers, and
  its late registers set the top's tightest setup paths from its own
  registers, into lane 3 (+3.7 ps at SS in run 256, after the fix stage's
  sizing); the hub's outputs into lane 0 come first (+2.3 ps), since the
  hub's clock offset spends their setup.
- The hub's minimum input delay of 20 ps on the lanes' data and the top's
  registers rests on the top's tree of run 061 (specification, Budgets);
  on sign-off's extraction of the hub the bound is 16 ps.
- The hub's ECO stage runs one round: a second stopped on EST-0104 in
  `repair_design` (run 078). Run 169's round left no slew pin, but a pin
  that one round leaves has no second chance.
- The ECO stage's first round repairs on placement estimates for the nets
  it changes, which also replace the extraction on the nets it leaves. On
  the lane its five buffers took setup from -14.1 to +8.7 ps, but left one
  select net (47 loads over 56 um behind its own `wire4456`) at 349.9 ps of
  slew at FF against 320. A second round, on either parasitics source,
  found the net and inserted nothing (runs 113 and 114). The lane's
  rebuild on its own grid did not make that net again and left no slew
  pin (run 133). At the top of run 221 the round left two slew pins at SS,
  `place4828/A` at 384 ps behind its own BUFx16f `wire8101` about 170 um
  away, and `u_lane3/fac_data[7]` at 322 ps (run 222). The top's fix stage
  now puts a repeater half way along each such net, and sign-off finds no
  slew pin on its result (run 256). The lane and the hub have no fix stage.
- The router can drop a top-level net from an M7 track over a partition's
  margin through V6 inside the partition's outline. Run 201 left such a
  short at lane 0's left edge; the M6 strips over the partitions' unpinned
  margins kept run 208 clean, but the ECO stage of run 221 left one again
  (`net8088` at 34.06 um, 171.92 um), between two of its repeaters in the
  left channel, where no M7 track is free to drop outside the lane. The
  top's fix stage routes the nets that the router's markers name again,
  with no M7 capacity in their global route from 1 um outside to 4 um
  inside each vertical edge of a partition; run 235 then has no router
  violation, and sign-off's routing and LVS pass (run 238, and run 256 on
  run 253). The ECO stage's
  own route still has no such rule, so the fix stage depends on the
  markers to find such a net.
- The hub's clock offset at the top (`flow/clock_offset.tcl`) is sized on
  the base's top alone: its room for the lanes' data into the hub is the
  flow session's hold at FF less 11.5 ps, the difference between flat
  timing and the views on run 235, one figure for every lane pin and both
  revisions. A revision keeps the base's offset with its frozen clock
  tree; its lanes' data that read under that allowance get hold delay
  cells at the hub's pins in the fix stage, which count against the
  revision's 300 cells. The offset changes only clock buffers in the last
  three stages of the hub's feed.
- The fix stage's setup pass sizes cells and swaps pins only, with a 20 ps
  margin, since the nets it changes are timed on estimates until the next
  extraction. With buffering and a 5 ps margin it took the top from -3.3
  to -7.0 ps once extracted (run 233); without a setup pass the top stayed
  at -3.3 ps (scratch run 234). On revision 2's top a pin swap undid the
  base's on one cell and left -5.7 ps once routed (run 255), so the
  revision's pass sizes only (`eco/rev2/fix_settings.tcl`). A repeater goes half way along an L from
  driver to load, not along the routed wire, and the legalizer moved one
  of run 235's by 25 um. The stage repeats about 90 lines of
  `flow/eco.tcl` (freezing the clock tree, legalizing only changed cells,
  finding and routing the touched nets): moving the ECO stage onto shared
  procedures changes its hash and builds every level's ECO stage again, and
  was not done.
- On the lane the ECO stage's incremental detailed route stops on DRT-1231
  at pins far from any change, and on the hub it did so after the repair
  of run 097. The stage then routes the repaired placement again whole, in
  sessions of its own, which cost the lane 45 minutes and ends the rounds
  (run 098). Why the incremental route loses those access points is not
  known. In the lane's rebuild on its own grid it did not stop (run 133).
- The top's tree stage times its clock wires on M5's RC. With the
  router's default layers that read the hub's ingress hold 48 ps better
  than global route (runs 111 and 120), and M3's RC, used in its place,
  left the ingress 45.3 ps short of setup (run 121). The ingress words
  have room for a faster drop (each missing port kept at least 89.9 ps of
  hold at FF), so the top's global route now assigns the layers of its
  critical nets by resistance, which matches M5's RC better (runs 124 to
  126). The ECO stage's whole reroute (`flow/eco_route.tcl`) has no timing
  loaded and cannot do the same, so a top whose ECO route stops on DRT-1231
  gets the default layers again.
- The global route's hold repair rerouted after each buffer, which at the
  top took over an hour for 84 buffers (run 126). The top now times the
  nets that hold repair changes on Steiner estimates and reroutes them
  once at the end, in about a minute (run 162). Those estimates read short:
  run 160 kept `in_valid` into the hub 9.6 ps short of hold at FF after the
  repair, which the ECO stage must take.
- The hub's routed setup at SS read 60 to 110 ps worse than its global
  route after repair (runs 127, 161, 163 and 165), and its one ECO round
  took most of it back. The worst paths were enables of clock gate clones,
  whose nets the hub's own tree left unbuffered along the strip (981 slew
  pins after the tree in run 165). The tree now ends with a design repair,
  and the routed hub reads +0.9 ps against +17.2 ps at global route (run
  167).
- The ECO stage's repair crashes with signal 11 in
  `grt::GlobalRouter::getPinGridPositions` on its first setup move when
  `repair_design` leaves every net with its wires. `repair_timing` then
  switches itself to detailed-route parasitics and asks the global router,
  which has not run in that session, for the net's routes (runs 141, 148
  and 150, runs/027-revision-2-lane-base-133.rst). Revision 2 routes every
  net globally ahead of the repair (`eco/rev2/repair.tcl`, tried in
  scratch sessions only, run 155). `flow/eco.tcl` still can crash this way
  on a base level; the base builds so far had new nets from
  `repair_design` and did not.
- The scan outputs get a port buffer on a net of their own after the
  chains are stitched (`flow/global_place.tcl`). A first version put the
  buffer on the chain's shared net and took two of the lane's functional
  paths 95 um out to the die's edge and back.
- The hub's routed utilization (39.18%, run 174) is under the specification's 50%;
  its height is set by the broadcast's horizontal tracks. The lane's is
  46.72% against 46% (run 134).
- The port placer keeps ports clear of every M5 strap, so the lane's
  denser M5 straps moved 895 of its 997 signal pins by up to 0.672 um
  (run 133). The hub places its pins from the lane's floorplan and its
  floorplan hash covers that database, so any change to the lane's
  floorplan rebuilds the hub.
- The lane's control mutants reach 16 of 20 only with the lane's own bench
  (tb/mvpbs_lane_tb.sv). Sign-off counts it as an extra bench, but not at a
  release, where the unit's bench alone binds with 13 of 20. The four
  survivors only add SRAM reads that no output uses. The enable checker
  (`make enables`) catches them on the RTL, but it reaches inside the lane,
  which sign-off's benches may not do, so sign-off does not count it
  (run 063).
- The overrun flag, as the requirements word it, sets in normal operation
  at one table per pass (R3-2), as revision 2's workload run shows. Its
  meaning goes to the customer with the register map, which is marked as
  awaiting approval.
- The flow leaves `scan_en` and `test_mode` free during repair and times
  paths from them with ten cycles, as in shift mode. This is a flow setting
  only; the committed SDC files hold both by case analysis in each mode. In
  functional mode the top's SDC makes setup from `scan_in` and to `scan_out`
  false, since the equivalence check shows scan data unused with `scan_en`
  low, and sign-off takes the scan inputs into the partitions as a static
  crossing for the same reason.
- The top's SDC holds the result words that the hub ties low at one table
  per pass by case analysis on the hub's pins. It must change if
  `TABLES_PER_PASS` changes. Revision 2's top holds the 96 result bits of
  each lane that rounding clears the same way (`eco/rev2/mvpbs.rounding.sdc`,
  read by its sign-off only; its flow reads them from the lane's
  `.constants` view).
- Stage hashes were refreshed by hand in the first pass where a flow script
  changed without changing a level's output, and where a stage was run by
  hand with make's own command line (runs 051 to 060). No hash has been
  refreshed since. Every flow script that the first pass ran has changed
  since, so a rebuild from a clean checkout runs every stage again; the
  build folder of this checkout still holds run 053's lane after its ECO
  stage, run 054's hub and run 060's top.

## Tools

The project needs these installed tools, and uses them where they lie:

- `signoff` 1.6d (the sign-off command; only SIGNOFF PASS is signed off)
- OpenROAD and OpenSTA (`sta`, for flat timing), Yosys 0.69 with
  `read_slang`, Verilator 5, Icarus Verilog (the four-state and scan
  simulations), KLayout (the GDS stream and the picture)
- the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
- Python 3 (standard library only) and GNU make

## Test command

    make ci

`.ci/run` calls it. It runs the reference model's self-tests, `signoff run
--only lock,design,bench`, the lane's bench with its enable checker
(`make enables`), then `--only mutants` and `--only coverage` at
every level, the flow
of `mvpbs_lane` through placement with its checks (`make flowcheck-lane`:
unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies, then tests/flowcheck/ on utilization, keep-outs, pin sides, macro
orientation, chains and routing layers), `signoff run --early` on every
level, revision 2's lock, design and bench at every level (`make bench-rev2`)
and the bad inputs of the ECO cell count (`make eco-cells-cases`). `make test`
runs only the model, the bench and `make enables`, and `make test-rev2` the
model and both revision-2 targets. Revision 2's mutants and coverage (`make
mutants-rev2 coverage-rev2`) run outside CI.

Each level's stages run at a fixed thread count (`flow/flow.mk`: lane 5,
hub 5, top 6), since placement and routing repeat exactly only at the count
they ran at. Revision 2's stages run at the same counts. `THREADS` still
sets the jobs of the sign-off runs.

`make signoff` builds every level from the RTL to GDS and its hand-off views
(`make views-LEVEL`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
SDC under build/LEVEL/views/), runs `signoff run` whole on each, and then the
project's own checks: the scan shift and four-state simulations
(tests/gatesim/), utilization, channels, Vt mix, pin sides and the empty
notch, skew and insertion delay, and latency (checks/), and flat timing of
the top in both modes at SS and FF. It then does the same for revision 2
(`make signoff-rev2`), whose lane and top are built by the ECO stages on the
base's final databases and whose hub is the base's. Each level runs in a
make of its own, so the top's sign-off runs even where a partition's own
checks fail, and the target fails if any part fails. Each own check has a
bad-input case (`make gatesim-cases checks-cases flat-timing-case
bench-cases`). It takes hours and runs outside CI.

Revision 2's targets by level:

| Target | Runs |
|---|---|
| `signoff-rev2-LEVEL` | the revised GDS and views, `signoff run signoff/rev2/LEVEL.toml`, then the three targets below |
| `scan-rev2-LEVEL`, `xprop-rev2-LEVEL` | the scan shift and four-state simulations on the revised netlist, the top with the revised lane and the base's hub |
| `checks-rev2-LEVEL` | `checks/final.tcl` and `checks/latency.py` on the revised database and netlists |
| `flat-timing-rev2` | the revised top flat, on the revision's sign-off runs |

The integrator's notes, with each level's pin order file, are in [doc/integration.rst](doc/integration.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module a file; rtl/models/ holds the SRAM models |
| tb/ | the top-level testbench and the lane's own bench |
| model/ | the Python reference model and its tests |
| doc/ | specification, interfaces, microarchitecture, integration notes, design review |
| constraints/ | SDC by level and mode |
| flow/ | synthesis, floorplan, scan, power grid, placement and view scripts, and `flow.mk` |
| signoff/ | sign-off configurations, the locked limits and the open items |
| runs/ | the table of runs and a record of each run that decided something |
| tests/ | the placed-design check, the gate-level simulations, the lane's enable checker and the bad inputs of the own checks |
| checks/ | the own checks on the final layouts and netlists, flat timing, the ECO cell count and the revision's unchanged sources |
| eco/ | revision 2: patches to the RTL and testbench, its design descriptions, the ECO stage scripts, and `eco.mk` with the revision's stages, own checks and sign-off targets |

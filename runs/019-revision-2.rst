Revision 2 on RTL: bench, size and mutants
==========================================

Revision 2 (doc/revision2.rst) was built from the patches in ``eco/rev2/``
with ``make rev2-sources`` and run on RTL only. No database of revision 2
exists yet.

Bench
-----

``make bench-rev2`` passed at every level (run 068): the lane's and the
hub's configurations with six runs each, the top's with eleven. The
workload still completes an accumulator every 1,024 cycles, the latency run
sees 12 cycles from beat 513 to the first result at idle, and the workload
reads OVERRUN set after accumulators sent back to back. ``make test`` on the
base passed unchanged beside it.

The revision-2 bench was also built against the base RTL and against
copies of the patched RTL with one change each, in scratch builds that were
not kept. Every copy failed the run named:

.. list-table::
   :header-rows: 1

   * - RTL
     - Run
     - First error
   * - base (no rounding, bit 1 unread)
     - rounding, overrun
     - a'[0] = 0x1234_8000_0000_0000 seen unrounded
   * - clear wins over set
     - overrun
     - STATUS reads 0x4 after a clear in the cycle of the set, 0x6 expected
   * - no a'[0] mark
     - rounding
     - a'[0] tie rounded down
   * - mark in every lane
     - rounding
     - a'[1536] = -2^47 from lane 1 at offset 0 seen as 0xFFFF_0000_0000_0000
   * - mark one stage early
     - rounding
     - a'[0] tie rounded down
   * - every value half up
     - rounding
     - a'[1792] = -2^47 seen as 0xFFFF_0000_0000_0000
   * - ``axi_rst_n`` not clearing
     - overrun
     - STATUS reads 0x6 after a register-port reset, 0x4 expected
   * - clear without the byte strobe
     - overrun
     - STATUS reads 0 after a write to bit 1 without its strobe

Size
----

``make synth-rev2`` runs ``flow/synth.tcl`` on the patched copy (runs 069
and 070), beside ``make synth-LEVEL`` of the base:

.. list-table::
   :header-rows: 1

   * - Level
     - Base cells
     - Revision 2 cells
     - Flip-flops, base to revision 2
   * - ``mvpbs_lane``
     - 31,679
     - 31,766
     - 3,469 to 3,380
   * - ``mvpbs_round``, one value
     -
     - 106
     -
   * - ``mvpbs`` (own logic)
     - 3,179
     - 3,194
     - 854 to 855

The lane's flip-flops fall by the 96 cleared result bits and rise by the
seven of the mark. Its total moves by 87 cells, but ABC maps the whole lane
again around the change, and some cell counts move by 200, so the difference
of totals does not measure the patch. ``mvpbs_round`` alone does: 106
cells, 38 of them NOR2 in the 47-input OR, against the specification's
estimate of about 60. An ECO that keeps the base's adders and adds two
rounding modules, the mark and its decode adds about 225 cells to a lane,
below 300 with room for about 75 cells of repair.

The stage into E6 on the synthesized netlists, timed at SS by ``sta`` with
an ideal clock and no wires (a diagnostic session, not a flow stage),
arrives at 464.8 ps in the base and at 574.8 ps in revision 2, 110 ps later,
within the 300 ps that the specification reserves in that stage.

Mutants and coverage
--------------------

The first ``make mutants-rev2-mvpbs_lane`` caught 21 of 30 (run 071, FAIL
against 85%). The base lane catches 27 of the same draw, whose survivors
are three widened enables. The six new survivors sat in the product array,
its adders and the weight map: a product-tree term bit, three carry bits of
the 3A adders, a bit of ``negative_count``, and one that the run listed only
in its mutants.csv, which the next run overwrote. Rounding hides an error
below bit 47 unless the value sits at a rounding boundary, and random data
almost never does.

The rounding run therefore gained boundary accumulators. With one factor for
all four tables, whose odd weights are odd in number, the map from A to C is
invertible modulo 2^64, so the bench chooses every C one below, at or one
above a tie, with random top bits, and solves for A, which then has random
low bits. The first two such accumulators brought the lane back to 27 of 30,
the base's three enable survivors. At the top two survivors remained in lane
0's 5A adder, whose multiples of source 1 those two factors never select in
lane 0. Rotations of both factors by 2, 4 and 6 taps put every magnitude at
every odd or every even tap, so each lane uses every multiple of every
source.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - ``mvpbs_lane`` first run
     - 21 of 30 (FAIL)
     - 13 of 20
     - 100% (74)
     - 100% (15)
   * - ``mvpbs_lane`` final
     - 27 of 30
     - 13 of 20 (open, the base's row)
     -
     -
   * - ``mvpbs`` first run, and with two boundary accumulators
     - 27 of 30
     - 20 of 20
     - 100% (447)
     - 99.4% (169 of 170)
   * - ``mvpbs`` final
     - 29 of 30
     - 20 of 20
     -
     -

Coverage was run with the two boundary accumulators, before the rotations
were added, and the rotations add no RTL line or branch to the runs. The
top's one missed branch is the base's (``mvpbs_sequencer.sv:98``).

The top's remaining survivor holds bit 21 of the hub's negated word 0 of
stream 0 low. In revision 2 the lanes send zeros in bits 47 to 0, so that
bit is 0 whatever the mutant does. No test can catch it, and the tool did
not prove it equivalent within its time.

With the lane bench
-------------------

The base's lane configuration later gained the lane's own bench
(``tb/mvpbs_lane_tb.sv``) as an extra bench. ``lane_bench.patch`` gives its
model the rounding and the a'[0] mark, and ``signoff/rev2/mvpbs_lane.toml``
runs the patched copy in the same way (run 076). Built against the base RTL,
the patched lane bench fails at the first result (``res_data at E6 of a
slot``), and against the patched RTL it passes both of its runs.

.. list-table::
   :header-rows: 1

   * - ``mvpbs_lane``, revision 2
     - Mutants, all
     - Mutants, control
     - Lines
     - Branches
   * - with the lane bench
     - 28 of 30
     - 16 of 20
     - 100% (74)
     - 100% (15)

The survivors are two widened enables among all mutants and four among the
control ones, each an SRAM chip enable or read hit held high. The bench of
revision 2 passed again at every level on the same sources.

Cell count against the frozen check
-----------------------------------

The sign-off command's ``frozen`` check and ``checks/eco_cells.py`` were run
on the same pair of lane databases, a routed ``5_2_route.odb`` and a
``6_final.odb`` of a later build with a taller outline, through a trial
configuration that was not kept. Both gave the same figures, once the
script left taps out as the check does:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``frozen``
     - ``eco_cells.py``
   * - added
     - 68
     - 68
   * - removed
     - 39
     - 39
   * - moved
     - 34,071
     - 34,071
   * - resized
     - 529
     - 529

Every resized cell had moved as well, and the check's figures count it in
both. The script counts such a cell once (34,139 changed cells), and the
configurations' goal bounds ``cells_added + cells_moved``. The trial also
showed that a ``frozen.except`` name matching no change fails the check, so
the except lists of ``signoff/rev2/`` hold only the flip-flops that the
changes add or remove.

Not run
-------

Gate-level simulation, equivalence and every layout check of revision 2 wait
for its databases, and so do ``make eco-cells`` and the ``frozen`` check.
The hub's mutants and coverage were not run again, since its RTL is the
base's.

ECO stage on development databases
----------------------------------

The ECO stage of doc/revision2.rst was run on development copies of older
routed databases, not on the base that ``make`` now builds: the lane of run
053 (an older outline, with its views) and the top of run 060. The base's
final databases were being rebuilt meanwhile, so every figure below must be
taken again on them. The copies were put where the make targets read the
base (``build/mvpbs_lane/6_final.odb`` and ``build/mvpbs/6_final.odb``).
These are runs 090 to 095.

Before the change, ``eco/rev2/report.tcl`` on the base lane, with its own
SPEF in functional mode, gave the stage into E6 213.3 ps of setup slack at
SS (run 090)::

    build/mvpbs_lane/6_final.odb
    SS setup res_data*_reg/D: 213.3 ps at res_data[61]_reg/D (arrival 1003.6 ps), 128 endpoints
    FF hold res_data*_reg/D: 12.0 ps at res_data[1]_reg/D (arrival 198.2 ps), 128 endpoints
    SS setup, whole level: 14.0 ps

Bits 46 to 0 of each tree arrived by 919 ps and bits 63 to 48 by 1004 ps.

Lane
~~~~

The stage (``eco/rev2/stage.tcl`` with ``eco/rev2/mvpbs_lane.tcl``, run
091) added 132 cells, removed 192, legalized the new cells with a largest
move of 10.3 um, and routed 3,382 nets (3,053 of them beside a new cell)
with no violation left. The detailed route took seven passes (4,142, 346,
214, 11, 2, 2 and 0 violations) and the stage 78 minutes on 4 threads. The
mark's flip-flops joined two leaves of the core clock::

    origin_request_reg on clknet_leaf_regs_14, ahead of u_segment_store.read_valid_e0_reg in its chain
    origin_delay\[3\]_reg on clknet_leaf_regs_17, ahead of u_segment_store.write_data\[22\]_reg in its chain
    132 cells added, 192 removed, 3382 nets routed, 0 router violations

``flow/eco.tcl`` on the result (run 092) read -25.3 ps of setup at SS and
-8.4 ps of hold at FF, both at ``origin_request_reg/D``, and repaired both
on its estimates (6 cells resized, 2 hold buffers). Its detailed route was
stopped from outside after 62 minutes, with no database written. These
figures were wrong, because each new gate's output net had the name of its
cell. The SPEF reader then annotated none of those nets::

    [WARNING STA-1652] build/mvpbs_lane/5_3_eco.before.spef line 121076, pin eco_rev2_origin_address_high:24 not found.

and yosys stopped on the final netlist in sign-off's ``equiv`` and ``rtl``::

    ERROR: Cannot add cell `\eco_rev2_origin_address_high' because a signal with the same name was already created

A new gate's output net is now named ``NAME_y``. The routed database of run
091 was given those names by a scratch script (118 nets renamed, wires
untouched), and ``flow/final.tcl`` was run on it without repair (run 093).
With every new net annotated, the stage into E6 misses at SS, and the mark's
first flip-flop more so:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 090)
     - Revision, before repair (run 093)
   * - Setup at SS into ``res_data`` at E6
     - 213.3 ps
     - -15.7 ps (``res_data[116]``)
   * - Setup at SS into the mark's flip-flops
     -
     - -135.6 ps (``origin_request_reg``)
   * - Setup at SS, whole lane
     - 14.0 ps
     - -135.6 ps (TNS -266.1 ps)
   * - Hold at FF, whole lane
     - 3.8 ps
     - 3.8 ps
   * - Cells added, moved, resized (``checks/eco_cells.py``)
     -
     - 132, 0, 0
   * - Cells removed
     -
     - 192
   * - Router violations
     -
     - 0

The worst E6 path runs through the 47-input OR of tree 1, not through the
top bits. Tree 1's bits 40 and 44 to 47 arrive at 975 to 983 ps, later than
the assumption that the low bits settle by 919 ps, and the OR, the round-up
bit, a carry and the XOR then take 271 ps::

     1    1.4   60.2 1020.8 v eco_rev2_round1_or_40/Y (OR5x1_ASAP7_75t_L)
     2    3.8   74.5 1095.3 v eco_rev2_round1_or_high/Y (OR5x1_ASAP7_75t_L)
     8    5.8   52.5 1147.8 v eco_rev2_round1_up_0/Y (OA21x2_ASAP7_75t_L)
     1    1.8   36.5 1184.4 v eco_rev2_round1_carry_4/Y (AND5x1_ASAP7_75t_L)
     1    2.6   47.2 1231.6 ^ eco_rev2_round1_sum_4/Y (XOR2x2_ASAP7_75t_L)
                     -15.7   slack (VIOLATED)

``origin_request_reg`` takes ``rd_addr`` at 974 ps (650 ps input budget on
307 ps of clock latency), behind the port's hold buffer (137 ps) and input
buffer (69 ps), and its OR4, NOR2 and AND3 decode takes 190 ps. Its wires
are short, so placement is not the cause. Repair by ``flow/eco.tcl`` with
correct parasitics, a decode of NAND and NOR gates, a tap on ``rd_addr``
ahead of its input buffer, and an OR of NOR and NAND levels for the late
bits of tree 1 are the next work.

``flow/eco.tcl`` was started again on the renamed database (run 095) and
read the same misses on its own extraction, 16 endpoints at SS. Its repair
of the first round brought them, on its estimates for the touched nets, to
one endpoint::

    SS: setup WNS -135.6 ps (16 endpoints), hold WNS 12.5 ps (0 endpoints), 0 slew/cap pins
    FF: setup WNS 93.4 ps (0 endpoints), hold WNS 3.8 ps (0 endpoints), 0 slew/cap pins
        final |       0 |      18 |        0 |      0 |     2 |    +0.0% |  -12.721 |      -63.4 |      -12.7 |      1 | origin_request_reg/D
    [INFO FLW-0084] 3 cells added, 12 resized
    [INFO FLW-0085] 500 nets to reroute, 466 of them beside a changed cell

Its detailed route had 1,311 violations after the first pass and was
stopped in the second by the run's own 50-minute time-out, so no repaired
database exists.

Sign-off's equivalence checks on the final database of run 093 pass, both
by proof (no point left in ``points.txt``)::

    PASS  equiv        6 of 6 items passed, 66 s
            note: compared only with scan_en = 0
    PASS  rtl          6 of 6 items passed, 68 s

On the same database sign-off's ``frozen`` check first failed on the clock
tree, with seven leaf buffers of the E6 gate counted as removed::

    fail clock_tree: 7 changes: clkbuf_4_0_0_clk_e6 (removed), clkbuf_4_1_0_clk_e6 (removed), ...

Those buffers stay in place, but each drove cleared bits only and reaches
no register now. With the E6 tree's buffers excepted in
``signoff/rev2/mvpbs_lane.toml``, ``frozen`` and ``goals`` pass (ports, pins,
pin order, outline and clock tree; 132 added, 192 removed, none moved or
resized, 3,169 nets rerouted). The scan shift simulation
(``tests/gatesim/gatesim.py scan``, Icarus) passes on the revised netlist::

    check scan-mvpbs_lane: PASS chains 0:1738 1:1642; 3380 of 3380 scan flops, 6984 shift cycles in icarus (297 s)

The chains, 1,734 and 1,735 flip-flops long in the base, now differ by 96,
since most cleared bits sat in chain 1.

Top
~~~

The top's stage could not run whole on the development copy, which comes
without the hub's views that the top's global route and timing read. Its
edit and legalization ran in a scratch session on the copy (run 094): 13
cells added, none moved or removed, with the flag on
``clknet_leaf_regs_68`` ahead of ``u_sequencer.bank_release_reg`` in its
chain::

    check eco_cells mvpbs: PASS 13 cells added, moved or resized against 300 (13 added, 0 moved, 0 resized); 0 removed

Not run
~~~~~~~

The repair stage on the lane with correct parasitics, the lane's abstract
views, both GDS streams, the top's route, repair, final stage and
equivalence, and every other sign-off check of revision 2 (``frozen``,
``goals``, ``equiv`` and ``rtl`` aside on the lane). The stage was
not run again after its last two changes (net names, and the clock root
search that follows the top's 32 delay buffers on ``axi_clk``), so the
lane's run 091 carries the old names and the renaming script. The committed
lane edit was run again in a scratch session through legalization on the
same copy: 132 cells added, 192 removed and the same leaves and chain
places.

Decode at the ports and a NOR and NAND OR
-----------------------------------------

Runs 100 to 105 change the lane's edit (``eco/rev2/mvpbs_lane.tcl``) so that
the revised lane meets timing before repair. They use the same development
copy of run 053's lane as runs 090 to 095, copied into the working build
folder (``build/mvpbs_lane/6_final.odb`` with its views and synthesis
netlist). Judging follows run 093: the stage alone, then ``flow/final.tcl``
on a copy of its database as ``5_3_eco.odb``, without repair.

Cause
~~~~~

A scratch timing session on the development base with its own SPEF
(run 100) gave the arrival at SS of every result bit at its E6 register. The
final adder's carry makes the high bits of the low part the latest. In tree
1 bits 0 to 39 arrive by 901 ps and bits 40 and 44 to 46 at 978 to 986 ps.
In tree 0 the low part settles by 919 ps. The OR5 tree of run 091 put these
bits through two OR5 levels before the OA21 of the round-up bit.

The same session showed that six ``rd_addr`` bits (0 to 4 and 6) pass an
HB4xp67 hold buffer ahead of their input buffer, and bits 5 and 7 only the
input buffer. A tap between the two buffers would help the six bits but
leave bits 5 and 7 with too little delay for hold at FF, where the ports'
minimum input delay is 0. Tapping behind the input buffer on bit 5 already
gave 36.5 ps of hold in run 093 through the slow OR4 decode, and a faster
decode would lose most of it.

Fix
~~~

Each tree's OR is now alternating NOR and NAND levels of two or three
inputs: bits 39 to 0 (and ``half_up`` in tree 0) in four levels, bits 46 to
40 in two, the two results into the OA21 with bit 47. The mark's decode
takes all eight ``rd_addr`` bits at their port nets, NOR2 on each pair,
NAND3 and NAND2 with the AND2 of both ``lane_number`` bits, and a NOR2. An
HB4xp67 and an HB1xp67 then delay the mark into ``origin_request_reg``, so
every address bit sees the same path, whatever hold buffers the base's
repair placed. The unused ``buffered_input`` procedure left
``eco/rev2/edit.tcl``.

The hold buffers were chosen in scratch sessions (run 101) that ran the
stage's edit and legalization and timed the result with placement estimates
for every net. Their clock latencies are 20 to 60 ps above the extracted
ones (``origin_request_reg`` at 351.9 ps at SS against 296.9 ps in run 093),
so the path delays were taken from them and the clock latencies from run
093. The committed edit of run 091 estimated at -156.3 ps into
``origin_request_reg`` and -29.5 ps into E6, against -135.6 and -15.7 ps
extracted. With run 093's latencies, an HB4xp67
and HB3xp67 pair missed setup by about 25 ps with about 45 ps of hold, and
the HB4xp67 and HB1xp67 pair gave about 18 ps of setup and 25 ps of hold.

Runs
~~~~

The stage (run 102, ``make -o build/mvpbs_lane/6_final.odb
build/rev2/mvpbs_lane/5_2_route.odb THREADS=4``, with the copied base marked
old so that make does not build it again) added 166 cells and removed 192, with a largest legalizer move of 2.1 um. It routed 4,896 nets (4,533
beside a new cell) in five passes (5,337, 357, 202, 1 and 0 violations), in
63.9 minutes on 4 threads, with no DRT-1231 stop::

    166 cells added, 192 removed, 4896 nets routed, 0 router violations

``origin_request_reg`` and the first two delay stages joined
``clknet_leaf_regs_14`` and the other four ``clknet_leaf_regs_17``, the
same leaves as in run 091, although stage 2 now sits on the second.

``flow/final.tcl`` ran on a copy of the stage's database as
``5_3_eco.odb``, marked old as well, and ``make eco-rev2-timing-mvpbs_lane``
(``eco/rev2/report.tcl``) timed the result (run 103)::

    SS setup res_data*_reg/D: 34.4 ps at res_data[61]_reg/D (arrival 1181.2 ps), 32 endpoints
    FF hold res_data*_reg/D: 56.7 ps at res_data[63]_reg/D (arrival 237.0 ps), 32 endpoints
    SS setup origin_*_reg/D: 21.7 ps at origin_request_reg/D (arrival 1222.7 ps), 7 endpoints
    FF hold origin_*_reg/D: 23.2 ps at origin_delay[0]_reg/D (arrival 225.4 ps), 7 endpoints
    SS setup, whole level: 16.7 ps
    FF hold, whole level: 3.4 ps

The worst mark path now starts at ``rd_addr[5]``, which has no hold buffer
and whose port net carries the input buffer and the NOR2::

     16.4   61.7   28.8  985.4 ^ rd_addr[5] (in)
      2.1   35.2   28.5 1014.0 v eco_rev2_origin_address_zero_4/Y (NOR2x1_ASAP7_75t_L)
      3.1   49.1   35.9 1049.9 ^ eco_rev2_origin_address_high/Y (NAND2x1_ASAP7_75t_L)
      2.9   36.2   30.9 1080.8 v eco_rev2_origin_decode/Y (NOR2x1_ASAP7_75t_L)
      1.9   44.3   96.0 1176.8 v eco_rev2_origin_hold_0/Y (HB4xp67_ASAP7_75t_L)
      2.4   36.6   45.4 1222.1 v eco_rev2_origin_hold_1/Y (HB1xp67_ASAP7_75t_L)
                         21.7   slack (MET)

Hold at FF on ``origin_request_reg`` itself is 36.4 ps, from ``rd_addr[1]``.
Tree 1's late bits reach ``res_data[116]`` with 58.4 ps, and the worst E6
path is now tree 0's carry through the AND5 of bits 48 to 52, whose
structure the edit did not change::

      1.9   29.4   22.4  988.4 v eco_rev2_round1_late_0_2/Y (NOR3x1_ASAP7_75t_L)
      2.1   43.9   33.5 1021.9 ^ eco_rev2_round1_late_1_0/Y (NAND3x1_ASAP7_75t_L)
      5.8   41.8   47.4 1069.3 ^ eco_rev2_round1_up_0/Y (OA21x2_ASAP7_75t_L)
      1.8   32.4   53.9 1123.2 ^ eco_rev2_round1_carry_4/Y (AND5x1_ASAP7_75t_L)
      2.7   23.9   35.3 1158.4 ^ eco_rev2_round1_sum_4/Y (XOR2x2_ASAP7_75t_L)
                         58.4   slack (MET)

The whole lane's worst hold at FF is the base's own path from ``wr_data[28]``
into ``u_segment_store.write_data[28]_reg`` (3.8 ps in the base), which
moves to 3.4 ps with the ports' input clock latency (160.3 to 160.7 ps at
FF) as the mean register arrival changes. The worst setup of the whole lane
is the base's E5 stage (``g_tree[0].sum_e5[49]_reg``, 14.0 ps in the base).

The read address registers behind the tapped ports keep 25.6 ps of setup at
SS (27.9 ps in the base) and 12.6 ps of hold at FF (10.9 ps). The NOR2
raises the load on ``rd_addr[5]`` from 12.2 to 16.4 fF.

Sign-off on the final database of run 103 (run 104, ``--only
lock,design,equiv,rtl`` and then ``--only frozen,goals``) passes, both
equivalence checks by proof (``points.txt`` empty)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 52 s
    PASS  rtl          6 of 6 items passed, 52 s
    PASS  frozen       6 of 6 items passed, 65 s
    PASS  goals        1 of 1 items passed, 0 s
    figures: eco_cells=166

    check eco_cells mvpbs_lane: PASS 166 cells added, moved or resized against 300 (166 added, 0 moved, 0 resized); 192 removed; 34163 cells in the base, fill, decap and taps aside

The revised synthesis netlist that ``equiv`` reads was made again with
``make synth-rev2-mvpbs_lane`` and equals the one of runs 090 to 095. The
scan shift simulation on the revised netlist passes (run 105). The chains
are one flip-flop apart from run 093's, since delay stage 2 joined the other
leaf and chain::

    check scan-mvpbs_lane: PASS chains 0:1737i 1:1643i; 3380 of 3380 scan flops, 6980 shift cycles in icarus (160 s)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 093
     - Run 103
   * - Setup at SS into ``res_data`` at E6
     - -15.7 ps (``res_data[116]``)
     - 34.4 ps (``res_data[61]``)
   * - Setup at SS into the mark's flip-flops
     - -135.6 ps (``origin_request_reg``)
     - 21.7 ps (``origin_request_reg``)
   * - Hold at FF into the mark's flip-flops
     - 23.7 ps (``origin_delay[0]``)
     - 23.2 ps (``origin_delay[0]``)
   * - Hold at FF into ``res_data``
     - 55.5 ps
     - 56.7 ps
   * - Setup at SS, whole lane
     - -135.6 ps
     - 16.7 ps
   * - Hold at FF, whole lane
     - 3.8 ps
     - 3.4 ps
   * - Cells added, moved, resized
     - 132, 0, 0
     - 166, 0, 0
   * - Cells removed
     - 192
     - 192
   * - Nets routed, router violations
     - 3,382, 0
     - 4,896, 0

Not run
~~~~~~~

The repair stage, the views, the GDS and every other sign-off check were not
run on this result. The margins hold on the development base only. The
split of the OR follows that base's late bits, and the hold buffers its
clock latencies (leaf 14 at 294.9 ps at SS and 215.4 ps at FF against the
ports' 306.6 and 160.7 ps), so both must be timed again on the current base.
The larger load on the ``rd_addr`` ports reaches the top only through new
lane views, and the top's timing of those ports was not run. The whole
lane's hold at FF stays at the base's 3.4 ps on an input path that the edit
does not touch, which is below a 10 ps margin and is left to the repair
stage. Runs 100 and 101 were scratch sessions whose scripts were not kept.

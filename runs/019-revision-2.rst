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

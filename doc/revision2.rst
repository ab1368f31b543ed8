Revision 2
==========

Revision 2 carries the two functional changes that Specification, ECO
provisions, makes after netlist freeze: the lanes round the mask values, and
the top gains the OVERRUN status flag. The base's RTL, constraints and flow
scripts stay as frozen, so ``make`` rebuilds the base as before. The RTL and
testbench changes are patches in ``eco/rev2/``, which ``make rev2-sources``
applies without fuzz to a copy of ``rtl/`` and ``tb/`` under
``build/rev2/``. What revision 2 shows at the ports is specified in
Interfaces, Revision 2.

Patches
-------

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - Patch
     - Files
     - Change
   * - ``rounding.patch``
     - ``rtl/mvpbs_round.sv`` (new), ``rtl/mvpbs_lane.sv``
     - the a'[0] mark, and the rounding of each tree's result ahead of E6
   * - ``overrun.patch``
     - ``rtl/mvpbs_core_regs.sv``, ``rtl/mvpbs.sv``
     - the OVERRUN flip-flop, its clear from STATUS and its read
   * - ``bench.patch``
     - ``tb/mvpbs_tb.sv``
     - expected values with rounding, a model of OVERRUN, an engine that
       can hold beat 2, and the runs ``rounding`` (with accumulators whose
       every value lies at a rounding boundary) and ``overrun``
   * - ``lane_bench.patch``
     - ``tb/mvpbs_lane_tb.sv``
     - the rounding and the a'[0] mark in the lane bench's model

Rounding
~~~~~~~~

Each tree's 64-bit sum passes through ``mvpbs_round`` into the E6 register,
which takes the rounded top 16 bits and zeros in bits 47 to 0. The module
adds bit 47 to bits 63 to 48 when bits 46 to 0 are not all zero or when
``half_up`` is high. It therefore rounds half down, and half up with
``half_up``. The hub negates every value but a'[0] after E6, and a value
rounded half down and then negated is the negated value rounded half up.

``half_up`` is high for the segment-0 tree of lane 0 in the slot at offset 0
and low for every other tree. The lane registers a read at offset 0 in lane
0 beside its read request at I+1 (``origin_request``), and a shift register
of six stages (``origin_delay``) carries the mark to E5, beside the
carry-save outputs. The lane pipeline never stalls, so a plain register on
``clk`` stays in step with the slot. The mark has no reset, because the E6
register takes it only with a valid slot.

The cleared bits make 96 of the lane's 128 result flip-flops constant, and
synthesis removes them and ties their outputs low. The latency stays 8
cycles, and the throughput 1,024 cycles an accumulator.

Overrun flag
~~~~~~~~~~~~

OVERRUN is one flip-flop on ``clk`` in ``mvpbs_core_regs``. The hub's
``ingress_waiting`` sets it, and a completed STATUS write with bit 1 and
``s_axi_wstrb[0]`` high clears it, the set winning over the clear. The core
reset clears it, and so does the register port's reset register
(``port_rst_n``), whose path into ``clk`` is timed like ``req``. STATUS reads
it through ``ack_data`` to ``axi_clk``, on the path that WAITING takes.

Size
----

The flow's synthesis maps ``mvpbs_round`` alone to 106 cells, and an ECO
that copied it twice with the mark would add about 225 cells to a lane. The
synthesized totals of the patched copy (lane 31,679 to 31,766 cells, top
3,179 to 3,194) move with ABC's mapping of the whole level and do not
measure the patch. On the synthesized netlists the stage into E6 arrives
110 ps later with the rounding (runs/019-revision-2.rst, runs 069 and 070).
The ECO below is mapped by hand instead and adds 166 cells to a lane and 13
to the top.

ECO stage
---------

Each changed level is revised on its base's routed database
(``build/LEVEL/6_final.odb``) by ``eco/rev2/stage.tcl``, which reads the
database, removes fill, applies the level's edit (``eco/rev2/LEVEL.tcl``),
places the new cells and routes what changed. Its result is
``build/rev2/LEVEL/5_2_route.odb``, the name that the flow's repair stage
reads. The flow's own scripts then run on the revised folder:
``flow/eco.tcl`` (extraction, repair at SS and FF, incremental route),
on the top the fix stage ``flow/fix.tcl``, whose setup pass sizes cells
only there (``eco/rev2/fix_settings.tcl``: the base's pass has already
swapped the pins it judged worth it, and a second swap judged on estimates
undid one and left -5.7 ps at SS once routed, run 255), and the hub's clock
offset of the base stands as built,
``flow/final.tcl`` (final database, netlist, SPEF, SDC and DEF),
``flow/abstract.tcl`` for the lane's views and the GDS stream of
``flow/route.mk``. Those scripts read partitions from ``build/NAME``, so
they run in ``build/rev2/run``, whose ``build/`` links hold the revised lane,
the base's hub and the revised top.

The edits are netlist edits written for each level, since no tool derives a
functional patch. Every cell that they add is named ``eco_rev2_*`` or after
its RTL register, and every register that they add has the name that
synthesis gives it in the patched copy, so that the equivalence checks pair
them. Flip-flops hold the true value of their register at D and give QN, as
the base's scan flip-flops do, so an inverter follows each new flip-flop.

Placement and routing follow these rules:

- A new cell starts at the mean position of the pins that its nets reach,
  nets of more than 16 pins aside, and the positions settle over 30 rounds,
  since some new cells reach only other new cells.
- The legalizer moves new cells only. Every other cell is locked meanwhile,
  and new cells keep one free site on each side, as in ``flow/eco.tcl``.
- A new flip-flop joins the leaf net of the same clock root (the clock port
  or clock gate output above it) whose nearest register is closest to it,
  and enters the scan chain just ahead of that register, so that the shift
  path between them has no skew between leaves. The clock tree's buffers
  and nets stay as built.
- Only nets whose pins changed, and the nets of every cell within 1 um of a
  new cell, lose their wires and are routed again. Every other signal net is
  held as special during the global route, and the detailed route runs again
  (at most four times) on the nets of a cell that it stops on with DRT-1231.

Lane
~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Part
     - Cells
     - Structure
   * - 47-input OR, each tree
     - 26
     - alternating NOR and NAND levels of two or three inputs: bits 39 to 0
       (with ``half_up`` in tree 0) in four levels, bits 46 to 40 in two
   * - round-up bit, each tree
     - 2
     - OA21 of the two ORs with bit 47, built twice to halve its load
   * - carries, each tree
     - 21
     - AND2 to AND5 of the round-up bit and the bits from 48 up
   * - top bits, each tree
     - 16
     - XOR2 of bit 48 + i with its carry into ``res_data`` at E6
   * - a'[0] mark
     - 24
     - NOR2 of each pair of ``rd_addr`` bits at the ports, NAND3 and NAND2
       with the AND2 of ``lane_number``, NOR2, then an HB4 and an HB1 hold
       buffer; seven flip-flops on ``clk``, each followed by an inverter
   * - ties
     - 12
     - one TIELO for eight neighbouring output buffers of cleared bits
   * - removed
     - 192
     - the 96 cleared result flip-flops and the inverter behind each

The round-up bit enters each carry at its last gate. The final adder's carry
makes the high bits of the low part the latest, and in tree 1 of the
development base bits 40 and 44 to 47 arrive about 80 ps after bit 39 at SS
(runs/019-revision-2.rst, run 100), so bits 46 to 40 enter the OR two levels
from its output and the others four.

The decode takes ``rd_addr`` at the ports, ahead of the input buffers and of
the hold buffers that six of the eight bits have. Behind those buffers the
port's 650 ps input budget left no room for the decode at SS
(runs/019-revision-2.rst, run 093). The ports' minimum input delay is 0, so
the decode ends in two hold buffers of its own, sized for hold at FF at the
first flip-flop. Each ``rd_addr`` port then drives one more gate input
beside its buffer.

The cleared bits' flip-flops are removed rather than kept with D tied low.
Synthesis of the patched copy removes them and ties the outputs, and the
equivalence with that netlist pairs registers by name. A kept flip-flop
would also hold an unknown value until its first E6 clock, and its output
would not show as constant to the top (``flow/abstract.tcl`` finds a tie
cell through buffers only). Each output buffer stays, with a tie cell at its
input, so every result port still has a buffer. The E6 gate's leaf buffers
that drove cleared bits alone stay in place and reach no register, and the
lane's ``[frozen]`` table excepts the E6 tree's buffers for that reason.
The removed cells are reported and not counted against the 300, because the
specification bounds what a change adds or moves.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Part
     - Cells
     - Structure
   * - completed access to STATUS
     - 4
     - AND5, AND4 and NOR2 of ``cmd_addr``, ``taken`` and ``ack``, then AND4.
       STATUS is never the factor window, so ``complete`` is
       ``taken && !ack`` there
   * - clear
     - 2
     - NOR3 of ``cmd_write``, ``cmd_strb[0]`` and ``cmd_data[1]``, AND2
   * - flag
     - 6
     - ``overrun_reg`` on ``clk``, its inverter, and NOR2, OR2, NOR2, AND2
       for set over clear and both resets
   * - read
     - 1
     - AO21 into ``ack_data[1]``: the base's D, or the flag in a completed
       STATUS access, where the base reads 0 in bit 1

Build targets
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Runs
   * - ``rev2-sources``
     - the patches on a copy of ``rtl/`` and ``tb/`` in ``build/rev2/``
   * - ``bench-rev2``, ``bench-rev2-LEVEL``
     - ``signoff run signoff/rev2/LEVEL.toml --only lock,design,bench``
   * - ``mutants-rev2``, ``coverage-rev2``
     - the same configurations with ``--only mutants`` and ``--only coverage``
   * - ``synth-rev2``, ``synth-rev2-LEVEL``
     - the flow's synthesis (``flow/synth.tcl``) of the patched copy into
       ``build/rev2/LEVEL/``, and of ``mvpbs_round`` alone
   * - ``eco-rev2``, ``eco-rev2-LEVEL``
     - the ECO stage and the flow's repair and final stages, into
       ``build/rev2/LEVEL/6_final.odb``, for the lane and the top
   * - ``views-rev2``, ``views-rev2-LEVEL``, ``gds-rev2-LEVEL``
     - the revised GDS, netlist, SPEF and SDC, and the LEF, Liberty and
       constants of the lane and the top, as the base's views
   * - ``eco-rev2-timing-LEVEL``
     - ``eco/rev2/report.tcl``: setup at SS and hold at FF into the
       registers that the revision feeds, on the base and on the revision
   * - ``eco-cells``, ``eco-cells-LEVEL``
     - ``checks/eco_cells.py`` on the base and revision-2 final databases of
       the lane and the top
   * - ``eco-cells-cases``
     - the same script on the bad inputs that it must fail
   * - ``rev2-unchanged``
     - ``checks/unchanged.py``: every source of the hub in the patched copy
       equals the base's, and the same comparison fails on the lane
   * - ``test-rev2``
     - the model's tests, ``bench-rev2``, ``eco-cells-cases`` and
       ``rev2-unchanged``
   * - ``scan-rev2-LEVEL``, ``xprop-rev2-LEVEL``
     - the scan shift and four-state simulations of the revised netlists (the
       hub's is the base's), with the revised lane and the base's hub under
       the top
   * - ``checks-rev2-LEVEL``
     - ``checks/final.tcl`` and ``checks/latency.py`` on the revised database
       and netlists
   * - ``signoff-rev2``, ``signoff-rev2-LEVEL``
     - the revised GDS and views, ``signoff run signoff/rev2/LEVEL.toml``,
       then the level's scan, four-state and layout checks
   * - ``flat-timing-rev2``
     - ``checks/flat_timing.tcl`` on the revision's sign-off runs

Sign-off configurations
-----------------------

``signoff/rev2/LEVEL.toml`` is the sign-off configuration of each level in
revision 2, named ``LEVEL-rev2``. Each includes the same locked limits file
as the base's, and reads the design description in ``eco/rev2/``, whose
files are the patched copy and whose bench adds the run ``rounding`` at every
level and ``overrun`` at the top. The macros, modes, port budgets and
allowances are the base's. The lane's configuration runs the patched lane
bench as its extra bench, as the base's runs the lane bench, and allows the
96 cleared result bits as constant outputs. The top's modes read
``eco/rev2/mvpbs.rounding.sdc`` after the base's SDC: it holds those 96 lane
pins of each lane at 0 by case analysis, since the revised lane's timing
view has no arc for them and the hub's pins behind them would be
unconstrained.

The ``[frozen]`` table of each level names the base's final database as the
start and keeps what netlist freeze fixes: ports, pin shapes and order, the
outline and the clock tree. The clock tree's exceptions are the flip-flops
that the change adds on existing leaves or removes: the lane's seven mark
flip-flops and its 96 cleared result flip-flops, and the top's OVERRUN
flip-flop, and in the lane the E6 gate's buffers that are left without a
register. Neither patch touches a source of the hub, as ``make
rev2-unchanged`` checks, so the hub's revision 2 is the base's database, held
whole, and its ``[files]`` name the base's netlist, database and GDS. A goal on the lane and the top bounds ``cells_added +
cells_moved`` of the ``frozen`` check by 300. The sign-off command counts a
cell that is resized and moved in both figures, so the goal leaves out
``cells_resized``, and the project's own count below takes every changed cell
once.

Cell count
----------

``checks/eco_cells.py`` compares a level's base and revised databases (.odb,
through OpenROAD's ``write_def``, or DEF) by instance name. A cell is added
or removed when its name is in one database only, resized when its master
changes and moved when its place or orientation changes. Fill, decap and
taps are not counted, since each ECO round removes fill and decap and places
them again under new names, and taps belong to the frozen floorplan. The
check fails when more than 300 cells are added, moved or resized, each
counted once, and when a database is missing or cannot be read. Removed
cells are reported and not counted, as the specification bounds what a
change adds or moves. On two lane databases of different outlines the
script gave the same added, removed, moved and resized figures as the
``frozen`` check (runs/019-revision-2.rst).

Open items
----------

- The lane's stage has run on the base's final lane: 174 cells added and
  192 removed, routed with no violation, and the lane's revision signs off
  with setup +17.0 ps at SS and hold +4.4 ps at FF (runs 223 and 225). The
  top's ECO, repair and fix stages have run on the base's top of run 253
  (run 261): 38 cells added, moved or resized, setup +13.6 ps at SS, no
  slew pin and no router violation. The revision's top signs off OPEN with 28 checks passed
  (run 262), open only on the base's listed result ports and on the hub's
  OPEN run, like the base's top. Its flat timing misses setup at SS on the base hub's inputs
  and hold at FF by 1.4 ps on lane 2's result bits into the hub (run 264),
  since the base's hub clock offset was sized on the base's lanes. The
  top's fix stage now gives such lanes' data hold delay cells at the hub's
  pins (5d0930a); it has not yet run on the revised top.
- Counted with its 192 removed cells, the lane's change is 366 cells, over
  300. The specification bounds what a change adds or moves, and the lane
  adds 174.
- The meaning of OVERRUN awaits the customer's approval of the register map.
- The testbench patch was written together with the RTL patches, not
  independently of them. Each of its checks was seen to fail on a changed
  copy of the RTL (runs/019-revision-2.rst).
- The design descriptions in ``eco/rev2/`` and the configurations in
  ``signoff/rev2/`` are copies of the base's with the changes above. A change
  to the base's must be carried over by hand.

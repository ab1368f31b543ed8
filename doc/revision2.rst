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

The flow's synthesis maps ``mvpbs_round`` alone to 106 cells, so an ECO that
keeps the lane's adders adds two of them, the seven mark flip-flops and the
mark's decode, about 225 cells, and removes the 96 cleared flip-flops. At
the top the flag adds one flip-flop and a few gates. The synthesized totals
of the patched copy (lane 31,679 to 31,766 cells, top 3,179 to 3,194) move
with ABC's mapping of the whole level and do not measure the patch. On the
synthesized netlists the stage into E6 arrives 110 ps later with the
rounding (runs/019-revision-2.rst, runs 069 and 070).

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
   * - ``eco-cells``, ``eco-cells-LEVEL``
     - ``checks/eco_cells.py`` on a level's base and revision-2 final
       databases
   * - ``eco-cells-cases``
     - the same script on the bad inputs that it must fail
   * - ``test-rev2``
     - the model's tests, ``bench-rev2`` and ``eco-cells-cases``

Sign-off configurations
-----------------------

``signoff/rev2/LEVEL.toml`` is the sign-off configuration of each level in
revision 2, named ``LEVEL-rev2``. Each includes the same locked limits file
as the base's, and reads the design description in ``eco/rev2/``, whose
files are the patched copy and whose bench adds the run ``rounding`` at every
level and ``overrun`` at the top. The macros, modes, port budgets and
allowances are the base's. The lane's configuration runs the patched lane
bench as its extra bench, as the base's runs the lane bench, and allows the
96 cleared result bits as constant outputs.

The ``[frozen]`` table of each level names the base's final database as the
start and keeps what netlist freeze fixes: ports, pin shapes and order, the
outline and the clock tree. The clock tree's exceptions are the flip-flops
that the change adds on existing leaves or removes: the lane's seven mark
flip-flops and its 96 cleared result flip-flops, and the top's OVERRUN
flip-flop. The hub is not changed, so its revision 2 is the base's database,
held whole. A goal on the lane and the top bounds ``cells_added +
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

- The revision-2 databases are not built. The ECO stage that puts the
  patches into the base's routed lane and top, and the whole sign-off run of
  revision 2 with its ``frozen``, ``goals`` and ``eco_cells`` checks, are the
  next work.
- The stage into E6 with the rounding is timed on synthesized netlists only,
  with an ideal clock and no wires.
- An ECO of about 225 cells leaves about 75 of the lane's 300 for timing
  repair and any cell that placement moves.
- The meaning of OVERRUN awaits the customer's approval of the register map.
- The testbench patch was written together with the RTL patches, not
  independently of them. Each of its checks was seen to fail on a changed
  copy of the RTL (runs/019-revision-2.rst).
- The design descriptions in ``eco/rev2/`` and the configurations in
  ``signoff/rev2/`` are copies of the base's with the changes above. A change
  to the base's must be carried over by hand.

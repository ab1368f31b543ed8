Integration
===========

The unit is placed as one hard block (``mvpbs``) in each cluster, in the
L-shaped area beside the engine's twiddle store, between the engine and the
key-switch array. It contains four instances of the lane partition
(``mvpbs_lane``) and one of the hub partition (``mvpbs_hub``), each hardened
as a level of its own with its own sign-off configuration. Every level is
handed over with the views below, built by make from its final database.

The design is not yet signed off. The README's table of targets and results
gives the current figures and the runs that made them, and
``signoff/pending`` lists every open item. Figures that rest on the SRAMs'
typical-only timing views are estimates (Specification, Memories).

Hand-off views
--------------

``make views-LEVEL`` writes the views of one level, and ``make signoff``
writes them at every level before its sign-off run. LEVEL is ``mvpbs_lane``,
``mvpbs_hub`` or ``mvpbs``.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - View
     - File
     - Written by
   * - Layout
     - ``build/LEVEL/6_final.gds``
     - KLayout from ``6_final.def`` and the cells' GDS. The top's stream
       takes in the partitions' GDS. The SRAM macros have no layout in the
       PDK, so their cells are empty.
   * - Abstract
     - ``build/LEVEL/views/LEVEL.lef``
     - ``flow/abstract.tcl`` at SS. Each occupied layer is obstructed over
       the level's extent, and each supply strap is given as pins of at
       least 12 um, 0.1 um apart (Specification, Power grid).
   * - Timing
     - ``build/LEVEL/views/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``flow/abstract.tcl``, one corner a run. Setup and hold arcs are
       tables on the data pin's slew up to 320 ps, with the 5% derates, and
       every data input carries a 320 ps slew limit. The clock source
       latency is 0, so the level above adds its own insertion delay.
   * - Tied outputs
     - ``build/LEVEL/views/LEVEL.constants``
     - ``flow/abstract.tcl``. Outputs tied inside the level, which have no
       arc in the timing view and must be held by case analysis above it.
   * - Netlist
     - ``build/LEVEL/views/LEVEL.v``
     - ``flow/final.tcl``, without taps, fill and decaps.
   * - Parasitics
     - ``build/LEVEL/views/LEVEL.spef``
     - ``flow/final.tcl``, OpenROAD's extraction with the platform's rules,
       one file for every corner.
   * - Constraints
     - ``build/LEVEL/views/LEVEL.sdc``
     - ``flow/final.tcl``. The functional constraints as the flow read
       them, with propagated clocks. Shift mode's constraints are
       ``constraints/LEVEL.shift.sdc``.
   * - Pin order
     - ``build/LEVEL/views/LEVEL.pins``
     - ``flow/pin_order.tcl`` (below).

Port delays in the constraints are given against a register clock pin
(``-reference_pin``) that puts the clock edge at the mean clock arrival
(Specification, Budgets), so insertion delay is not charged to them.

Pin order file
~~~~~~~~~~~~~~

The pin order file gives every port of a level with the side of the outline
that it lies on, its layer and its shape, read from the level's final
database. Lines that begin with ``#`` are comments. The first names the
generator and the database, the next ones the design, the number of ports,
the outline and the count of shapes on each side, and the last comment line
names the columns. Every other line is one pin shape:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Content
   * - side
     - ``left``, ``bottom``, ``right``, ``top``, ``notch_left`` (the notch's
       vertical inner edge), ``notch_bottom`` (its horizontal inner edge), or
       ``area`` for a supply shape
   * - order
     - position on the side, from 1, counted from low to high coordinate
       (bottom to top on a vertical side, left to right on a horizontal one)
   * - port
     - port name, with its bit in brackets
   * - direction
     - ``input``, ``output`` or ``inout``
   * - layer
     - metal layer of the shape
   * - x, y
     - centre of the shape, in um from the die's lower-left corner
   * - x0, y0, x1, y1
     - the shape's box, in um

Sides are taken from the database alone. The outline is the die area less
every box at its edge that is obstructed on every routing layer, which is how
the top's notch is built. A signal pin shape must lie inside the outline and
touch exactly one of its edges. Supply shapes must lie inside the outline.
The generator stops and writes no file when the database is missing, when a
port has no placed pin shape, or when a shape lies off every edge, at a
corner, in the notch or outside the die. ``make pin-order-cases`` runs it on
a small L-shaped design, which must pass, and on spoiled copies of it and a
missing database, each of which must stop it.

Outline and pins
----------------

The top's outline is an L. The engine's twiddle store takes the top-right
30% of the bounding box, and nothing of the unit lies in that notch, on any
layer. Sizes are given at RTL freeze (Specification, Floorplan).

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Level
     - Outline
     - Pin sides
   * - ``mvpbs``
     - 414.72 x 276.48 um, less the 254.83 x 135.0 um notch at the top
       right
     - Left (M6): ``s_axi_*``, clocks, resets, ``scan_*``, ``test_mode``.
       Bottom (M5): ``resK_*``, streams 0 and 1 below lane 1, streams 2
       and 3 below lanes 2 and 3. ``notch_left`` (M6): ``in_valid``,
       ``in_first``, ``in_last``, ``in_ready`` near the inner corner.
       ``notch_bottom`` (M7): ``in_data[255:0]``.
   * - ``mvpbs_hub``
     - 400.032 x 21.6 um
     - Bottom (M5): result streams and credits. Top (M5): ingress,
       ``bc_high`` and the lanes' ports. Left (M4): the sequencer's ports,
       clock, reset, scan and ``test_mode``.
   * - ``mvpbs_lane``
     - 125.01 x 105.84 um
     - Bottom (M5): every signal pin, facing the hub.

Read by ``flow/pin_order.tcl`` from the final databases that make wrote in
run 194 (lane and hub, from the ECO databases of runs 189 and 187) and run
208 (top), the levels have the following signal pins on each side, and none
on a right edge (the pin order files' log lines, FLW-0114).

.. list-table::
   :header-rows: 1

   * - Level
     - left
     - bottom
     - top
     - notch_left
     - notch_bottom
   * - ``mvpbs``
     - 138
     - 1,040
     - 0
     - 4
     - 256
   * - ``mvpbs_hub``
     - 161
     - 1,040
     - 2,847
     -
     -
   * - ``mvpbs_lane``
     - 0
     - 997
     - 0
     -
     -

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 24 44

   * - Clock
     - func
     - shift
     - Registers
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - the data path, every lane and the hub, the top's core registers and
       sequencer, scan chains 0 to 11
   * - ``axi_clk``
     - 500 MHz, ``clk`` divided by 2
     - 100 MHz, in phase with ``clk``
     - the register port, scan chain 12

``axi_clk`` must come from the same source as ``clk``, divided outside the
unit, with its rising edges on those of ``clk`` at the unit's ports. The
constraints declare it as a clock of its own port, and sign-off takes the two
clocks as related. Transfers between them are timed paths without a
synchronizer: the register port's request, address, data and strobes into
the core, and the core's acknowledge, read data, error and busy and its
first reset register into the register port. The constraints reserve 50 ps
of skew between the two clock ports in either direction on those paths, as
80 ps of setup and 58 ps of hold uncertainty between the clocks, so the skew
at the ports must stay within 50 ps. Flat timing on sign-off's extraction
of the routed top adds what the layout leaves beyond that reservation. On
the base's top (run 253, flat timing run 258) those paths keep a further
15.4 ps of hold with ``axi_clk`` late and 6.7 ps with it early at FF (87.6
and 88.0 ps at SS), and at least 136.0 ps of setup, so that layout takes
65.4 ps of skew with ``axi_clk`` late and 56.7 ps with it early. On revision
2's top (run 261, flat timing run 264), whose paths also include the
register port's reset register into OVERRUN, the further hold is 12.0 ps
with ``axi_clk`` late and 6.7 ps with it early at FF (76.1 and 88.6 ps at
SS), with at least 153.3 ps of setup, so it takes 62.0 ps late and 56.7 ps
early. Within each clock the uncertainty is
30 ps for setup and 8 ps for hold, and both clocks carry 5% derates on cells
and nets.

Inside the unit the ``clk`` tree is balanced against the partitions' own
trees and reaches the top's registers about 930 ps after its port at SS. The
``axi_clk`` tree alone takes about 170 ps, and a chain of buffers after its
port brings the two trees' arrivals together (Specification, Clocks, resets
and modes).

Resets
------

Both resets are synchronous and active low. Each must be asserted and
released in step with its own clock, from a reset synchronizer outside the
unit, and is timed as an input of that clock.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 58

   * - Reset
     - Clock
     - Minimum length
     - Effect
   * - ``rst_n``
     - ``clk``
     - 1 clk cycle
     - From 2 cycles after it is sampled low until 2 cycles after it is
       sampled high, the core is held in reset. ``in_ready``, ``resK_valid``
       and ``resK_up`` are low, accumulators are discarded, credits are zero
       and CTRL, TABLE_SELECT and the counters return to their reset values.
       The factors are kept.
   * - ``axi_rst_n``
     - ``axi_clk``
     - 1 axi_clk cycle
     - From 1 axi_clk cycle after it is sampled low until 1 cycle after it is
       sampled high, the register port accepts nothing and gives no response.
       The core runs on with its configuration.

Either reset may be asserted alone or with the other, at any time. What
happens to a transaction in flight is given in Interfaces, Resets.

The factors are held in an SRAM that no reset clears. After power-up,
software writes the factors and TABLE_SELECT and then sets CTRL.ENABLE.
Ingress takes no accumulator until CTRL.ENABLE is set.

Port budgets
------------

Every budget is the delay outside the unit, counted from the mean clock
arrival at the unit's port registers. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output drives 10 fF. The minimum delay is 0
on every port.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Ports (``constraints/mvpbs.func.sdc``)
     - Clock
     - Input delay, max
     - Output delay, max
   * - ``in_data``, ``in_valid``, ``in_first``, ``in_last``, ``in_ready``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``resK_data``, ``resK_valid``, ``resK_last``, ``resK_up``,
       ``resK_credit``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``s_axi_*``
     - ``axi_clk``
     - 1,000 ps
     - 1,000 ps
   * - ``rst_n``
     - ``clk``
     - 500 ps
     -
   * - ``axi_rst_n``
     - ``axi_clk``
     - 500 ps
     -
   * - ``scan_in[11:0]``, ``scan_en``, ``test_mode``, ``scan_out[11:0]``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``scan_in[12]``, ``scan_out[12]``
     - ``axi_clk``
     - 500 ps
     - 500 ps

In func mode ``scan_en`` and ``test_mode`` are held at 0, and setup from
``scan_in`` and to ``scan_out`` is not timed, because no flip-flop takes scan
data while ``scan_en`` is low. Hold on those ports is timed. In shift mode
(``constraints/mvpbs.shift.sdc``) every port has 3,000 ps outside, the
register port and ``axi_rst_n`` on ``axi_clk`` and every other port on
``clk``.

The partitions' budgets split each transfer between the sending partition,
the top-level wire and the receiving one. They are given in Specification,
Budgets, and stand in ``constraints/mvpbs_lane.func.sdc`` and
``constraints/mvpbs_hub.func.sdc``.

Supply
------

The unit has one supply pair, VDD and VSS, fed from micro-bumps over the
top's grid. Its targets hold at SS, 0.63 V.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Value
   * - Bumps
     - each rail on a 50 um grid with a 16 um pad, VDD at x = 12.5 + 50i um
       and VSS at x = 37.5 + 50i um, both at y = 12.5 + 50j um, wherever an
       M9 strap of the rail lies under the pad (``flow/bumps.tcl``). The
       unit's IR drop result holds for this bump map
   * - Top grid
     - M8 straps of 1.6 um every 10 um a rail, M9 straps of 2.0 um every 6 um
       a rail, M7 vias only, M1 and M2 rails and M5 straps in the top's own
       rows (``flow/pdn_top.tcl``)
   * - Partitions
     - M5 and M6 straps, given as supply pins on M6, reached from M9 by
       stacks at every whole crossing of an M9 strap
   * - Supply pins in the pin order file
     - the top's M9 straps, and each partition's M6 straps whole, as side
       ``area``

Sign-off feeds the top's grid at points on the M9 straps under each bump pad
(``signoff/mvpbs.bumps.toml``, generated from the top's floorplan), so the
static drop budget runs from the bumps to the cells. The drop before the
bumps belongs to the chip. The budget of 3% per rail is divided between the
levels, since a cell in a partition sees the top's drop and its partition's.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - At 0.63 V
     - Limit
   * - ``mvpbs``
     - 2.5%
     - 15.8 mV
     - ``signoff/mvpbs.limits.toml``
   * - ``mvpbs_hub``
     - 0.5%
     - 3.2 mV
     - ``signoff/mvpbs_hub.limits.toml``
   * - ``mvpbs_lane``
     - 0.5%
     - 3.2 mV
     - ``signoff/mvpbs_lane.limits.toml``

The drop is analysed at SS with 3 mW for each ``fakeram_256x64`` and 1.5 mW
for the ``fakeram7_128x64``. The grid was sized from the power of run 060,
190.4 mW in all, or 302 mA a rail. The measured drops are in the README's
table (Static IR drop).

Ingress
-------

The engine sends each accumulator as 514 beats of 256 bits in the beat order
of Interfaces, Ingress, with ``in_first`` on beat 0 and ``in_last`` on beat
513. A beat is taken in a cycle in which ``in_valid`` and ``in_ready`` are
both high. The engine may hold ``in_valid`` low for any number of cycles
between beats, and must drive ``in_first`` and ``in_last`` on every beat.
``in_ready`` is registered, and the cycles in which it is low are listed in
Interfaces, Ingress. At one table per pass the unit takes 514 beats in every
1,024 cycles. After a core reset or a framing error the unit drops beats
until one arrives with ``in_first``.

Result streams
--------------

The four streams send their beats in the same cycles. At one table per pass
an accumulator gives 4 x 256 beats on every stream, one accumulator every
1,024 cycles, and ``resK_last`` marks its final beat. The beat format is
given in Interfaces, Result streams.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Timing
     - clk cycles
   * - segment SRAM read (edge E0) to the beat on the result port (E8)
     - exactly 8
   * - beat 513 taken at edge L, lanes idle, every stream holding a credit
     - ``resK_valid`` high after L + 12
   * - credit pulse sampled at edge t, to the issue that can use it
     - t + 2
   * - issue at edge I, to the beat on the port
     - I + 10
   * - credit loop with the credit returned in the cycle of its beat
     - 13, so 13 credits a stream sustain one beat a cycle
   * - each further cycle that the receiver takes to return a credit
     - one more credit
   * - ``resK_up`` after the core leaves reset
     - 1 to 3

The latency of 8 cycles does not change with TABLES_PER_PASS, with credit
stalls or with the register settings, so the key-switch array may time its
key prefetch to it. A slot is issued only when every stream holds a credit,
so the receiver must return credits on all four streams for any one of them
to run. The receiver keeps to these rules:

- A credit is a one-cycle pulse on ``resK_credit``, counted only while
  ``resK_up`` is high.
- A receiver gives at most 63 credits in all to one stream, the depth of the
  stream's counter.
- When ``resK_up`` falls, every credit given is void, and any accumulator not
  completed with ``resK_last`` is dropped.
- When ``resK_up`` rises, the receiver sends one credit for each free slot,
  then one for each beat kept from before the reset as it drains.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Port
     - func
     - shift
   * - ``test_mode``
     - 0
     - 1, every clock gate held open
   * - ``scan_en``
     - 0
     - 1, every scan flip-flop takes its scan input
   * - ``clk``, ``axi_clk``
     - 1.0 GHz and 500 MHz
     - 100 MHz each, in phase
   * - ``scan_in[12:0]``
     - ignored
     - chain inputs
   * - ``scan_out[12:0]``
     - open or connected
     - chain outputs

Every flip-flop is a scan flip-flop. The 13 chains are stitched by placement
location:

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
   * - 0 to 7
     - lane k holds chains 2k and 2k+1
     - ``clk``
   * - 8 to 10
     - hub
     - ``clk``
   * - 11
     - top
     - ``clk``
   * - 12
     - top
     - ``axi_clk``

The chain lengths on the final netlists are in the README's table (Scan).
Only func and shift are constrained and signed off.

Ports to tie or drive
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Port
     - In functional operation
   * - ``test_mode``, ``scan_en``
     - driven low, and high only in shift mode, from the chip's test
       controller
   * - ``resK_credit``
     - driven low in every cycle without a credit to return, including when
       no receiver is attached
   * - ``in_valid``, ``in_first``, ``in_last``
     - driven by the engine, with ``in_valid`` low while it has no beat
   * - ``s_axi_*``
     - AXI4-Lite without ``AxPROT``, which is left unconnected at the
       interconnect

Revision 2
----------

Revision 2 is the base design with the two changes of Specification, ECO
provisions. Revision 2 describes the patches, and Interfaces, Revision 2
what they show at the ports. Netlist freeze holds the ports, pin shapes and
order, outline and clock tree to the base's, and the hub is the base's
database whole.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Base
     - Revision 2
   * - Mask words of the result beats
     - as extracted
     - rounded half up to the top 16 bits, bits 47 to 0 zero, so the
       key-switch array needs no rounding step of its own
   * - Body words
     - as extracted
     - as the base
   * - STATUS bit 1
     - reserved, reads 0
     - OVERRUN, sticky, cleared by writing 1 with ``s_axi_wstrb[0]`` high
   * - Register map
     - Interfaces, Register map
     - awaits the customer's approval
   * - Ports, latency, credits, throughput
     - as above
     - as the base

OVERRUN is set whenever ingress waits at beat 2 of an accumulator for its
bank. At one table per pass that happens in normal operation once the engine
sends accumulators faster than one every 1,024 cycles. Whether the flag is to
mark this wait goes to the customer with the register map. Revision 2's
lane has been built through its views and GDS and signs off (runs 223 and
225). Its top has been built through its views and GDS on the base's top
(run 261) and its sign-off run is OPEN on the same listed items as the base's top
(run 262) (Revision 2, Open items).

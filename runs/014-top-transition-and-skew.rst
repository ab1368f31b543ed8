Top global route without overflow, and the hub's clock skewed
=============================================================

Why M7 read 4 tracks a cell over the partitions
-----------------------------------------------

The global router's congestion grid of run 047 (``dbGCellGrid``, read back
from the database) showed 5 of the 9 M7 tracks of each 0.57 um cell in use
over every partition, lanes 2 and 3 included, where no net of the diagnostic
route ran. Copies of the partitions' abstracts without their M6 obstruction
gave all 9 tracks back, so the loss came from that obstruction.

The router takes a layer for a transition layer when its default via is
longer than 0.8 of its track pitch, and halves its capacity over every macro
obstruction on the layer below, to leave the detailed router room for wide
vias (``GlobalRouter::findTransitionLayers`` and ``adjustTransitionLayers``
in OpenROAD's ``grt``, read in its public source). On ASAP7, VIA78 is 54 nm
long on M7's 64 nm pitch, so M7 qualifies. Over a partition no M6-to-M7 via
can be placed, since the partition obstructs M6 whole, so the halving only
took tracks away.

``flow/transition.tcl`` swaps each partition, for the global route alone, to
a copy of its abstract without the M6 obstruction (with a Liberty copy of the
same arcs, since the timing engine refuses a swap to a cell it has no view
of), and blocks M6 by a routing obstruction of the same outline, which the
rule does not count. The copies and obstructions go before the database is
written, so the detailed router and every view see the abstracts as they
are. The swap has to come before the detailed router's pin access: after it,
the swap stopped with ``map::at``.

.. list-table::
   :header-rows: 1

   * - Global route of the top, extra iterations
     - Overflow
     - Time
   * - run 047's database, as the flow routed it (5)
     - 5,910
     - about 6 minutes
   * - the same database with the M6 obstruction as a routing obstruction (5)
     - 0
     - 41 s
   * - run 051, rebuilt from the floorplan, M7 with 10% held back like every
       layer (up to 50)
     - 0 after 6
     -

The top's settings for an overflowing route went with it: five iterations,
15,000 accepted overflow, no repair at global route and no capacity held
back on M7.

The hub's clock pin skewed later
--------------------------------

Run 051 repaired timing at global route and ended at -91.9 ps at SS, on the
notch's ``in_valid`` into the hub. The ports' budgets count from the mean
arrival of the top's own registers, 917.7 ps at SS, while the tree reached
the hub's clock pin at 246.7 ps. On the placement estimate of that database
(a diagnostic session, not a flow stage) the worst setup slack by route was:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS
     - Hold at FF
   * - ports into the hub
     - -151.7 ps
     - +73.6 ps
   * - top registers into the hub
     - +30.2 ps
     - +49.5 ps
   * - hub to top registers
     - +131.1 ps
     - +49.0 ps
   * - hub to the lanes
     - +161.4 ps and more
     - +59.6 ps and more
   * - lanes into the hub
     - +340.4 ps and more
     - +49.5 ps and more

A level may now name a partition and a delay (``partition_clock_delay``);
the tree stage chains the tree's buffers (BUFx12) ahead of that clock pin
until its arrival at SS is that much later. The top names the hub and 80 ps.
Four buffers took the pin from 247.1 to 337.2 ps at SS and from 159.4 to
214.0 ps at FF (run 052). Hold repair at the tree then inserted 1,373
buffers (1,100 before), and the global route, with repair, ended at -4.5 ps
setup at SS (``in_valid`` again) and +10.1 ps hold at FF, with no overflow.
The tree and global route of run 052 ran on 4 threads.

Detailed route
--------------

The detailed route of run 052's global route (run 055) ended with no
violation after five passes, in 33 minutes on 8 threads: 3,372, 418, 251, 5
and 0 violations, against 6,231 after the first pass and 611 after ten for
the overflowing global route of run 047.

ECO stage, GDS and the first whole sign-off runs of the top
------------------------------------------------------------

Extracted after routing, the top read -53.5 ps setup at SS on 22 endpoints
and -5.2 ps hold at FF on 4. One round of the ECO stage (run 056) added 24
cells, resized 3 and rerouted 74 nets with no router violation in 32
minutes, and left -7.2 ps on ``in_valid`` into the hub and two slew pins on
the hub's broadcast net ``bc_high[4]``, whose two loads lie 80 um apart in the
channel above the hub.

The whole sign-off run of that database (run 057) found:

- no setup or hold miss in either mode at any corner (+31.6 ps setup at SS,
  +1.1 ps hold at FF), where the flow's own extraction had read -7.2 ps;
- seven nets on M8: the ECO stage had left the global route's layer above
  the top layer to the detailed router. It now resets the layers;
- 24,569 DRC markers, all in the supply grid's via arrays: 19,307 V6 spacing
  markers in the top grid's M5-to-M8 stacks (pdngen's default arrays), 4,950
  V8 spacing markers in the partitions' M6-to-M9 stacks (a cut pitch of
  0.078 um on every cut layer of the stack, under V8's 57 nm rule) and 312
  M6 maximum-width markers where the M5-to-M8 stacks' M6 pads take the
  1.6 um height of the M8 straps;
- IR drop of 8.67% on VDD and 20.20% on VSS against 2.5%;
- 141.7 ps clock slew at TT on 98 of 854 clock pins, on the factor store's
  gated stage clocks, whose leaf buffers drive sinks spread over about
  90 um of the channel above the lanes;
- the two slew pins, and a clk to axi_clk crossing left unbounded into the
  axi_clk chain's first flip-flop, since chain 12's scan ports counted from
  clk.

The supply feed points now run every strap width along each strap under a
bump's pad (run 058, ``ir`` alone on the same database): 7.57% on VDD and
18.67% on VSS. The current file of that run shows where the drop comes from.
Sign-off's solver draws each partition's current at the middle of each of its
supply pin shapes (the hub's 23 mA at x = 210.4 um on its four VSS straps),
so it reaches the grid through the two stacks beside that point and about
30 um of 1.6 um M9 strap to the nearest VSS bump row at y = 50 um; the VSS
bump grid, offset 25 um from VDD's as planned, has no bump over the hub.
Wider stacks (the two-column limit came from the M7 shortage that the
transition-layer fix removed) and more M9 over the partitions are the next
changes; neither was built in this pass.

The ECO stage was run again with the layers fixed and chain 12's ports on
axi_clk (run 059). Round 1 repeated run 056's repair and routed it with no
violation and no wire above M7. A second round stopped in ``repair_timing``
with a segmentation fault on ``in_valid``, so the top keeps one round, and
the database of run 059 is round 1's.

Whole sign-off run and flat timing
----------------------------------

The whole run of run 059's database (run 060, with ``--record``) passes
slack at every corner in both modes, routing (no wire above M7), structure,
crossings, constraints, LVS, gate-level benches, power and mutants. Its misses
are those of run 057 that the ECO rerun could not change: the supply grid's
DRC markers and IR drop, the gated stage clocks' slew at TT and the two slew
pins.

Flat timing (``make flat-timing``, run 061) reads every level's final netlist
with the parasitics of its own sign-off run. It disagrees with the top's run
on the partitions' views at the hub's edge:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - Worst path
   * - func SS
     - -60.4 ps (150 endpoints)
     - +6.5 ps
     - ``u_hub/u_gather.bc_data[432]_reg`` to ``u_lane0/broadcast_e3[432]_reg``
   * - func FF
     - +169.6 ps
     - -24.4 ps
     - ``res2_credit`` to ``u_hub/g_stream[2].u_stream.credit_pulse_reg``
   * - shift SS
     - +6420.2 ps
     - +9.6 ps
     -
   * - shift FF
     - +6622.6 ps
     - -25.8 ps
     - ``res2_credit``, as at func FF

The setup misses run from the hub into lane 0 and from the ingress ports into
the hub, the hold misses into the hub. The hub's clock pin was made 90 ps
later on the views' figures; flat timing says that its outputs into lane 0
could not give up that much, and that its inputs' hold reads up to 25 ps
worse than the views gave. Why the views differ from flat timing by that
much was not found in this pass.

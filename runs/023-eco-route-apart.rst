ECO stage routed apart, the lane on its outline at freeze
========================================================

Parasitics in the repair
------------------------

Before each run below, the lane's routed database of run 067 was loaded
in scratch sessions with its extraction and repaired without writing.
With ``est::set_parasitics_src placement`` and with no estimator source,
``repair_design`` found the same five slew violations and inserted five
buffers. On the extracted values alone it took the lane from -14.1 ps
(6 endpoints) and 161 slew pins at SS to +5.7 ps and no slew pin:

.. code-block:: none

    worst slack max -14.1
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
    worst slack max 5.7

The 161 pins hang on five nets: four scan-enable nets (``place2874`` and
the ``times*_e4`` and ``g_tree`` enables, up to 423 ps) and the E4 select
net behind ``place2097``, a BUFx2 with 12 loads that takes 219.6 ps on
the worst path. The detailed-routing source is no alternative in this
session, as it wants global routes, and ``repair_design`` stopped with
signal 11 in ``grt::GlobalRouter::getPinGridPositions``.

Run 096 (lane) and run 097 (hub) ran the stage with no estimator source,
decap and fill placed ahead of the router, and the clock nets kept when
every signal net is routed again. Both stopped on DRT-1231 in the first
route, the hub on ``u_body_terms.g_bank[0].g_table[3].term[54]_reg/SI``,
which run 078 had routed without it. Fill ahead of the router is therefore
not the cause. The hub's route of every signal net in the same session fell
from 8,254 violations to 93 by the fifth pass and stayed there to the 64th
(36 shorts, 22 cut-spacing, 15 end-of-line keep-out, 9 metal-spacing and
8 recheck markers between signal nets). Its repair differed too: 96 cells
added, setup -37.0 ps at SS (3 endpoints), hold -4.6 ps at FF. Run 096 was
stopped in the same kind of route.

Route apart on DRT-1231
-----------------------

``flow/eco.tcl`` now keeps the first route of runs 078 and 084 as it was
(placement source, touched nets only, fill after the router). When that
route stops on DRT-1231, every wire is removed and the repaired placement
is routed again as the route stages do it, in sessions of their own:
``flow/eco_route.tcl`` runs pin access and the global route in one, fill
and the detailed route in the next, and ``flow/eco_figures.tcl`` reads the
extraction and the figures in a third. The stage then ends its rounds,
since its own session no longer holds the routed database.

With it, the hub's stage gave run 078's database again, byte for byte
(run 099, sha256 ``4fd982bd...``), so the hub's final database and views
did not change.

The lane on its outline at freeze
---------------------------------

On the lane's routed database of run 067 (run 098) the first route stopped on
DRT-1231 at ``times3_e4[396]_reg/D`` as before. Routed again whole, global
route took 4 minutes without overflow, and the detailed route reached no
violation in 37 minutes (9,247 violations after the first pass)::

    after repair round 1
    SS: setup WNS 8.7 ps (0 endpoints), hold WNS 17.7 ps (0 endpoints), 8 slew/cap pins
    FF: setup WNS 147.8 ps (0 endpoints), hold WNS 3.6 ps (0 endpoints), 17 slew/cap pins
    6 cells added, 0 resized, 34965 nets rerouted, 0 router violations

Final, GDS and views followed through make (``make views-mvpbs_lane
gds-mvpbs_lane``), and the lane's whole sign-off run with its own checks
(``make signoff-mvpbs_lane``, run 112):

.. code-block:: none

    FAIL  ir           1 of 3 items passed, 1529 s
            fail drop/VSS: 0.67127 % (at most 0.5), 4.23 mV at clkbuf_leaf_regs_22 (29.106, 104.22)
    FAIL  electrical   7 of 14 items passed, 344 s
            fail slew/func/FF: 17 pins over; worst _28420_/D 0.3499 ns (at most 0.32), ...
    FAIL  record       15 of 16 items passed, 0 s
            fail core_area_um2: 12737, recorded as 13002 (within 260)
    SIGNOFF FAIL mvpbs_lane (not signed off): 25 passed; failed: ir, electrical, record
    check utilization: PASS 46.64% (4630 of 9928 um2, at least 46%)

Every other check passes, among them slack in both modes at SS, TT and FF
(+8.7 ps setup at SS, +3.6 ps hold at FF), DRC, LVS, equivalence, the
bench on the final netlist and the scan shift. The scan outputs now have
their port buffers, VDD's drop passes, and utilization passes at 46.64%,
so those three pending rows are gone. ``record`` failed only on the new
outline's core area; runs/signoff.csv now holds run 112's figures. A run
of electrical and ir alone with the new pending rows reads both OPEN.

.. list-table::
   :header-rows: 1

   * - Lane
     - Run 053 (old outline)
     - Run 112 (outline at freeze)
   * - Die area
     - 13,501 um2
     - 13,231 um2 (125.01 x 105.84 um)
   * - Utilization (checks/final.tcl)
     - 45.4%
     - 46.64%
   * - Setup at SS, hold at FF
     - +14.0 ps, +4.1 ps
     - +8.7 ps, +3.6 ps
   * - IR drop VDD, VSS
     - 0.51%, 0.72%
     - below 0.5%, 0.671%
   * - Slew pins over 0.32 ns
     - 0
     - 17 at FF on one net

The slew pins are all loads of one select net, ``net4455``, which the
repair's ``wire4456`` (BUFx24) drives from y = 62 um to 47 loads down to
y = 6 um. The repair read it within the limit on its estimates. A second
round in a session of its own on run 098's database found the violation on
either parasitics source and inserted nothing (two scratch runs, 113 and
114). A second round that puts the net's far loads behind a buffer midway
(42 of 47 loads, run 115, not in the flow) stopped on DRT-1231 at
``times3_e4[396]_reg/D`` in its incremental route, on a database that had
itself been routed whole, and its own whole reroute was cut off by the
run's two-hour time-out, so the split is not judged.

The VSS drop sits at a leaf clock buffer in the top row beside the SRAMs,
whose rows are fed along the M1 and M2 rails from the straps beyond the
macros' halo. The lane's grid has to change for it, and that rebuilds the
lane from its floorplan.

The top through make on the lane's new views
--------------------------------------------

The top was rebuilt by make on run 112's lane views and the hub of run 084
(``make views-mvpbs gds-mvpbs``, run 111, 8 threads). It is the first make
build of the top on the outline at freeze, with ingress held through
placement, leaf splitting and partition alignment in ``flow/mvpbs.tcl``.

.. code-block:: none

    setup at SS, by path group (ps)
      clk          WNS    -58.6  TNS       -135.5
    [INFO FLW-0075] 56 copies of leaf clock buffers for registers more than 20 um apart
    [INFO FLW-0073] u_hub/clk: 4 delay buffers for 85.1 ps, arrival 388.8 to 478.7 ps at SS, 261.4 to 315.9 ps at FF
    [INFO FLW-0073] u_lane3/clk: 6 delay buffers for 137.3 ps, arrival 432.2 to 567.2 ps at SS, 290.5 to 372.2 ps at FF
    [INFO FLW-0061] 923 hold buffers
    clock-pin slew at most 37.2 ps (SS), at u_factor_store.g_stage[4].stage_word[26]_reg/CLK

The tree stage took ten minutes and left -74.2 ps of setup at SS and -7.0 ps
of hold at FF on its placement estimates. Global route reached no overflow
after 27 extra iterations, and its setup repair left -1.4 ps at
``u_hub/in_data[5]``. Its hold repair then found 514 endpoints at FF, the
worst -40.9 ps, all ingress bits into the hub, and inserted one buffer
about every two minutes (-32.9 ps after 60). The run was stopped there,
since it would not have finished in hours.

The worst of them, timed in a scratch session on the tree's database with
placement estimates (run 118), shows the cause: the hub's view asks
166.3 ps of hold at ``in_data`` at FF, behind the hub's own tree, while the
port budget launches the word from the top's mean arrival::

    541.9 ^ u_core_regs.ack_data[21]_reg/CLK (reference pin of the port budget)
    582.2 ^ u_hub/in_data[193] (mvpbs_hub)          data arrival
    468.2 ^ u_hub/clk (mvpbs_hub)                   after 4 pin delay buffers
    642.6   library hold time 166.3                 data required
    -60.4   slack (VIOLATED)

The tree stage reported -7.0 ps at FF and listed no ingress bit among the
endpoints of its hold repair, although the same database in a new session
reads -60.4 ps on this path. Reading the constraints after the placement
estimates, so that the budgets' reference register is chosen on the same
parasitics, moved the reference to another register and gave -71.8 ps and
539 endpoints at FF, so the reference alone is not the cause. Why the tree
stage's own session does not see these endpoints is open. Until it is
found, the hold buffers that the ingress needs are inserted by the global
route's repair, whose incremental route makes each one slow.

The tree stage's own session sees another clock. A copy of the stage with
reports around its hold repair (run 122, scratch) read the same path at
+15.5 ps, with the hub's clock pin at 335.3 ps at FF, where a new session
on its database reads 468.2 ps. The stage sets ``set_wire_rc -clock -layer
M5`` for the tree, and the repair after it keeps that RC, while global
route and the later stages time the clock on its routes. The same path in
one session on run 111's tree database, with the clock's wire RC taken from
each layer in turn and then from the global route (run 120):

.. list-table::
   :header-rows: 1

   * - Clock wires timed as
     - Hub clock pin at FF
     - Budget reference at FF
     - Hold at ``u_hub/in_data[193]``, FF
   * - M7
     - 285.5 ps
     - 446.9 ps
     - +32.5 ps
   * - M5 (the tree's)
     - 337.1 ps
     - 478.7 ps
     - +7.5 ps
   * - M4
     - 355.9 ps
     - 488.9 ps
     - -1.0 ps
   * - M3
     - 411.3 ps
     - 514.6 ps
     - -30.8 ps
   * - the platform's clock RC
     - 471.1 ps
     - 546.2 ps
     - -59.0 ps
   * - global route
     - 379.9 ps
     - 501.9 ps
     - -40.9 ps

M3's RC comes within 10 ps of the global route on the hold, where M5's
reads it 48 ps better. The top's ``after_clock_tree`` now sets M3's clock
RC before it aligns the partitions, so that the alignment and the repair
after the tree see the hold misses that global route would find, and the
make build of the top was started again on it (run 121).

With M3's clock RC (run 121) the tree stage put 1,088 hold buffers in
(923 before) and the hub's pin 2 alignment buffers (4 before), and global
route's hold repair needed about 100 buffers. Setup at SS paid for it:

.. code-block:: none

    [INFO FLW-0073] u_hub/clk: 2 delay buffers for 50.4 ps, arrival 451.2 to 497.1 ps at SS, 322.9 to 350.8 ps at FF
    before repair
    SS: setup WNS -49.2 ps, hold WNS -16.8 ps
    FF: setup WNS 180.5 ps, hold WNS -15.5 ps
    after repair
    SS: setup WNS -45.3 ps, hold WNS 16.2 ps
    FF: setup WNS 180.5 ps, hold WNS 10.1 ps

The setup misses are ingress words into the hub again (18 endpoints), on
paths without hold buffers. The budget launches the word at the reference
register's arrival, 897.9 ps at SS, while the hub's clock pin is reached at
451.4 ps, and the drop from the notch to the hub takes 233 ps in two
BUFx3 stages::

    897.9  clock network delay (propagated)      reference register
    400.0 1297.9 v input external delay
    113.9 1472.5 v place8305/Y (BUFx3_ASAP7_75t_L)
     58.2 1530.7 v u_hub/in_data[104] (mvpbs_hub)
    451.4 1451.4   clock network delay (propagated) at u_hub/clk
     64.0 1485.4   library setup time
    -45.3   slack (VIOLATED)

Between runs 111 and 121 only the partitions' alignment moved: the hub's
clock 35 ps earlier gave ingress setup -45.3 ps where it was -1.4 ps, and
took ingress hold from -40.9 ps to a miss that the repair closed. The sum
of the two is negative in both runs, which suggests that at the top's
present budgets (ingress at 0 to 400 ps after the mean arrival) the window
into the hub's input registers is too short for the drop from the notch.
The two slacks come from different corners, so this is an indication, not
a measured window. The budget, the
ingress registers' place in the hub's tree and the drop's buffering are
the causes to work on.

Run 121's detailed route fell from 3,744 violations after the first pass
to 13 after the 27th, about 85 minutes in at 8 threads, and was still
running at the end of this record. Not done: the
top's ECO stage, final database, views and sign-off run on the new views,
and so its supply grid's IR drop and DRC, and flat timing.

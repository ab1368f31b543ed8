Partition views against flat timing at the hub's edge
=====================================================

The top is signed off on the partitions' timing views, which
``flow/abstract.tcl`` writes per corner with ``write_timing_model``. On the
databases of run 060 the views passed at 31.7 ps of setup slack at SS and
1.1 ps of hold slack at FF, while flat timing of the same netlists and
parasitics (run 061) missed setup by 60.4 ps and hold by 24.4 ps. Both were
reproduced in scratch sessions: flat timing as ``checks/flat_timing.tcl``
loads it, and the top on its views as sign-off's timing session loads it
(the same libraries, database, SPEF and SDC). The partitions' SPEF in the
views and in sign-off's extraction are the same file but for the header, and
views regenerated from the sign-off databases matched the committed ones byte
for byte at SS and FF for both partitions.

Cause
-----

``write_timing_model`` times the partition without the SDC's derates. Views
written with the derates of ``constraints/common.sdc``, without them
(``unset_timing_derate``) and with the same derates set on every instance
are identical. At the top the global derates do reach the views'
clock-to-output arcs (the hub's ``clk`` to ``bc_high[176]`` arc, 692.8 ps
at the pin's 11.2 fF, reads 727.1 ps), which then agree with flat timing, since flat
timing derates the hub's insertion, clock-to-output and output path by the
same 5%. They do not reach the setup and hold arcs, which are checks. These
arcs hold the partition's inside data path less its clock insertion, which
flat timing derates in opposite directions, so every check arc of a view is
short by 5% of the sum of the two (23 ps at SS for the lane's
``bc_data[432]`` and 19 ps at FF for the hub's ``res2_credit``, at no input
slew).

The check arcs are also scalar and timed at an ideal input edge, since the
abstract session sets ``ideal_port_drive`` and no input transition. The top
drives the lane's ``bc_data[432]`` at 281 ps and the hub's ``in_data[77]`` at
418 ps into chains of hold buffers (``HB4xp67``), which take 147 ps at that
slew. The view's setup arc for ``in_data[77]`` moves from -238.1 ps to
-143.0 ps when the slew is given, and the lane's for ``bc_data[432]`` from
-33.1 ps to 34.6 ps. The views carry no ``max_transition`` on their inputs,
so sign-off reported 2 slew pins at SS where flat timing reports 145: 129
on the first cells inside the partitions, 13 on the partitions' output
drivers and 3 in the top.

The remaining terms are smaller. The top's port budgets are referenced to
the register nearest the mean clock arrival (``at_mean_arrival``), and the
top on views sees only its own registers: ``in_data`` and ``res*_credit``
start 25.4 ps later at SS and 6.4 ps later at FF than in flat timing. A
view's clock-to-output arc has the longest path only, which the top derates
by 0.95 for hold (7.4 ps late for lane 1's ``rd_data[61]`` at FF). The
views' clock pins are timed at no slew (the top gives 16 to 28 ps), and the
top sees a partition pin as a lumped load, so its last buffer before a
partition is 1 to 4 ps off.

.. list-table:: Difference of the views' slack from flat slack, ps (positive: views optimistic)
   :header-rows: 1

   * - Term
     - Path (a), bc_high to lane 0, SS setup
     - Path (c), in_data[77], SS setup
     - Path (b1), res2_credit, FF hold
     - Path (b2), lane 1 rd_data, FF hold
   * - Port budget reference pin
     -
     - -25.4
     - 6.4
     -
   * - Top clock to the launching pin
     - -3.7
     -
     -
     - 1.2
   * - Launching partition's clock-to-output path
     - 7.6
     -
     -
     - 7.4
   * - Top data path and wires
     - 1.8
     - 0.1
     - 0.3
     - -0.4
   * - Top clock to the capturing pin
     - 1.8
     - 3.3
     - -2.3
     - -2.3
   * - Check arc: derates
     - 26.4
     - 32.7
     - 18.9
     - 22.5
   * - Check arc: input slew, clock pin slew and the rest
     - 62.2
     - 95.1
     - 2.3
     - 0.9
   * - Total
     - 96.1
     - 105.8
     - 25.5
     - 29.4

Reconvergence credit is the same on both sides (11.2 ps for (a), 15.9 ps for
(b2)), since the partitions share no clock path with each other. The check
arcs were split with views written with and without the top's slew at the
pin and with the derated tables below. For (c) the slew part was measured
(418 ps against none) and the derate part is the remainder.

Fix
---

``flow/abstract.tcl`` keeps ``write_timing_model`` for the clock-to-output
arcs and replaces its setup and hold arcs. With the derates in place and
reconvergence credit off, each data input is timed from its input delay to
every end at input slews of 0, 80, 160 and 320 ps, and the largest margin
(data path less clock insertion plus the library check) is written as a table
on ``constrained_pin_transition``. The top then looks up each check at its
own slew, the late slew for setup and the early one for hold. Each data input
also gets ``max_transition : 320``, the kit's limit, so the top's repair and
sign-off see a slow partition input as flat timing does.

Side by side, (a) at SS::

    flat   281.1   92.8 1471.1 v u_lane0/hold4423/A (HB4xp67_ASAP7_75t_L)
    flat     1.0   42.8  147.1 1618.3 v u_lane0/hold4423/Y (HB4xp67_ASAP7_75t_L)
    flat                -23.6 1692.9   library setup time
    flat                      -60.4   slack (VIOLATED)
    views  280.8   92.7 1465.4 v u_lane0/bc_data[432] (mvpbs_lane)
    views                33.1 1501.0   library setup time
    views                      35.7   slack (MET)
    fixed               -61.0 1407.0   library setup time
    fixed                     -58.4   slack (VIOLATED)

and (b1) at FF::

    flat     5.2    0.2  484.7 v u_hub/hold10581/A (HB4xp67_ASAP7_75t_L)
    flat                  3.7  575.0   library hold time
    flat                      -24.4   slack (VIOLATED)
    views    5.9    0.2  491.4 v u_hub/res2_credit (mvpbs_hub)
    views               245.1  490.3   library hold time
    views                        1.1   slack (MET)
    fixed               262.5  507.8   library hold time
    fixed                      -16.3   slack (VIOLATED)

.. list-table:: Slack, ps
   :header-rows: 1

   * - Path or check
     - Flat
     - Views before
     - Views after
   * - Path (a), ``bc_high[176]`` to lane 0, func SS setup
     - -60.4
     - 35.7
     - -58.4
   * - Path (c), ``in_data[77]`` to the hub, func SS setup
     - -40.7
     - 65.1
     - -68.8
   * - Path (b1), ``res2_credit`` to the hub, func FF hold
     - -24.4
     - 1.1
     - -16.3
   * - Path (b2), lane 1 ``rd_data[61]`` to the hub, func FF hold
     - -18.9
     - 10.5
     - -9.9
   * - Worst setup, func SS
     - -60.4
     - 31.7
     - -68.8
   * - Worst hold, func FF
     - -24.4
     - 1.1
     - -16.3
   * - Worst hold, shift FF
     - -25.8
     - 1.1
     - -16.3
   * - Slew violations, func SS
     - 145
     - 2
     - 90

Path (a), where no budget or output arc is involved, now agrees within
2.0 ps. Path (c) is 28.1 ps pessimistic, of which 25.4 ps is the port budget's
reference pin and most of the rest the table's extrapolation past 320 ps. The
hold paths are still 8 to 9 ps optimistic: 6.4 ps of the reference pin for
(b1), the longest-path clock-to-output arc for (b2), and about 2.5 ps in
either from the clock pin's slew, measured on views written with the top's
16.2 ps at the hub's clock pin. The worst setup at SS on views is now the
ingress into the hub rather than the broadcast.

Not done
--------

The fixed views were written for SS and FF only, in scratch sessions from
the sign-off databases, and the top was timed on them in func SS, func FF
and shift FF. TT, shift SS and the whole sign-off command were not run, and
flat timing was run again for func SS and func FF only (shift FF is run
061's figure). A view now takes about 19 minutes for the hub and 8 for the
lane per corner, against half a minute. The port budgets' reference pin,
the clock-to-output arcs' longest-path value at hold, the clock pin's slew
and the output drivers' slew limits (13 of flat timing's slew pins) are not
in the views yet. A first try folded one slew of 320 ps into scalar arcs:
(a) came to -66.3 ps, and such arcs are pessimistic at every pin below that
slew, which is most of them (the median at the top is 71 ps), so tables
were written instead.

Hub wire lengths, the top's pad columns and its control inputs
==============================================================

The hub was built again by make with two changes (run 169), the lane's ECO
stage ran again on the changed ECO script (run 170), and the top was built
by make on the new hub views with M7 routing obstructions over its supply
stacks (runs 172 and 175). Run 171 is a scratch session of the top's stages
up to global route, and runs 174 and 176 are the hub's sign-off runs.

Hub: ECO buffer removal and long broadcast wires
------------------------------------------------

In run 167 the ECO stage's setup repair removed a buffer ahead of
``output3084`` and left that net at 604.6 ps of slew and -40.3 ps. With
``-skip_buffer_removal`` the same stage met setup (run 168), so the option
is now in ``flow/eco.tcl`` for every level.

Run 168 still left five slew pins at SS, all of them port buffer inputs:

::

    Pin                                    Limit    Slew   Slack
    output2158/A                          320.00  330.75  -10.75 (VIOLATED)
    output3174/A                          320.00  327.91   -7.91 (VIOLATED)
    output2163/A                          320.00  324.91   -4.91 (VIOLATED)
    output3145/A                          320.00  323.78   -3.78 (VIOLATED)
    output2155/A                          320.00  320.74   -0.74 (VIOLATED)

Each of those nets had a BUFx16f repeater (``wire8356`` and its
neighbours, from the tree stage's ``repair_design -max_wire_length 150``)
at x = 180 um, driving one port buffer 12 um away and another 148 um away.
The ECO stage's ``repair_design`` was run again on that database in a
scratch session: it reported 14 slew violations, inserted one buffer and
left all five. The hub's tree stage now splits wires at 120 um. There it
found 248 long wires and inserted 322 buffers in 262 nets.

.. list-table::
   :header-rows: 1

   * - Hub
     - Run 167
     - Run 168 (scratch)
     - Run 169
   * - setup at SS after the tree (clk, input, output)
     - +92.6, +9.1, +36.5 ps
     - same database
     - +94.7, +8.9, +36.5 ps
   * - global route, SS setup before repair
     - +17.2 ps
     - same database
     - +18.8 ps
   * - routed, SS setup and slew pins
     - +0.9 ps, 80
     - +0.9 ps, 80
     - -27.4 ps (1 endpoint), 30
   * - after the ECO stage, SS setup
     - -40.3 ps
     - +7.2 ps
     - +11.6 ps
   * - after the ECO stage, hold at FF
     - +7.1 ps
     - +7.2 ps
     - +7.6 ps
   * - after the ECO stage, slew pins at SS and FF
     - 8 and 4
     - 5 and 2
     - 0 and 0

In run 169 the ECO stage's incremental route stopped on DRT-1231 at
``u_body_taps.g_set[1].low_taps[30]_reg/SI``, so the repaired placement was
routed again whole in sessions of its own, with no violation. The stage
took 50.7 minutes.

Hub sign-off (runs 174 and 176)
-------------------------------

``slack``, ``corners`` and ``electrical`` pass. The hub's two slew rows in
``signoff/pending`` had nothing left to fail, so they were removed. Static
IR drop now fails at 0.761% on VDD and 0.805% on VSS, against 0.5% and
against 0.31% in run 084. The drop per row of the voltage report
(``build/signoff/mvpbs_hub/ir/VDD.voltage.csv``) shows where:

.. list-table::
   :header-rows: 1

   * - Rows (y, um)
     - Mean VDD drop
     - Worst VDD drop
   * - 1.4 to 16.5
     - 0.19 to 0.55 mV
     - 0.67 to 1.82 mV
   * - 17.0 to 18.1
     - 0.43 to 0.62 mV
     - 1.03 to 1.90 mV
   * - 18.6 to 20.2
     - 0.94 to 1.96 mV
     - 2.72 to 4.79 mV

The hub's last M6 strap pair lies at y = 16.3 to 16.7 um, and the rows
above it carry the port buffers of the 2,847 pins on the top edge, which
global placement now puts back at their ports (run 169). In run 084 those
buffers were spread along the strip. An M6 strap pair over the top rows is
the planned fix; it changes the hub's pins, so the hub and the top must be
built again, and it was not done here. The two rows are in
``signoff/pending``. Utilization by ``checks/final.tcl`` is 39.18%
against 50%, also listed.

Lane: the ECO stage on the changed script (run 170)
---------------------------------------------------

The change to ``flow/eco.tcl`` runs every level's ECO stage again. The
lane's (5 threads, 54.4 minutes) added the same 3 cells and wrote a
database byte for byte equal to run 133's, so no later lane stage ran. Its
global placement also ran again, on the placement script changed in run
165, and gave a byte-identical database.

Top: M7 over the partitions' stacks
-----------------------------------

Run 160's detailed route ended at 81 violations after 64 passes, all on
seven nets that ran up M7 over the lanes beside the M7 pads of the stacks
from the partitions' M6 pins to M9. The pads are 0.582 x 0.228 um (the M7
enclosure of ``via6_7_2000_288_3_4_98_98``), one every 5.4 um up each
column under an M9 strap. M7 asks 0.072 um from a shape that wide, and
the violations sat 5 to 45 nm from the pads, for example::

    violation type: Metal Spacing
        srcs: net:VSS net:net6957
        bbox = (115.7440, 35.6550) - (115.7890, 35.8830) on Layer M7

The global router counts vertical capacity where a track crosses a gcell
edge, and the short pads seldom reach one, so it took the columns for free
tracks. ``flow/pdn_top.tcl`` now puts a routing obstruction on M7 over each
column, from its lowest pad to its highest and 0.040 um wider on each side
(the wide-metal spacing less the minimum): 241 columns. The router does not
stream obstructions.

In run 171 (the top's stages to global route in a scratch folder, 6
threads, on the hub views of run 127 up to global placement and of run 167
from placement on) the
router's M7 capacity fell from 1,918,977 to 1,651,645, and it ended with no
overflow, as run 160 did.

Top: the control inputs (runs 172 and 175)
------------------------------------------

Run 172, the top by make on the hub of run 169, reached global route with
SS setup -17.3 ps on ``in_valid`` and -8.1 ps on ``in_last``. Their port
buffers stood beside the hub's pins, 114 um below the ports at the notch,
so each port drove the whole M7 drop::

     1   18.0   64.2   37.1 1279.9 ^ in_valid (in)
     1    1.9   12.3   29.2 1309.1 ^ input144/Y (BUFx6f_ASAP7_75t_L)
                12.3    0.4 1309.5 ^ u_hub/in_valid (mvpbs_hub)

Its detailed route was stopped in its first pass. The top now puts its port
buffers back at their ports after global placement, as the hub does. In
run 175 the port drives 3.1 fF and the buffer, upsized to BUFx12f by the
repair, drives the drop::

     1    3.1   17.9    5.7 1248.4 ^ in_valid (in)
     1   18.9   25.1   24.6 1273.0 ^ input144/Y (BUFx12f_ASAP7_75t_L)
                50.2   14.6 1287.6 ^ u_hub/in_valid (mvpbs_hub)
                     -103.9 1284.0   library setup time
                              -3.6   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Top, global route
     - Run 160 (hub of run 127)
     - Run 172 (hub of run 169)
     - Run 175 (port buffers at ports)
   * - overflow
     - 0
     - 0
     - 0
   * - SS setup after repair
     - +12.8 ps
     - -17.3 ps (2 endpoints)
     - -3.6 ps (1 endpoint)
   * - FF hold after repair
     - -9.6 ps
     - +10.1 ps
     - +10.1 ps

The hub's setup arc for ``in_valid`` is 95.9 to 103.9 ps on the new views,
depending on the input slew. Detailed route started on run 175 with this
endpoint open.

Top: detailed route with the pad columns (run 175)
--------------------------------------------------

The router's passes on run 175 (6 threads) read 3,389, 504, 380, 69 and 37
violations, and then 37 through ten more passes. A scratch session of the
same stage on the same global route, stopped after its fifth pass (run
178), wrote the 37 out:

.. list-table::
   :header-rows: 1

   * - Violations
     - Where
   * - 20 M7 spacing, VSS pads and ``net7111``
     - a column over lane 0 at x = 146.4 um, every 5.4 um from y = 150.1
       to 252.9 um: the wire runs 0.021 um outside the column's obstruction,
       0.061 um from the pads
   * - 8 M7 spacing, obstruction and a net
     - wires along eight columns, that of ``net7111`` among them, 0.021 to
       0.069 um from the obstruction (``in_data[136]``, ``in_data[232]`` and
       six internal nets)
   * - 9 shorts on M4, M5 and M6
     - via stacks of three nets into the hub's pins on its left edge
       (x = 8.8 to 9.0 um) that overlap the hub

The router applies M7's wide-metal spacing (0.072 um) to a 0.662 um
obstruction, as to a wide wire, so with the 0.040 um widening a wire must
stand 0.112 um from a pad, where 0.072 um is the rule. Next to the columns
it leaves such wires in place rather than move them. Giving each
obstruction the minimum width as its rule width
(``dbObstruction setEffectiveWidth``, DEF's DESIGNRULEWIDTH) would let the
widening alone keep the pads' spacing. That is the next change, and it has
not been run. The main run went on, and its eighteenth pass read 10
violations (7 M7 spacing, one M4 spacing, one M6 spacing, one M6
end-of-line).

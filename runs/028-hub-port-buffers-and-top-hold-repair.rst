Hub port buffers and the top's hold repair at global route
===========================================================

The lane's rebuild on its own grid moved its signal pins, so the hub and the
top were built again on it. Four causes showed on the way. The hub's
placement left port buffers and its own repair buffers far from the pins
they serve, and its clock gate clones' enables went unbuffered until the
ECO stage. The top's global-route hold repair rerouted after every buffer.
Runs 161, 163, 165 and 167 are make builds of the hub in a separate build
folder, run 160 is the top by make on the hub of run 127, and runs 162, 166
and 168 are scratch sessions of single stages. Each level now runs at a fixed thread count (`flow/flow.mk`: lane 5,
hub 5, top 6), since placement and routing repeat exactly only at the count
they ran at. The lane's global placement and global route, run again by
make at 5 threads on the changed scripts, gave byte-identical databases, so
no later lane stage ran, and the hub's global route of run 127, run again at
8 threads, did the same (run 160).

The top's hold repair at global route
-------------------------------------

In run 126 the global-route stage routed in 4.6 minutes and then spent more
than an hour on hold repair, 84 buffers in all. Run 162 repeated the stage
on run 126's tree with the same scripts (4 threads). The first 30 buffers
went in within 9 seconds; then the repair stalled for minutes at a time.
A stack taken with gdb during the stall showed the repair waiting for the
global router to reroute the nets of each new buffer before the next
timing update::

    grt::FastRouteCore::mazeRouteMSMD
    grt::FastRouteCore::run
    grt::GlobalRouter::findRouting
    grt::GlobalRouter::updateDirtyRoutes
    est::EstimateParasitics::updateParasitics
    rsz::RepairHold::makeHoldDelay

From the stall on, the endpoints were the hub's ingress pins
(``u_hub/in_data[215]`` at the fortieth iteration), whose nets run in the
10.8 um channel above the hub. Why a reroute there takes minutes was not
looked into further.

The stage now lets a level time the nets that hold repair changes on
Steiner estimates, while every other net keeps its global route
(`groute_hold_estimate`, set by the top only). The changed nets are then
routed once, at the end of the incremental route, and the figures are read
again on global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Run 126's tree, global-route stage
     - Hold repair
     - Setup at SS after repair
     - Hold at FF after repair
   * - as committed before (run 162a)
     - stopped after 1.5 hours (run 126), 93 buffers
     - -0.4 ps (run 126)
     - not reached
   * - all repair on estimates (run 162c)
     - 1 minute
     - -22.8 ps (``in_valid``)
     - +10.1 ps
   * - hold repair on estimates (run 162c2, committed)
     - 1 minute
     - -0.4 ps
     - +10.2 ps

With the setup repair on estimates too, ``in_valid`` read -22.8 ps on
global routes against -0.4 ps, so setup repair keeps the global-route
parasitics. A run without resistance-aware layer assignment (run 162b)
routed in 1.7 minutes but left 72 setup endpoints, the worst at -53.4 ps.

The hub's port buffers
----------------------

The hub of run 127 missed setup at SS by 28.2 ps after its ECO stage, on
output ports of the broadcast. The worst path ran from
``u_gather.bc_data[245]_reg`` (x = 157 um) to the strip's right end and back
to its port at x = 81.7 um, because the port's buffer ``output2339`` stood
at x = 394 um. The buffer was there from global placement on; in all, 131
output port buffers were more than 50 um from their ports after global
placement, the worst 340 um.

`flow/global_place.tcl` now puts every port buffer back at its port after
global placement where a level asks for it (`port_buffers_at_ports`, set
by the hub), and placement legalizes it there. In run 161 no output port
buffer was more than 50 um from its port after placement.

Run 161's remaining misses came from the placer's own repair buffers. Its
timing-driven placement keeps the buffers of the repair that it runs at its
first timing-driven iteration, at an overflow of 0.63, while the cells are
still far from their final places::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 179, overflow: 0.633, keep resizer changes at: 1, HPWL: 194846941

Bit 244 of the broadcast drives four port copies, at x = 62 to 340 um. The
tree kept from that repair sends the branch to ``lane_bc_low[500]`` (x = 62.6
um) through ``place7357`` at x = 341.8 um, and the routed path missed by
28.4 ps. Keeping none of the placer's repairs (run 163,
`keep_resize_below_overflow` 0) left placement 275 ps short on the body
terms' high-fanout weights, and after the ECO stage 48 endpoints and 81
slew pins at SS missed. Keeping only the second repair, at an overflow of
0.19 (run 165, threshold 0.3), gave the best placement of the three.

.. list-table:: Hub setup at SS (ps) by stage
   :header-rows: 1

   * - Run
     - Placement (clk / input / output)
     - Tree (clk / input / output)
     - Global route, before and after repair
     - Routed
     - After the ECO stage
   * - 127, as before
     - 59.7 / -4.6 / -79.6
     -
     - -134.9, -1.8
     - -78.2 (115 endpoints), 1,237 slew/cap pins
     - -28.2 (12), 7 slew/cap pins at SS, 7 at FF
   * - 161, port buffers at their ports
     - 59.7 / -5.2 / -4.3
     - 24.2 / -12.3 / 13.1
     - -111.0, +5.4
     - -56.1 (81), 1,162
     - -28.4 (4), 2 at SS, 1 at FF
   * - 163, no placer repair kept
     - -275.0 / 62.7 / 25.4
     - -3.2 / 13.9 / 10.3
     - -206.2, -0.8
     - -113.2 (127), 1,162
     - -22.5 (48), 81 at SS, 106 at FF
   * - 165, second placer repair kept
     - 120.0 / 41.6 / 8.0
     - 78.7 / 16.2 / 18.3
     - -29.1, +5.2
     - -64.2 (79), 1,045
     - -18.9 (1), 3 at SS, 2 at FF
   * - 166, clone enables buffered (scratch)
     - as 165
     - 92.6 / 9.1 / 36.5
     - +17.2, +17.2
     -
     -
   * - 167, as committed (make)
     - 120.0 / 41.6 / 8.0
     - 92.6 / 9.1 / 36.5
     - +17.2, +17.2
     - +0.9 (0), 80
     - -40.3 (1), 8 at SS, 4 at FF
   * - 168, run 167's ECO stage without buffer removal (scratch)
     -
     -
     -
     -
     - +7.2 (0), 5 at SS, 2 at FF

Run 161 routed clean in 21.8 minutes on 5 threads (7,340 violations after
the first pass, then 968, 542, 9, 6, 6 and 0). Its ECO stage added 116
cells and resized 24; its incremental route stopped on DRT-1231 at
``u_ingress.lane_wr_data[78]_reg/SI`` and the stage routed the placement
again whole, 41.7 minutes in all. Both slew pins left at SS are port buffer
inputs (``output3093/A`` at 329.9 ps, ``output3100/A`` at 325.3 ps, against
320 ps).

Run 165's ECO stage added 185 cells and resized 22, and its incremental
route finished with no violation in 21.1 minutes, without DRT-1231. The one
endpoint left at SS is 18.9 ps short. Runs 163 and 165 were stopped before
their views, since a later change replaced them.

The clock gate clones' enables
------------------------------

In every build the routed hub read 60 to 110 ps worse at SS than its global
route after repair, with about a thousand slew or capacitance pins. Run
165's worst routed path is the enable of a clock gate clone, driven through
single-drive cells::

      Cap   Slew  Delay   Time   Description
     27.7  273.6  157.6  572.6 v u_body_taps.write_set_reg/QN (SDFHx1_ASAP7_75t_L)
     29.5  421.2  225.2  797.8 ^ _16555_/Y (INVx1_ASAP7_75t_L)
     57.3  604.7  420.7 1218.5 v _16575_/Y (NOR2x1_ASAP7_75t_L)
                             -64.2   slack (VIOLATED)

The hub's own tree (``build_clock_tree`` in `flow/mvpbs_hub.tcl`) clones
each clock gate at its leaves and connects every clone to the gate's
enable and test-enable nets, which then run along the strip. Nothing
repaired those nets before the ECO stage. After the tree, run 165 had 981
slew or capacitance pins, the test enables of the ingress gate's clones at
4.1 ns::

    u_ingress.u_data_gate.u_icg_37/SE     320.00 4097.37 -3777.37 (VIOLATED)

The tree now ends with a design repair on placement estimates, as
placement runs it. On run 165's placement (scratch run 166, 3 threads) it
buffered 27 nets with 76 buffers and resized 5 cells. The pins over their
limit fell from 981 to 10 after the tree and from 996 to 39 at global
route, where setup at SS read +17.2 ps before repair against -29.1 ps.

Run 167 built the hub on this flow by make and gave the same figures at
the tree and at global route. Routed, it met setup at SS (+0.9 ps) with 80
slew or capacitance pins, and missed hold at FF by 0.8 ps at one endpoint.
Its ECO stage then made setup worse. At a 5 ps margin the setup repair
removed a buffer ahead of ``output3084`` (``lane_bc_low[916]``), which read
+8.4 ps on Steiner estimates and -40.3 ps on the extraction, with 604.6 ps
of slew at the port buffer's input::

     2   47.2  116.7   75.6  632.7 v place7826/Y (BUFx3_ASAP7_75t_L)
     1   10.3   65.5  309.5  942.2 v output3084/Y (BUFx2_ASAP7_75t_L)
                               -40.3   slack (VIOLATED)

Run 168 repeated the stage in a scratch copy with ``-skip_buffer_removal``
on the setup repair: setup +7.2 ps at SS, hold +8.8 ps at SS and +7.2 ps at
FF, and 5 slew or capacitance pins at SS and 2 at FF. That option is not
yet in `flow/eco.tcl`, which every level's ECO stage runs.

The top on run 127's hub
------------------------

Run 160 built the top by make (6 threads) on the lane of run 133 and the
hub of run 127, to try the new global-route stage and to route the top on
its new grid. Placement read setup +55.6 ps (clk) and +55.2 ps (input) at
SS. At global route (4.5 minutes, no overflow) setup at SS was +12.8 ps
and hold at FF -17.4 ps before repair. The repair put in 194 hold buffers and left one hold endpoint at FF, ``in_valid`` into the
hub at -9.6 ps, against the view's 199 ps hold arc on that pin.

Its detailed route fell from 2,922 violations after the first pass to 653,
536 and 159, then crept from 148 to 121 over the next 35 passes, all on M7
(100 shorts and 40 spacing violations after the eighteenth pass). It ended
after 64 passes and 5 hours 16 minutes (6 threads) at 81 violations, 50 spacing and 31
shorts. Every one lies on seven nets that run upright on M7 over the lanes
(``fac_data[59]``, ``[65]``, ``[94]`` and ``[100]``, and three buffered
nets), beside the top grid's stacks onto the partitions' M6 straps::

    violation type: Metal Spacing
        srcs: net:VSS net:net6957
        bbox = (115.7440, 84.2550) - (115.7890, 84.4830) on Layer M7

The VSS stack there stands at x = 116.08 um every 5.4 um, and its M7 pad
(``via7_8``, 0.348 x 0.228 um, at y = 84.369 um) is the other shape of that
marker. The shorts on M6 are the same nets dropping into a lane's
obstruction beside such a pad. The global route counts M7 over the lanes as
free apart from the straps, so these columns of pads need a routing
blockage, or pads on the M7 tracks, before the top routes clean. The ECO
stage of run 160 started on this database when the session's results were
committed.

Not done
--------

- The hub has no sign-off run on any of these builds, and the top has not
  been built on them. Run 167's ECO stage needs the setup repair without
  buffer removal (run 168), and 5 slew pins at SS remain there.
- Run 160's 81 M7 violations are located but not fixed, and its ECO
  stage, final database and sign-off are not done.

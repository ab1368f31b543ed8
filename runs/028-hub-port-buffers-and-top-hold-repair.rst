Hub port buffers and the top's hold repair at global route
===========================================================

The lane's rebuild on its own grid moved its signal pins, so the hub and the
top were built again on it. Three causes showed on the way: the hub's
placement leaves port buffers and its own repair buffers far from the pins
they serve, and the top's global-route hold repair reroutes after every
buffer. Runs 161, 163 and 165 are make builds of the hub in a separate
build folder, run 160 is the top by make on the hub of run 127, and run 162
is a set of scratch sessions of the top's global-route stage on run 126's
tree. Each level now runs at a fixed thread count (`flow/flow.mk`: lane 5,
hub 5, top 6), since placement and routing repeat exactly only at the count
they ran at. The lane's global placement and global route, run again by
make at 5 threads on the changed scripts, gave byte-identical databases, so
no later lane stage ran (run 160).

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

.. list-table::
   :header-rows: 1

   * - Hub (SS setup, ps)
     - Run 127 (as before)
     - Run 161 (port buffers)
     - Run 163 (no placer repair kept)
     - Run 165 (second repair kept)
   * - Placement: clk / input / output
     - 59.7 / -4.6 / -79.6
     - 59.7 / -5.2 / -4.3
     - -275.0 / 62.7 / 25.4
     - 120.0 / 41.6 / 8.0
   * - Tree: clk / input / output
     -
     - 24.2 / -12.3 / 13.1
     - -3.2 / 13.9 / 10.3
     -
   * - Global route, before and after repair
     -
     - -111.0, +5.4
     - -206.2, -0.8
     -
   * - Routed, before the ECO stage
     - -78.2 (115 endpoints), 1,237 slew/cap pins
     - -56.1 (81), 1,162
     - -113.2 (127), 1,162
     -
   * - After the ECO stage
     - -28.2 (12), 7 slew/cap pins at SS, 7 at FF
     - -28.4 (4), 2 at SS, 1 at FF
     - -22.5 (48), 81 at SS, 106 at FF
     -

Run 161 routed clean in 21.8 minutes on 5 threads (7,340 violations after
the first pass, then 968, 542, 9, 6, 6 and 0). Its ECO stage added 116
cells and resized 24; its incremental route stopped on DRT-1231 at
``u_ingress.lane_wr_data[78]_reg/SI`` and the stage routed the placement
again whole, 41.7 minutes in all. Both slew pins left at SS are port buffer
inputs (``output3093/A`` at 329.9 ps, ``output3100/A`` at 325.3 ps, against
320 ps).

Run 163's database was not kept; its views were stopped. Run 165 is the
hub's build as committed.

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
(100 shorts and 40 spacing violations after the eighteenth pass).

Not done
--------

- The hub's sign-off on runs 161 and 165 and the top on either hub.
- Why the hub's routed setup reads 60 to 110 ps worse than its global
  route after repair is not known; its ECO stage's one round takes most of
  it back.

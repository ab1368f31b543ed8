Ingress tracks, the hub's third setup attempt and the partitions' clock feeds
=============================================================================

Runs 196 to 208. The top's ingress ports moved to the notch's horizontal
edge (run 196), then onto M7 tracks free of the grid's strips (run 201),
which routed clean. The bumps moved inside the die (run 197). The lane's and
the hub's GDS files, streamed again with fixed dates, got runs of their own
(runs 198 and 199). The hub's setup miss had its third attempt (runs 200 and
202). The top's clock tree now feeds each partition's clock pin by a chain
of cells of its own (runs 204 to 208).

Ingress on the notch's horizontal edge (runs 196 and 201)
----------------------------------------------------------

Run 196 (``make views-mvpbs`` at d1a9e65, 6 threads) put ingress words 0 and
1 on the notch's horizontal edge beside its corner, in the order of their
hub pins. Placement read +29.8 ps at the input group; the global route had
no overflow, SS setup -14.8 ps (``res3_credit`` and ``in_valid`` only) and
FF hold -10.3 ps (``in_first``). The detailed route stopped on DRT-0255 at
``in_data[10]`` and ``in_data[118]``, beside the notch's corner: the ports of
words 0 and 1 took every M7 track, 22 nm off the track grid, and 36 of them
lay on a track that the grid's strips block further down, so they had to
turn onto M6 in the 0.88 um between the lanes and the notch.

``place_io`` in ``flow/mvpbs.tcl`` now snaps the corner clamp to the M7 grid
and gives each ingress port a track that runs free of the strips (M7
obstructions between the hub's top and the notch) down to the hub, with a
free track on each side. Words 0 and 1 lie at x 160.128 to 180.608 um, at
least 128 nm apart.

Run 201 (``make views-mvpbs`` with that change, committed as 3164eb4 with
the same content, 6 threads):

- detailed route: 2677, 528, 351, 15, 1, 1, 0 violations, no DRT-0255;
- before the ECO stage: SS setup +3.9 ps, SS hold -10.9 ps (2 endpoints),
  FF hold -39.9 ps (122 endpoints, ``u_hub/in_first`` the worst), 82 slew
  pins at SS;
- ECO stage: 194 cells added, 2 resized, 390 nets rerouted. The hold repair
  left ``in_first`` at -39.9 ps (RSZ-0064), and the stage's own delay cells
  (HB2xp67) went onto ``in_valid``, ``in_first`` and ``in_last``. They cost
  95, 120 and 83 ps at SS, so setup fell to -44.7 ps on ``in_valid``, whose
  setup at SS had been +50.2 ps. The route kept one M6 short through 60
  passes: ``u_factor_store.fetched[17]``, a wire's end under a via up to M7
  that the router placed 0.28 um inside lane 0's M6 obstruction, at its left
  edge (34.07, 180.30 um);
- final: SS -44.7 ps (``in_valid`` into the hub), FF hold -9.4 ps
  (``in_data[119]``), 4 slew pins at SS up to 0.362 ns (``place4741/A``).

Sign-off of run 201 (run 203, scratch)
--------------------------------------

Run 203 was ``signoff run signoff/mvpbs.toml -j 9`` without ``--record`` in
a worktree at 3164eb4 with a copy of the build folder, so its lock check was
not applicable and its levels check did not see the partitions' runs. Its
verdict was SIGNOFF FAIL, 23 checks passed:

- ir: VSS passes, so the pending row ``mvpbs:ir:drop/VSS`` had nothing
  under it. This confirms the bump columns of dbe02fa, which scratch run 197
  had measured on run 190's layout (VSS 2.10%, 13.2 mV against 3.13%).
- routing: the one M6 short of the ECO stage (``rules/Short/M6``).
- electrical: slew at SS on 4 pins up to 0.3623 ns (``place4741/A``,
  ``u_lane1/bc_data[404]``); ``port_buffers`` on the 588 listed result ports.
- slack: setup at SS -44.7 ps (``in_valid`` into the hub, 3 endpoints); hold
  at FF -2.8 ps (``in_data[119]``, 2 endpoints) in both modes.
- lvs, drc and the rest passed; record failed on the changed figures, as a
  run without ``--record`` does.

The hub's setup, third attempt (runs 200 and 202)
-------------------------------------------------

The hub's one listed miss is ``in_valid`` into the ingress data gate's
clones (-11.8 ps at sign-off, run 191). Its enable runs from the input
buffer at x 151 um through an inverter and a NOR gate at x 214 to 224 um and
six wire buffers to x 371 um, mostly on M2 and M3. The third attempt gave
the hub's five most critical nets their layers by resistance (``set
critical_nets 5`` in ``flow/mvpbs_hub.tcl``).

- Run 200 (scratch global route): SS -2.3 ps and FF hold +8.9 ps before the
  repair, +15.4 ps and +2.6 ps after it, against -11.9 ps and -0.8 ps in run
  187.
- Run 202 (scratch ``make views-mvpbs_hub``, 5 threads, worktree on
  d1a9e65): detailed route 11670, 3299, 2289, 146, 18, 9, 9, 3, 0; routed SS
  -13.9 ps (8 endpoints) with 143 slew pins; after the ECO stage SS -10.5 ps
  (8 endpoints, ``in_valid`` to ``u_icg_42``), FF hold +5.0 ps, no slew pin.
  The global route's gain did not survive the detailed route.
- Its view is worse for the top: the ``in_valid`` setup arc at SS reaches
  159.4 ps against 146.7 ps in run 187's view (the largest value in each
  table). The change was not committed, and the hub stays at run 187. After
  the buffer trees on the clones' enables (scratch run 188) and the port
  budgets counted as sign-off counts them (scratch run 192, ``runs/031``),
  this is the third attempt aimed at this path. The pending row keeps the
  best sign-off figure, -11.8 ps (run 191).

Runs of the partitions' own on their GDS (runs 198 and 199)
-----------------------------------------------------------

- Run 198: ``signoff run signoff/mvpbs_lane.toml -j 4 --record`` on the lane's
  GDS streamed again with fixed dates: SIGNOFF PASS, 27 checks passed, setup
  +13.47 ps, hold +2.0 ps. The pending row ``mvpbs:levels:mvpbs_lane`` is
  removed.
- Run 199: ``signoff run signoff/mvpbs_hub.toml -j 4 --record`` on the hub's
  GDS of run 187: SIGNOFF OPEN, 25 checks passed, open only on the listed
  setup miss (-11.8 ps). The top's levels check stays open on the hub.

The partitions' clock feeds (runs 204 to 208)
---------------------------------------------

Run 201's clock path to the hub's pin, read in a scratch session on its
final database and extraction:

- the hub's pin, at the hub's lower left corner (8.74, 4.04 um), hung on a
  leaf buffer at (133.8, 27.0 um);
- its feed ran from the tree's root at (29.1, 142.6 um) up to (29.1, 177.7),
  down to (98.6, 32.1) through two wire buffers, right to the leaf, back to
  (85.2, 32.1) and then to the pin: about 450 um, with 129.5 ps of slew at
  ``wire6461/A`` and about 90 ps of wire delay at SS;
- wire delay is the same at SS and FF, while the top's own registers sit
  behind a chain of 21 BUFx24 delay buffers. With the two aligned at SS
  (``align_partitions``), the hub's pin arrived at 477.0 ps at SS and 314.3
  ps at FF. With the view's clock tree paths (310 to 377 ps at SS, 209 to 257
  ps at FF), the hub's registers came 40 ps after the top's mean at FF (507.4
  ps). The hub's control inputs then needed about 40 ps of hold delay at FF
  that their setup at SS could not give.

``partition_clock_feeds`` in ``flow/mvpbs.tcl`` now gives each partition's
clock pin a chain of BUFx12 of its own from the clock port's buffer, along
the left margin and the channel beside the pin's edge. The chain is trimmed
at its pin end to within half a stage of the alignment; the hub's ends at or
after it, since its control inputs from the top's ports have the top's worst
setup. The CTS stage was run by hand on run 201's placement:

.. list-table::
   :header-rows: 1

   * - Run
     - Feed
     - hub pin SS / FF (ps)
     - lanes' pins FF (ps)
     - input setup SS
     - clk setup SS
   * - 204
     - the builder's leaves (as run 201)
     - 477.0 / 314.3
     - 350.1 to 370.6
     - -33.8
     - +6.2
   * - 205
     - chains, not trimmed
     - 471.0 / 282.0
     - 338.5 to 361.6
     - -52.2
     - +19.2
   * - 206
     - chains, trimmed to the nearest stage
     - 471.0 / 282.0
     - 336.8 to 340.7
     - -52.2
     - +19.2
   * - 207
     - chains, the hub's at or after its alignment
     - 492.9 / 295.3
     - 336.8 to 340.7
     - -31.2
     - +18.6

In run 205 lane 3's chain of 19 came out 31.8 ps late and the hub's 8.9 ps
early, which cost ``in_valid`` 13 ps at SS; hence the trimming. Run 207 was
taken into the flow.

Lane 0's M6 margin
------------------

A partition's M6 obstruction stops 1.08 um inside the lane's left and right
edges. The router left an M6 short in that margin at lane 0's left edge in
the ECO stage of run 181 (``net9040``) and again in run 201. ``margin_strips``
in ``flow/mvpbs.tcl`` puts an M6 routing obstruction over each left or right
margin without signal pins after the supply grid (9 strips: four lanes on
both sides and the hub's right edge). A scratch floorplan showed no supply
shape on M6 inside the strips.

The top built by make on both changes (run 208)
-----------------------------------------------

``make views-mvpbs`` at 93c4567 (6 threads) ran every stage from the
floorplan (FLW-0138: 9 margin strips):

- tree: FLW-0137 feeds of 17 (hub) and 17 to 20 (lanes) buffers over 103 to
  378 um; the hub's pin at 492.9 ps at SS and 295.3 ps at FF, the lanes' at
  557.3 to 566.9 ps and 336.8 to 340.7 ps; 1,424 hold buffers, against 880
  in run 201. The top's own tree came out with 294 ps of skew at SS (702.6
  to 996.3 ps) against 184 ps in run 201: ``u_sequencer.fac_data[78]_reg``
  sits on a branch through ``max_length6477``, ``clkbuf_3_3_0_clk_regs``
  and ``wire6475``, whose long wires the builder repaired with buffers;
- global route: no overflow; SS setup +4.8 ps, SS hold -16.7 ps
  (``in_valid``), FF hold -14.1 ps after the repair;
- detailed route: 2868, 559, 464, 24, 1, 1, 0;
- routed, before the ECO stage: SS -40.6 ps (13 endpoints), FF hold -14.0 ps
  (25 endpoints), 52 slew pins at SS;
- ECO stage: 95 cells added, 15 resized, 216 nets rerouted, 0 router
  violations; no delay cell of the stage's own was needed;
- final: SS setup -12.1 ps (clk group, 3 endpoints), input group +9.4 ps
  (``in_valid``, -44.7 ps in run 201), FF hold -10.2 ps (``in_first`` in the
  flow's session), no slew pin.

Sign-off of run 208 (run 210)
-----------------------------

``signoff run signoff/mvpbs.toml -j 9 --record`` at 93c4567:

- electrical: slew passes at every corner, so the two top slew rows had
  nothing under them and are removed; ``port_buffers`` fails on the 588
  listed result ports.
- slack: setup at SS -12.1 ps, ``u_sequencer.fac_data[29]_reg`` to
  ``u_lane3/fac_data[29]``, 3 endpoints, 23.7 ps in all. The launching
  register's clock arrives at 1007.9 ps (``clkbuf_3_3_0_clk_regs`` 100.6
  ps, ``wire6475`` 56.6 ps) while lane 3's pin, at the end of its feed of
  17, arrives at 531.2 ps; the data runs through four placement buffers to
  lane 3. Hold at FF -3.9 ps in both modes,
  ``u_factor_store.fetch_table[0]_reg`` to ``issue_table[0]_reg``, 2
  endpoints. The hub's inputs pass.
- ir: VDD 1.60% (10.1 mV), VSS 2.37% (14.9 mV) against 2.5%, so the VSS row
  had nothing under it and is removed.
- routing and lvs pass.

Flat timing on run 208 (run 213)
--------------------------------

``make flat-timing`` with the sign-off extractions of runs 210 (top), 198
(lane) and 199 (hub):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Worst path
   * - func SS
     - -27.2
     - +26.7
     - ``in_valid`` to the hub's ``u_icg_42`` and its neighbours
   * - func FF
     - +193.1
     - -3.9
     - the factor store path above; lane 1's read data into the hub's
       gather -1.0 ps
   * - shift SS
     - +6389.0
     - +30.7
     - passes
   * - shift FF
     - +6597.8
     - -3.9
     - the factor store path

Run 061 read -60.4 ps, -24.4 ps and -25.8 ps. On run 201 (scratch run 209)
flat timing read -95.9 ps on ``in_valid`` against -44.7 ps in the views.
Side by side on that path, the hub's part agrees: the view's setup arc is
105.3 ps, and the flat path's data delay inside the hub (364.7 ps) less its
clock gate's clock arrival after the pin (303.4 ps) plus the gate's setup
(42.2 ps) is 103.5 ps. The other 52.9 ps is the port budget's reference
register: ``at_mean_arrival`` picks it among the registers that the session
holds, at 872.2 ps at SS in the flat design with every level's registers,
and at 819.3 ps in the top's own session. The views and the budgets agree;
the flat check counts the same budget from a later register.

Run 210 ended with SIGNOFF FAIL, 25 checks passed: DRC passed (3 of 3, the
deck on 236 of the die's 1,176 windows), the levels check passed the lane
(run 198) and stayed open on the hub (run 199), and the failures were the
three pending rows with nothing under them and the listed ``port_buffers``.
Its power figure, 189.3 mW against 11.5 mW in run 195, now counts each
partition's own run (4 x 41.19 mW for the lanes, 13.02 mW for the hub).
With those rows removed, run 215 (``--only electrical,slack,ir``, its own
``--out``) read electrical OPEN, slack OPEN and ir PASS.

Own checks on run 208 (run 214): ``make scan-mvpbs xprop-mvpbs
checks-mvpbs`` passes: 13 chains with 18,497 of 18,497 flops in 6,972 shift
cycles, 606 enables known after reset, channels 8.64 to 10.80 um, the notch
empty, 8 registers of latency; the clk tree's skew reads 329.8 ps at SS and
229.9 ps at FF, for which the specification sets no limit.

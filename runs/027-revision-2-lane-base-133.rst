Revision 2's lane on the base of run 133
========================================

The lane's base is now run 133, built by make on the lane's own supply grid
(``flow/pdn_lane.tcl``) and signed off whole as run 135. Revision 2 was
built on it by make in a build folder of its own, into which the base's
folder had been copied with ``cp -a``. Every hash of the base's stages was
computed again and matched, and the first lines of the build's log name
only the revision's links and stage, so no base stage ran. The builds were
``make views-rev2-mvpbs_lane gds-rev2-mvpbs_lane THREADS=4``. These are
runs 150 to 158.

Repair stage
------------

Cause
~~~~~

``flow/eco.tcl`` sets the placement parasitics source, so that the nets
that its repair changes are timed on Steiner estimates. ``repair_timing``
overrides that choice. Its Tcl body, as the installed OpenROAD prints it,
holds::

    if { [design_is_routed] } {
      est::set_parasitics_src "detailed_routing"
    }

With that source the resizer builds a net's buffered tree from the global
router's routes (``rsz::Resizer::makeBufferedNetGroute``). A session that
has neither run the global router nor loaded its guides holds no net in
the router, and ``grt::GlobalRouter::getPinGridPositions`` then stops the
tool with signal 11. In the base's repair stages ``repair_design`` put in
buffers whose new nets have no wires yet (three in run 133), so the design
did not count as routed and the repair kept its Steiner estimates. On
revision 2's stage output of run 140, ``repair_design`` found one slew
violation and added no cell, every net still had wires, and the first
setup move crashed.

The database is not the difference. Run 150 took the base's own
``5_2_route.odb`` of run 133, written by ``flow/route_detail.tcl``, with
its extraction and the repair stage's commands, without ``repair_design``
(so that every net kept its wires, as on the revision's stage output) and
with a setup margin of 30 ps::

    probe: design_is_routed 1 guides 318659
    [INFO RSZ-0094] Found 14 endpoints with setup violations.
    Signal 11 received
     2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*) in /usr/local/bin/openroad.bin

Run 151 repeated the repair stage's commands on run 140's database and
extraction (margin 5 ps, six endpoints at SS), in scratch sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Outcome
   * - the commands as they are
     - signal 11 in the first setup move, as in run 141
   * - one two-pin net's wire removed ahead of ``repair_timing``, so that
       ``design_is_routed`` is 0
     - finished: 1 buffer removed, 1 pin swap, +6.8 ps at ``scan_out[0]``
   * - the database's guides loaded first (``grt::have_routes``)
     - finished, with the same moves
   * - every net routed globally ahead of ``repair_timing``
       (``eco/rev2/repair.tcl``)
     - finished: 1 buffer to split loads, 1 upsized cell, 1 pin swap,
       +6.8 ps; the hold repair then added 3 hold buffers, hold +5.1 ps

Slacks after a repair are the resizer's own, on estimates for the nets it
touched.

Fix
~~~

Make now runs the revision's repair through ``eco/rev2/repair.tcl``. It
puts an execution trace on ``repair_timing`` that routes every net
globally, with the flow's layers and adjustments, whenever the database
counts as routed, and then sources ``flow/eco.tcl`` unchanged. A global
route was chosen over loading the stored guides because a second repair
round would find the router holding only the nets that ``flow/eco.tcl``'s
own global route of the touched nets left in it. No file in ``flow/`` was
changed, so no base stage runs again.

Run 155 tried the fix on the revision's stage output of run 152 (below),
with its extraction and a setup margin of 30 ps. Without the trace the
first move crashed as before (10 endpoints). With it the setup repair
upsized 7 cells, to +32.2 ps against the margin on its estimates, and the
hold repair added 2 hold buffers::

    [INFO FLW-0240] every net has wires: global route ahead of repair_timing -setup
    [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 2 hold buffers.

The make builds did not reach the trace: the stage outputs of runs 152 and
156 have no violation at either corner, so ``flow/eco.tcl`` passed each
database on unchanged. The crash inside the installed OpenROAD was not traced further
than its stack. ``flow/eco.tcl`` still carries the same hazard for every
base level: a repair whose ``repair_design`` leaves every net routed and
that meets a setup violation stops in the same way.

Scan output behind a removed chain end
--------------------------------------

``remove_flop`` (``eco/rev2/edit.tcl``) closes a chain over a removed
flip-flop by hanging its QN loads on its SI net. On run 112's base, chain
1 ended at ``res_data[29]_reg``, whose SI pin sits behind the hold buffer
``hold4061``, and the port buffer of ``scan_out[1]`` took that buffer's
135.8 ps on a path that is timed in functional mode (-34.4 ps at SS in
run 140). The hold buffer serves the shift path between two flip-flops.
At the port, hold is set by the port's own minimum output delay.

Where the removed flip-flop's QN reaches a port directly or through a
buffer, the edit now steps back over the hold buffers that drive its SI
pin alone, connects the scan output ahead of them and removes them with
the flip-flop. On run 112's base the edit alone (scratch, run 151) removed
``hold4061`` and hung ``output_scan_out_1`` on ``broadcast_e3[460]_reg``'s
net, 193 cells removed in all. That database was not routed or timed.

On run 133's base, chain 1 ends at ``res_data[41]_reg``, whose SI pin is
on ``broadcast_e3[454]_reg``'s own QN net with no hold buffer, so nothing
more is removed there. The scan output now hangs on that net, as the
base's chain ends hang on their last flip-flop's net
(``flow/global_place.tcl``), about 30 um from that flip-flop's other loads.
``scan_out[1]`` has 108.9 ps at SS (117.3 ps in the base). A hold buffer
removed in this way adds to the removed cells only, which
``checks/eco_cells.py`` does not hold to the 300 of the specification.

Stage
-----

The stage (run 152) added 166 cells and removed 192, and removed one net
left with its driver alone. The mark's flip-flops joined
``clknet_leaf_regs_13`` (two), ``_14``, ``_20`` (two) and ``_16`` (two).
The incremental route of 4,393 nets (4,022 of them beside a new cell) did
not stop on DRT-1231 this time, so the placement was not routed again
whole. Its global route ended without overflow, and the detailed route
went from 4,187 violations after the first pass to 336, 177, 20, 1, 1
and 0::

    166 cells added, 192 removed, 4393 nets routed, 0 router violations
    run time 59.0 min

The repair stage (run 153) read the stage's output on its own extraction
and found nothing to repair::

    SS: setup WNS 17.8 ps (0 endpoints), hold WNS 18.8 ps (0 endpoints), 0 slew/cap pins
    FF: setup WNS 145.9 ps (0 endpoints), hold WNS 3.6 ps (0 endpoints), 0 slew/cap pins
    no violation at either corner: database passed on unchanged

The final stage, the GDS and the three Liberty views followed, and
``make eco-cells-mvpbs_lane`` passed::

    check eco_cells mvpbs_lane: PASS 166 cells added, moved or resized against 300 (166 added, 0 moved, 0 resized); 192 removed; 34232 cells in the base, fill, decap and taps aside

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 140 (base of run 112)
     - Run 153 (base of run 133)
   * - Setup at SS, whole lane
     - -34.4 ps (``scan_out[1]``)
     - 17.8 ps (``g_tree[1].sum_e5[57]``)
   * - ``scan_out[1]`` at SS
     - -34.4 ps
     - 108.9 ps
   * - Hold at FF, whole lane
     - -0.2 ps (``wr_addr[0]``)
     - 3.6 ps (``times3_e4[281]_reg/SI``)
   * - Slew and capacitance pins, SS and FF
     - 21 and 28
     - 0 and 0

The final stage read 17.8 ps and 18.8 ps at SS and 146.5 ps and 4.6 ps at
FF. ``make eco-rev2-timing-mvpbs_lane`` gave, on the final databases with
their own parasitics:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Base (run 133), SS setup
     - Base, FF hold
     - Revision (run 153), SS setup
     - Revision, FF hold
   * - ``res_data*_reg/D``
     - 226.9 ps (``res_data[57]``)
     - 10.6 ps (``res_data[64]``)
     - 49.5 ps (``res_data[61]``)
     - 52.2 ps (``res_data[127]``)
   * - ``origin_*_reg/D``
     -
     -
     - 72.4 ps (``origin_request_reg``)
     - 23.1 ps (``origin_delay[0]``)
   * - whole lane
     - 13.5 ps
     - 2.0 ps
     - 17.8 ps
     - 3.6 ps

Sign-off
--------

``signoff run signoff/rev2/mvpbs_lane.toml -j 4`` on run 153's databases
(run 154) failed on two checks::

    FAIL  electrical   12 of 13 items passed, 268 s
            fail port_buffers: 8 ports meet logic with no buffer or pad between: rd_addr[0], rd_addr[1], rd_addr[2], rd_addr[3], rd_addr[4] and 3 more
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mvpbs_lane-rev2: run once with --record, and commit it
    SIGNOFF FAIL mvpbs_lane-rev2 (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, grid, placement, size, structure, design, lvs, parasitics,
       corners, macros, rtl, coverage, crossings, routing, exceptions,
       clocks, constrained, sdc, power, gatesim
     - pass
   * - frozen
     - pass: ports, pins, pin order, outline and clock tree unchanged
   * - goals
     - pass: ``eco_cells`` 166 against 300
   * - slack
     - pass: setup 17.0 ps at SS (``wr_addr[6]``), hold 3.6 ps at FF
   * - bench
     - pass: 9 of 9, 1,024 cycles per accumulator
   * - equiv
     - pass
   * - ir
     - pass: VDD 0.246%, VSS 0.294% against 0.5%
   * - drc
     - pass: no marker outside the stock blocks' 13 rules
   * - mutants
     - pass: 28 of 30, control 16 of 20
   * - electrical
     - fail: 8 ``rd_addr`` ports meet the mark's decode with no buffer
   * - record
     - error: no recorded figures for ``mvpbs_lane-rev2``

The decode of the a'[0] mark takes ``rd_addr`` at its ports, ahead of the
ports' own input and hold buffers, because the buffered path missed setup
at SS by 136 ps (run 093). Its NOR2 gates therefore sit on the port nets.
The lane's edit now gives each ``rd_addr`` port a BUFx2 of its own ahead
of the decode, 8 cells more (174 added in a scratch edit on run 133's
base). At SS the origin path had 72.4 ps to spend.

Rebuild with the port buffers
-----------------------------

The same make build ran again with the new edit (run 156), and again no
base stage ran. The stage added 174 cells and removed 192, and routed
4,478 nets (4,099 beside a new cell) in five passes (4,320, 362, 210, 3
and 0 violations) in 68.3 minutes, without DRT-1231. The repair stage
again found nothing to repair and passed the database on::

    SS: setup WNS 18.1 ps (0 endpoints), hold WNS 18.8 ps (0 endpoints), 0 slew/cap pins
    FF: setup WNS 145.5 ps (0 endpoints), hold WNS 4.1 ps (0 endpoints), 0 slew/cap pins

Run 157 took the count and the endpoints on the final database::

    check eco_cells mvpbs_lane: PASS 174 cells added, moved or resized against 300 (174 added, 0 moved, 0 resized); 192 removed; 34232 cells in the base, fill, decap and taps aside

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Run 153, SS setup
     - Run 153, FF hold
     - Run 157, SS setup
     - Run 157, FF hold
   * - ``res_data*_reg/D``
     - 49.5 ps
     - 52.2 ps
     - 47.0 ps (``res_data[61]``)
     - 53.6 ps (``res_data[127]``)
   * - ``origin_*_reg/D``
     - 72.4 ps
     - 23.1 ps
     - 52.6 ps (``origin_request_reg``)
     - 23.2 ps (``origin_delay[0]``)
   * - whole lane
     - 17.8 ps
     - 3.6 ps
     - 18.1 ps
     - 4.1 ps

The port buffers cost the origin path 19.8 ps at SS. The final stage read
18.1 ps and 18.8 ps at SS and 146.2 ps and 4.6 ps at FF. The sign-off
with ``--record`` (run 158), which writes the revision's figures into
``runs/signoff.csv``, was running when this record was written.

Not run and open
----------------

- Run 158, the revision's sign-off on run 157's databases with
  ``--record``, had not finished when this record was written, so the
  port_buffers check on the new edit and the record check are open.
  ``signoff/pending`` holds no row for the revision, since the edit fixes
  the port_buffers miss of run 154 and the record check waits for run 158.
- The repair trace was exercised in scratch sessions only (runs 151 and
  155). Neither make build's repair found anything to repair.
- The hold-buffer step of ``remove_flop`` did not act on run 133's base,
  and on run 112's base it was run through the edit alone.
- The scan shift simulation (``tests/gatesim/gatesim.py scan``) was not
  run on either revised netlist.
- ``flow/eco.tcl`` keeps the crash for any level whose repair meets a
  setup violation on a database whose nets all have wires.

Register port mend and the rebuild of every level
=================================================

Runs 212 and 216 to 232. The register port was mended for two faults around
its resets, the top's constraints gained a skew reservation between its two
clocks, and every level was built again by make on a machine whose build
folder was empty. Runs 212, 216 and 217 were still running when the
previous machine was replaced; their partial figures are in runs.csv.

Register port faults
--------------------

Two faults of the top level were shown by tests written from the interface
and the AXI handshake rules:

- A write whose AWVALID and WVALID fell after the port had sampled them, as
  ``axi_rst_n`` was asserted, was carried out. ``mvpbs_axi_regs`` started a
  request from its registered ready alone, one edge after it saw the valid
  bits, and the port's reset passes a pin register, so the master had
  already dropped VALID at that edge.
- A transfer was taken at R+3 or R+4 after ``rst_n`` was sampled low at R.
  The core's ``busy`` is reset through its second reset register, so it
  rose at R+2, and the port's ready, registered from it, allowed one more
  handshake.

The mend (5a7eefc) starts a request on ``write_accept`` with both valid bits
or ``read_accept`` with ARVALID, and gives the port ``core_busy ||
!partition_rst_n``. Before it, with the new tests::

    fail run/test=reset_core,...: BENCH FAIL test=reset_core seed=4 cycle=8384 errors=4
      [8384] ERROR write address taken at edge 8385 with the core in reset
    fail run/test=reset_axi,...: BENCH FAIL test=reset_axi seed=5 cycle=6751 errors=4
      [6599] ERROR FACTOR[44] reads af5550d2 after a write with no handshake, expected 50aaaf2d (presented af5550d2)

After it, ``signoff run --only lock,design,bench`` passes 13 of 13 items,
mutants 30 of 30 and 20 of 20, coverage 100% of lines and 99.4% of
branches, and revision 2's bench 15 of 15. In the scratch copy that ran the
tests with the error limit raised, all six ``reset_axi`` trials and the
delay-0 ``reset_core`` trials failed before the mend; the delay-1 and
delay-2 trials passed before it too.

Skew between the clocks
-----------------------

The paths between ``clk`` and ``axi_clk`` have no synchronizer. The top's
constraints now hold 80 ps of setup and 58 ps of hold uncertainty between
the two clocks, 50 ps over each clock's own (f24ee58). OpenSTA takes the
inter-clock value in place of the clock's own, as a two-flop case showed
(hold uncertainty 8 ps, then 58 ps).

The reservation exposed a fault of the shift constraints: they timed
``scan_in[12]`` on ``clk``, while chain 12 is clocked by ``axi_clk``. Sign-off
of run 221 read shift hold -17.0, -27.9 and -34.6 ps at SS, TT and FF into
``u_axi_regs.req_addr[0]_reg/SI`` (run 222). With chain 12's ports on
``axi_clk`` (278ceaa) hold passes in both modes at every corner (run 228).

Flat timing on sign-off's extraction (run 229) gives the slack of those
paths beyond the reservation:

======  ==================  ==================  ==================  ==================
Corner  setup clk->axi_clk  setup axi_clk->clk  hold clk->axi_clk   hold axi_clk->clk
======  ==================  ==================  ==================  ==================
SS      +135.8 ps           +165.3 ps           +87.6 ps            +87.8 ps
FF      +437.4 ps           +505.2 ps           +15.4 ps            +6.6 ps
======  ==================  ==================  ==================  ==================

Rebuild from an empty build folder
----------------------------------

Run 218 (``make -j2 views-mvpbs_lane views-mvpbs_hub``, 5 threads each, 80
minutes) repeated runs 133 and 187 stage for stage: the hub's global route
read -3.3 ps before and -11.9 ps after repair, its detailed route went 11614,
2909, 2015, 71, 20, 20, 0, and the lane's final read +13.5 ps at SS and
+4.3 ps of hold at FF. Both partitions were synthesized again after the
mend, since their hash covers every RTL file, and gave the same netlists.
The hub's sign-off (run 219) is OPEN on its listed -11.8 ps and the lane's
(run 220) passes.

The top (run 221, 6 threads, 66 minutes):

=====================  ===============  ===============
Stage                  Run 208          Run 221
=====================  ===============  ===============
tree, input setup SS   not recorded     -20.1 ps
tree hold buffers      1424             1268
global route SS        +4.8 ps          +5.9 ps
global route FF hold   -14.1 ps         +1.4 ps
routed SS              -40.6 ps         -61.7 ps
ECO stage              clean            3 markers
final SS               -12.1 ps         -3.3 ps
final FF hold          -10.2 ps         -3.7 ps
slew pins              0                2
=====================  ===============  ===============

Its sign-off (run 222, without ``--record``) is SIGNOFF FAIL with 24 checks
passed. DRC (3389 s), IR drop (VDD 1.49%, VSS 2.45%), clocks, crossings,
equivalence, gate-level simulation, bench and mutants pass. It fails on:

- routing and LVS: one M6 short of ``net8088`` with VSS at (34.064, 171.920)
  um. The net joins two repeaters that the ECO stage's repair added,
  ``wire8091`` in the left channel (30.0, 170.4 um) and ``wire8090`` below
  lane 0. Its route runs on an M7 track at x = 34.064 um over lane 0's left
  margin and drops through V6 to M6 and M5 inside the lane's outline, so it
  touches the lane's obstruction, the margin strip and VSS. The router kept
  it through 64 passes.
- electrical: ``place4828/A`` at 0.384 ns of slew at SS, behind the ECO
  stage's BUFx16f ``wire8101`` about 170 um away, and ``u_lane3/fac_data[7]``
  at 0.322 ns; the repair buffered both nets on placement estimates.
- slack: the shift hold above, and the listed setup miss, now -3.3 ps on
  two paths from ``u_sequencer.fac_data[117]_reg`` into lane 3.

The short and the slew pins are listed in signoff/pending. A scratch reroute
of ``net8088`` alone (run 232) holds every other net as special, gives M7 no
capacity in the global route over lane 0's left 4 um and routes again. Its
detailed route ended with no violation after 49 minutes. It is not part of
the flow, and the result was neither extracted nor signed off.

Revision 2
----------

The revision's lane, built again on run 218's lane (run 223), repeats run
211 and signs off (run 225, SIGNOFF PASS, 30 checks). The hub's revision run
(run 226) is FAIL on ``frozen``, which signoff 1.6d stops with
"frozen.start is the final layout itself", since the revision's hub is the
base's database, and on its record row, which run 231 writes with
``--record``. The ``frozen`` item is listed as a tool item, with
``make rev2-unchanged`` standing in. The revised top (run 227) was edited (13 cells added, 404 nets routed
clean) and repaired (11 added, 3 resized) on run 221. It ends at -24.3 ps of
setup at SS on the same sequencer path into lane 3, -5.5 ps of hold at FF
and the base's two slew pins. Its views and GDS are written; its sign-off
was not run.

Not checked here
----------------

The top's own checks on run 221 pass (run 230). The top's sign-off was not
run whole with ``--record`` on run 221, so runs/signoff.csv keeps run 210's
figures for the top.

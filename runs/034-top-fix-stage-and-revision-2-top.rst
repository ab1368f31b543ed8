The top's fix stage and revision 2's top
========================================

Runs 233 to 245. The top of run 221 kept three items from its ECO stage:
one M6 short, two slew pins and 3.3 ps of setup at SS (run 222). A scripted
stage on the routed database now mends them, and the top and revision 2's
top were built on it and run whole through sign-off.

The fix stage
-------------

``flow/fix.tcl`` runs between the ECO and final stages on the levels in
``FIX_LEVELS`` (the top), and in revision 2's top. It reads the ECO stage's
database and the router's markers for it (the ECO stage's report, or the
detailed-route stage's where the ECO stage passed its database on
unchanged), extracts, and passes a database with no violation and no marker
on byte for byte. Otherwise:

- each load pin over its slew limit at SS or FF gets a repeater (the
  driver's cell where that is a buffer) half way along an L from driver to
  load, on the side whose midpoint lies outside the partitions and macros;
- failing setup endpoints get ``repair_timing -setup`` with sizing and pin
  swaps only, at a 20 ps margin, after a global route of every net so that
  ``repair_timing`` can build a changed net's tree (as in
  ``eco/rev2/repair.tcl``); failing hold endpoints get a hold pass;
- only new and resized cells are legalized;
- the nets whose pins changed or moved, and the nets the markers name, are
  routed again, every other signal net held as special. Their global route
  has no M7 capacity from 1 um outside to 4 um inside each vertical edge of
  a partition, so a via from M7 lands outside the partition's M6
  obstruction. The same rule routed ``net8088`` alone clean in run 232.

The final stage now reads the database that make names, so the top's reads
``5_4_fix.odb``. That changed ``flow/final.tcl``, so the lane's and the hub's
final stages ran again; they gave the same databases and GDS, and their
views were not written again.

=========================  ===============  ===============  ===============
On run 221's ECO database  Run 233          Run 234          Run 235
=========================  ===============  ===============  ===============
setup pass                 buffering, 5 ps  none             sizing, 20 ps
cells added, resized       2, 2             2, 0             2, 12
nets routed again          11               5                31
router violations          0                0                0
slew pins                  0                0                0
SS setup                   -7.0 ps          -3.3 ps          +3.7 ps
FF hold                    +2.8 ps          +2.8 ps          +2.8 ps
run time                   17.9 min         22.1 min         22.7 min
=========================  ===============  ===============  ===============

In run 233 the setup pass upsized ``place4752`` on the path from
``u_sequencer.fac_data[117]_reg`` into lane 3; its output net, routed
again, came out slower than its estimate. Run 234 (scratch, without the
pass) shows the rest of the stage alone. Run 235 is the committed stage
(c0dc179). Its first repeater, placed at (140.5, 59.8) um, was legalized
at (141.4, 34.3) um, 25 um from its point.

Sign-off of the top
-------------------

Run 237 (``signoff run signoff/mvpbs.toml -j 5 --record``) failed after 28
groups on the five pending rows that nothing failed under any more: setup,
slew, and the short in ``routing`` and ``lvs``. It was stopped, the rows
were removed, and run 238 ran whole: SIGNOFF OPEN mvpbs, 27 checks passed,
open only on the listed ``port_buffers`` (588 result ports) and ``levels``
(the hub's OPEN run). Setup +3.7 ps at SS (``u_sequencer.fac_data[21]_reg``
into lane 3), hold +4.4 ps at FF, no slew pin, routing and LVS clean, DRC
on 236 of 1,176 windows in 2769 s, IR drop 1.49% on VDD and 2.45% on VSS.
Its record row is in runs/signoff.csv.

The ``levels`` check read the hub's state from revision 2's hub run (run
231), which has the same GDS and RTL as the base's; both are OPEN on the
hub's listed setup miss.

The top's own checks pass on run 235 (run 239). Flat timing (run 240) reads
-29.3 ps at SS on ``in_valid`` into the hub's ingress data gate clones and
on ``res3_credit`` into a hub credit register (-29.0 ps), inputs that
sign-off's slack passes on the views; it read -40.6 ps on run 221, where
``rst_n`` into the top's first reset register came first.

Revision 2's top
----------------

Run 241 built revision 2's top on run 235 by make: the edit added 13 cells
and routed 404 nets clean, the repair added 17 cells and left -0.7 ps at
SS, and the fix stage resized 7 cells and routed 15 nets again, for +3.9
ps at SS with no slew pin and no router violation. ``make eco-cells-mvpbs``
counts 37 cells added, moved or resized against 300. Its own checks pass
(run 243).

Its first sign-off run (run 242, ``--record``) failed ``constrained`` on 384
unconstrained hub endpoints in both modes, ``u_hub/lane_res_data[...]``:
rounding writes each result value as ``{rounded, 48'd0}``, so 96 result bits
of each lane are tied low and the revised lane's view has no arc for them.
It was stopped after 17 groups. ``eco/rev2/mvpbs.rounding.sdc`` now holds
those lane pins at 0 after the base's SDC in each mode (c89e31c), and run
245 ran whole: SIGNOFF OPEN mvpbs-rev2, 28 checks passed, open only on
``port_buffers`` and ``levels``, listed for it as for the base's top.
Setup +3.9 ps at SS, hold +5.1 ps at FF, ``constrained``, ``sdc`` and
``frozen`` (33 ECO cells) pass, DRC on 236 of 1,176 windows in 3289 s, IR
drop 1.48% on VDD and 2.45% on VSS. Its record row is in runs/signoff.csv.

Flat timing on it (run 244, on the extractions of run 242 and again of
run 245, with the same figures) reads -29.4 ps at SS on the same hub
inputs (listed), and passes hold.

Skew between the clocks
-----------------------

Slack of the paths between ``clk`` and ``axi_clk`` beyond the 50 ps that the
constraints reserve, from flat timing on sign-off's extraction:

==================  ==========  ==========  ==========  ==========
Paths               base SS     base FF     rev. 2 SS   rev. 2 FF
==================  ==========  ==========  ==========  ==========
setup clk->axi_clk  +136.0 ps   +437.5 ps   +151.8 ps   +445.0 ps
setup axi_clk->clk  +165.4 ps   +505.2 ps   +113.0 ps   +466.2 ps
hold clk->axi_clk   +87.6 ps    +15.4 ps    +77.5 ps    +10.9 ps
hold axi_clk->clk   +87.8 ps    +6.6 ps     +88.0 ps    +6.6 ps
==================  ==========  ==========  ==========  ==========

The base's top so takes 65.4 ps of skew with ``axi_clk`` late and 56.6 ps
with it early, and revision 2's top 60.9 ps and 56.6 ps (doc/integration.rst,
Clocks).

Other
-----

signoff 1.6d still stops the hub's revision-2 ``frozen`` check with
"frozen.start is the final layout itself" (run 236, ``--only frozen``); the
tool row stays.

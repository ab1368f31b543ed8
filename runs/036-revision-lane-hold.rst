Hold delay for the revised lanes' data into the hub
===================================================

Runs 265 to 275. On the revised top of run 261, flat timing at FF failed
hold by 1.4 ps on ``u_lane2/res_data[115]_reg`` into the hub's
``u_extract.g_stream[2].captured[115]_reg``, 3 endpoints (run 264), where
the base's top passes at +1.2 ps (run 258).

Cause and mend
--------------

The top's fix stage sets the hub's clock pin later (the clock offset,
``flow/clock_offset.tcl``) within a room that it measures on the lanes it
reads: the lanes' data into the hub at FF, less the 11.5 ps by which flat
timing reads them tighter than the views, less 1 ps. A revision starts
from the base's routed top with its clock tree frozen, keeps the base's
offset and measured no room of its own, while revision 2's lane reads
2.6 ps tighter into the hub.

The fix stage (``flow/fix.tcl``, 5d0930a) now measures, with the offset
as it stands, the lanes' data endpoints whose hold at FF on the views is
under that allowance and floor (12.5 ps; FLW-0143), and gives each a hold
delay cell at the hub's pin: the smallest of HB1xp67 to HB4xp67 that
lifts the endpoint to 12.5 ps on estimates, where its setup at SS has
50 ps to spare (FLW-0145; FLW-0144 names one that has not). The clock tree
is not touched, so the revision's ``frozen`` clock tree stands, and the
cells count against the revision's 300. On the base's top the offset is
sized within that room, and the stage finds no such endpoint.

Runs
----

The machine was new and the build folder empty, so every level was built
again by make at 9854a93 and 5d0930a:

- run 265: lane, hub and revised lane; each stage repeated runs 218 and
  223 (the lane's ECO 3 cells, SS +13.5 ps; the hub's ECO 49 added and 13
  resized, SS +0.1 ps; the revised lane 174 added and 192 removed, 0 router
  violations, SS +18.1 ps, FF hold +4.6 ps).
- runs 266 to 270: sign-off of the lane (PASS, 28 checks), the hub (OPEN
  on its listed setup miss), the revised lane (PASS, 30 checks) and the
  hub's revision (OPEN on its listed setup miss and the ``frozen`` tool
  row, which signoff 1.6d still stops; run 267 failed only because the
  revision's sources had not been made).
- run 271: the base's top at 5d0930a. Tree, global and detailed route as
  run 221; the fix stage set the same offset as run 253 (+8.6 ps at SS,
  +3.2 ps at FF at the hub's pin), found 0 lanes' data endpoints under
  12.5 ps (FLW-0143) and left SS +2.3 ps and FF hold +1.3 ps with 3 cells
  added and 17 resized, as run 253.
- run 272: the base top's own checks pass, as run 259.
- run 273: the base top's sign-off (``--record``) is SIGNOFF OPEN with 27
  checks passed, open only on the listed ``port_buffers`` and ``levels``,
  with run 256's figures (setup +2.3 ps at SS, hold +2.8 ps at FF).
- run 274: flat timing on run 273's extraction gives run 258's figures:
  func SS setup -22.9 ps (listed), func FF hold +1.2 ps, shift passes.
- run 275: revision 2's top on run 271 at 5d0930a. The edit stage added
  13 cells and routed 404 nets with no violation (55.4 min beside the
  sign-off runs). In the fix stage the lanes' data into the hub read
  +12.7 ps hold at FF on the views with the base's offset (FLW-0141), and
  FLW-0143 found no endpoint under 12.5 ps, so the check adds no cell on
  revision 2's top. Flat timing read -1.4 ps on the same lanes and offset
  (run 264): the revised lanes' gap between views and flat timing is about
  14 ps, not the 11.5 ps measured on the base, and the mend as written does
  not reach the miss. The stage was still running when the session's time
  ran out; the last finished revised top is run 261's (aa3667a), whose
  flat hold at FF stays -1.4 ps (listed).

Open
----

Revision 2's top is to be built with the mend (``make views-rev2-mvpbs
gds-rev2-mvpbs``), signed off (``signoff run signoff/rev2/mvpbs.toml
--record``) and run flat (``make -k flat-timing-rev2``); the pending row
``mvpbs-rev2 flat_timing_func_FF`` stays until that passes. The 11.5 ps
allowance is one figure measured on the base's top of run 235 for every
lane pin, and run 275 shows that the revised lanes' gap is about 2.6 ps
larger: the allowance has to be measured for the lanes that each revision
has (for instance from a flat session on the revised lane's sign-off
extraction) before the hold cells can mend the miss.

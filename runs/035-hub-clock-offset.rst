The hub's clock offset at the top
=================================

Runs 246 to 264. Flat timing at SS on the top of run 235 read -29.3 ps on
``in_valid`` into the hub's ingress data gate clones and -29.0 ps on
``res3_credit`` into ``g_stream[3].u_stream.credit_pulse_reg`` (run 240),
against -27.2 ps on ``in_valid`` on the top of run 208 (run 213).

The top of run 208 again
------------------------

Run 246 built the top of run 208 again, stage for stage, in a scratch
worktree at 93c4567 on copies of the lane and hub of run 218 (which repeat
runs 133 and 187): its final report gave run 208's figures (SS -12.1 ps, FF
hold -10.2 ps). Its sign-off slack (run 247, ``--only slack``) gave run
210's figures, and also failed two items on the views that run 210's record
did not name: ``in_first`` into the hub at -1.3 ps hold at FF, and the hub's
outputs at -7.7 ps setup at SS. Flat timing on its extraction (run 248)
read -27.2 ps on ``in_valid``, as run 213, and -19.0 ps on ``res3_credit``:
that input failed on the top of run 208 too, below the five ``in_valid``
endpoints that run 213's report listed.

Where the figure moved
----------------------

Flat timing counts the input budgets from a reference register near the
mean clock arrival of every level's registers, most of them the lanes'.
The tree stage aligns each partition's clock feed to the top's own
registers, by trimming a chain of BUFx12 stages of about 23 ps each at SS.
Clock arrivals in the flat reports at SS, runs 248 (top of run 208) and 240
(top of run 235):

=====================================  ==========  ==========  ==========
                                       run 248     run 240     change
=====================================  ==========  ==========  ==========
reference register                     875.7 ps    864.8 ps    -10.9 ps
hub clock pin                          445.0 ps    424.2 ps    -20.8 ps
``in_valid`` port to the hub's cell    98.9 ps     90.9 ps     -8.0 ps
``in_valid`` slack                     -27.2 ps    -29.3 ps    -2.1 ps
``res3_credit`` slack                  -19.0 ps    -29.0 ps    -10.0 ps
=====================================  ==========  ==========  ==========

The path inside the hub is the same in both. The register port mend put
the top's own registers about 13.5 ps earlier, and with them the tree
stage's alignment targets (lanes 562.0 to 548.5 ps, hub 475.8 to 462.4 ps
at SS in the flow's session). The hub's feed lost a stage (17 to 16) and
came to its pin 8.5 ps after its target, where run 208's came 17.1 ps
after; the lanes, which hold most of the flat session's registers, moved
less. The hub's clock pin so came about 10 ps earlier against the
reference register, and every hub input lost that. ``in_valid`` got 8.0 ps
back on its top route; ``res3_credit``, whose top route is the same, did
not. The fix stage of run 235 changed ``in_valid`` by 0.6 ps.

How late the hub's clock can come
---------------------------------

A later hub clock gains every hub input at SS and costs their hold at FF,
the lanes' data into the hub at FF, and the hub's outputs at SS. On the
top of run 235, flow session on ``5_4_fix.odb`` and sign-off on the views
(run 238), flat on sign-off's extraction (run 249):

- ``in_valid`` hold at FF +4.7 ps (flow), +6.3 ps (views); ``in_first``
  +2.8 and +4.4 ps;
- the hub's outputs' setup at SS +14.2 ps (flow);
- the lanes' data into the hub: hold at FF about +6 ps flat, against
  +17.5 ps on the views.

``in_valid`` would need the pin about 29 ps later at SS to pass flat. The
weaker buffers tried set the pin 2.5 to 3.6 times as much later at SS as at
FF (run 249), so that would cost ``in_valid`` 8 to 12 ps of hold at FF,
more than its 6.3 ps on the views, and ``in_valid`` can take no hold delay
without losing setup; the hub's outputs would fail setup at SS after
14.2 ps. The target (flat timing with no violation) is out of reach by the
clock alone.

The clock offset
----------------

The top's fix stage (``flow/fix.tcl``, settings in
``flow/clock_offset.tcl``) now puts weaker clock buffers in place of the
last BUFx12 stages of the hub's feed, as far as both rooms allow: at FF,
the hold of the hub inputs that can take no hold delay (setup at SS under
50 ps) less 1 ps, and the lanes' data into the hub less 11.5 ps (the
difference between flat and views above) less 1 ps; at SS, the hub's
outputs' setup less 5 ps. The hold pass leaves those inputs' nets alone,
and a hold endpoint that the pass leaves gets a HB1xp67 at its pin where
its setup has 50 ps to spare (``in_first``, which ``repair_timing`` left at
-0.2 ps in run 250).

==========  ========================================  =============================
Run         Offset                                    Result
==========  ========================================  =============================
250         HB1xp67 at clkbuf_feed_hub_14,            detailed route stopped,
            BUFx8 at clkbuf_feed_hub_13               DRT-0206
251         BUFx2 at clkbuf_leaf_regs_0,              as run 250
            BUFx8 at clkbuf_feed_hub_13
252         BUFx2 at clkbuf_leaf_regs_0               FLW-0128: two nets without
                                                      wires
253         BUFx2 at clkbuf_leaf_regs_0,              routed clean
            BUFx8 at clkbuf_feed_hub_14
==========  ========================================  =============================

Runs 250 to 252 failed for one cause: the stage listed the nets to route
again from the cells as they stood after the offset, so the resized
stages' nets kept their old wires or none. The stage now counts the
offset's stages as resized. Run 253 (3 stages open to the rounds, clock
buffers only) took the hub's pin from 452.7 to 461.4 ps at SS (+8.6) and
from 271.0 to 274.2 ps at FF (+3.2) in the flow's session, within rooms of
3.7 ps at FF (``in_valid``) and 9.2 ps at SS. The stage added 2 slew
repeaters and the hold buffer at ``in_first``, resized 17 cells, routed 45
nets again with 0 router violations, and left setup +2.3 ps at SS and hold
+1.3 ps at FF (18.0 min).

Results
-------

Base top of run 253, sign-off run 256 (``--record``) and flat timing run
258 on its extraction:

===========================  =================  =================
                             run 235 (238/240)  run 253 (256/258)
===========================  =================  =================
sign-off                     OPEN, 27 passed    OPEN, 27 passed
setup at SS, views           +3.7 ps            +2.3 ps
hold at FF, views            +4.4 ps            +2.8 ps
flat setup, ``in_valid``     -29.3 ps           -22.9 ps
flat setup, ``res3_credit``  -29.0 ps           -22.6 ps
flat hold at FF              +2.9 ps            +1.2 ps
IR drop VDD / VSS            1.49% / 2.45%      1.49% / 2.44%
===========================  =================  =================

Sign-off's worst setup at SS is now the hub's ``bc_high[131]`` into lane 0
(the outputs' room, spent) and its worst hold at FF ``in_valid`` into the
hub (the inputs' room, spent); the flat hold at FF is the lanes' data into
the hub (``u_lane2/res_data[115]_reg``). ``res3_credit`` stays 3.6 ps
worse than on the top of run 208 (-19.0 ps, run 248), and the target stays
missed and listed. The top's own checks pass (run 259).

Revision 2's top
----------------

Run 255 built revision 2's top on run 253. Its fix stage found the feed's
last stage no longer a BUFx12 and left the offset as the base built it,
and its setup pass swapped ``_4201_``'s pins B and C back (``net4307``),
which the base's pass had swapped the other way: +12.1 ps on estimates,
-5.7 ps at SS on ``u_core_regs.frame_errors[3]_reg`` once routed, and
sign-off's slack failed there alone (run 260). The revision's fix stage now
sizes only (``eco/rev2/fix_settings.tcl``). The change to ``flow/fix.tcl``
ran the base's fix stage again, which gave the same database byte for
byte, so run 256 stands. Run 261: SS +13.6 ps, FF hold +3.6 ps, 8 resized,
17 nets routed again, 0 router violations; its own checks pass (run 263,
38 ECO cells against 300). Sign-off run 262 (``--record``): SIGNOFF OPEN, 28 checks passed, open
only on the listed ``port_buffers`` and ``levels``; setup +13.6 ps at SS,
hold +3.6 ps at FF, DRC on 236 of 1,176 windows, IR drop 1.48% on VDD and
2.44% on VSS, ``frozen`` with 33 ECO cells.

Flat timing on it (run 264) reads -22.8 ps at SS on ``in_valid`` and fails
hold at FF by 1.4 ps on ``u_lane2/res_data[115]_reg`` into the hub's
``u_extract.g_stream[2].captured[115]_reg`` (3 endpoints), where run 244
read +3.9 ps: the offset's 3.2 ps at FF was sized on the base's lanes
(flat +1.2 ps, run 258), and the revised lane reads 2.6 ps tighter. The
revision's fix stage has no room of its own for that, and the top was not
laid out again for it in this pass; the miss is listed.

Hub M5 straps, port budgets counted as sign-off counts them, and hub receivers
==============================================================================

Runs 185 to 193. The hub was built by make with M5 straps every 2.7 um (run
187) and signed off whole (run 191). A scratch hub tried buffer trees on the
clock gate clones' enables (run 188). The lane's ECO stage ran again on changed
scripts (run 189). The top was built by make on the hub of run 187 with two
changes (run 190): a buffer beside each hub pin that an input reaches from far
away, and port budgets that count from the registers that sign-off uses. A
scratch hub tried the same budgets (run 192).

Top sign-off on run 181 (run 186)
---------------------------------

Run 186 (``signoff run signoff/mvpbs.toml -j 6`` on the top of run 181) was
stopped by the end of the last session, during its DRC check, so it has no
verdict. The checks that had ended:

- electrical: ``port_buffers`` failed on 715 ports (``in_data[128]`` and
  on). They are ingress words 2 and 3, which the flow left unbuffered on their
  M7 drops from the notch (run 066), and the result ports, which the hub's
  own output buffers drive over the 2.16 um below the hub (run 124). The
  command counts a partition pin as logic. The two top slew rows of pending
  had nothing under them and were removed.
- slack: setup at SS -20.6 ps (``in_valid`` into the hub, 5 endpoints); hold
  -3.0 ps at SS and TT and -5.9 ps at FF, 12 endpoints, from
  ``s_axi_araddr[7]`` to ``u_axi_regs.req_addr[5]_reg``.
- routing: one M6 short at lane 0's left edge (``net9040``), as the ECO
  stage's report had it.
- clocks: the two TT clock-slew rows had nothing under them.
- ir: not run, because the committed ``signoff/mvpbs.bumps.toml`` still held
  the bump positions of run 060's floorplan (a source at x = 18.58 um lies on
  no VDD wire). make writes the file again from the floorplan before the
  top's sign-off run; run 186 was started by hand without it.

Why the flow and sign-off read different hold on the same path
--------------------------------------------------------------

The flow's final report of run 181 read +8.8 ps of hold at SS where sign-off
read -3.0 ps on ``s_axi_araddr[7]``, and the hub's flow read +0.1 ps of setup
where sign-off read -11.8 ps (run 191). The paths were the same cell by
cell; only the launch of the input delay differed. The port budgets count
from ``at_mean_arrival``, which picks the register nearest the mean clock
arrival at every corner in the session:

- Sign-off times each corner in a session of its own. At SS it counted the
  top's clk budgets from ``u_sequencer.fac_data[61]_reg`` and at FF from
  ``u_factor_store.g_stage[3].stage_word[3]_reg``; axi_clk from
  ``u_axi_regs.response_error_reg`` at both (``effective.sdc`` of run 186).
  It reads its extraction before the constraints.
- The flow times SS and FF in one session, so it picked one register near
  both means, and its ECO and final stages read the constraints before any
  parasitics, so the pick was made on arrivals without wires. On the hub the
  flow's reference arrived at 380.0 ps at SS and sign-off's at 391.9 ps.

``constraints/reference.tcl`` gives two references. With one corner in the
session both are ``at_mean_arrival``'s, so sign-off reads what it read
before. With several, the maximum delays count from the register nearest
the slowest corner's mean, and the minimum delays from whichever of that and
the register nearest the fastest corner's mean arrives first at the fastest
corner. The top's SDCs use them, and the top's ECO and final stages read the
constraints after their first extraction (``constraints_after_parasitics``
in ``flow/mvpbs.tcl``; ``flow/eco_load.tcl``, ``flow/eco_figures.tcl`` and
``flow/final.tcl`` keep the old order for other levels).

Check on run 181's final database and SPEF, in a flow session with both
corners: hold on ``s_axi_araddr[7]`` read -5.91 ps at FF and -3.04 ps at SS,
where sign-off run 186 read -5.905 and -3.038 ps; the picks were the four
registers that sign-off named. Setup on ``in_valid`` into the hub read
-28.3 ps against sign-off's -20.6 ps, which is the difference between the
flow's one extraction for both corners and sign-off's own by corner; it errs
on the safe side.

Hub: M5 straps every 2.7 um (runs 187 and 191)
-----------------------------------------------

``flow/pdn_partition.tcl`` now places the hub's M5 pairs every 2.7 um, as
the lane's. make built the hub at 5 threads (run 187); every stage gave the
figures of scratch run 184 (detailed route 11614, 2909, 2015, 71, 20, 20, 0;
after the ECO stage SS +0.1 ps, FF hold +3.9 ps, no slew pin).

Run 191 (``signoff run signoff/mvpbs_hub.toml -j 4 --record``): SIGNOFF
FAIL, 23 passed. IR 0.269% on VDD and 0.274% on VSS against 0.5% (0.528%
and 0.551% in run 182), no slew or capacitance pin at any corner (worst
0.3196 ns against 0.32 ns at FF on ``wire8863/A``), DRC, LVS, routing and
port buffers clean. ir and electrical failed only because their pending rows
had nothing left under them; the rows are removed. slack is open on its
listed row: setup at SS -11.8 ps, ``in_valid`` to the data gate's clone
``u_icg_42``, 8 endpoints.

That path leaves the NOR that forms the enable and reaches the gate's 44
clones along the strip through six wire buffers (219 ps), while the clones'
clock pins arrive about 80 ps before the mean register.

Hub scratch: buffer trees on the clones' enables (run 188)
----------------------------------------------------------

Each net that feeds clock gate clones' ENA or SE pins got a tree by
location: groups of at most eight pins within 40 um under a BUFx4, then
groups of four under a BUFx8, until the driver drives four or fewer (23
nets, 301 buffers). The tree stage's input slack was +11.4 ps, as in run
187. Before its repair the global route read -16.4 ps at SS against -3.3 ps:
``repair_design`` still split the driver's net toward the far groups, so
``in_valid`` went through two wire buffers and two tree levels, 196 ps from
the NOR against 218 ps through the chain, and the tree's second level drove
its 21.8 fF at 38.8 ps of slew. The repair then stopped on GRT-0229 (an edge
usage of 65535 against 2600) in an incremental route. Not committed.

Lane: ECO stage again (run 189)
-------------------------------

The change to ``flow/eco_load.tcl`` and ``flow/eco_figures.tcl`` reran the
lane's ECO stage (50.2 min, 3 cells added, 6 nets rerouted, as before). Its
final database had the same content, so no view was written again and run
135's sign-off stands.

Hub scratch: port budgets as sign-off counts them (run 192)
-----------------------------------------------------------

Run 192 is run 187 with the hub's SDCs on ``constraints/reference.tcl`` and
its ECO and final stages reading the constraints after extraction, so that
every repair from the tree on works against the register that sign-off's SS
session counts from. The global route's repair ended at +8.2 ps (run 187:
-11.9 ps against its own reference). The routed hub read -26.1 ps at SS
with 148 slew/cap pins. The ECO route stopped on DRT-1231 and routed the
placement again whole (57.3 min), and the final report read -23.8 ps at SS,
against the reference that gave run 187 -11.8 ps at sign-off. So the
budgets alone do not close the hub's ingress gate: the repairs work against
the right figure but cannot reach it. Not committed; stopped while writing
its views.

Top on the hub of run 187 (runs 190 and 193)
--------------------------------------------

Two top changes went into run 190 (make views-mvpbs gds-mvpbs, 6 threads):

- ``hub_receivers`` (``flow/mvpbs.tcl``, in the tree stage's hook) puts a
  buffer beside the hub pin of each input that reaches it from more than
  40 um away, in the rows 2.16 um above the hub: the 128 bits of ingress
  words 2 and 3, unbuffered on their drops, and ``in_valid``, ``in_first``
  and ``in_last``, whose port buffers at the notch drove 119 um each
  (FLW-0077: 131 inputs).
- the port budgets and reading order above.

Figures: placement input +27.3 ps; tree input -11.4 ps, FF hold -19.8 ps,
911 hold buffers; global route SS -13.4 ps and FF hold -3.9 ps, no overflow
(run 181: -34.0 ps); detailed route 3566, 540, 352, 1, 0; routed SS -44.3
ps (24 endpoints), FF hold -11.6 ps (43 endpoints). The ECO stage added 102
cells, resized 31 and rerouted 263 nets with no router violation (61.4 min),
so lane 0's edge short of run 181 did not come back. It ended at SS -62.3 ps
and FF hold -6.4 ps; the final report reads -63.5 ps and -14.0 ps.

The worst path after the ECO stage is ``in_data[10]``: ingress words 0 and
1 enter above lane 0 and run about 240 um down to the hub. After the stage,
``place7014`` (BUFx4) drives 33.1 fF to the hub pin, which it reaches at
226.4 ps of slew and 69.7 ps of wire delay; the hub's view then asks for
51.4 ps more. The routed database had this path at about -44 ps. The ECO
stage routes the nets it touches with no timing loaded, so they are not
given layers by resistance as the global route gives the critical nets
(Specification, Pins; runs/022). Not yet fixed.

Run 193 (``signoff run signoff/mvpbs.toml -j 12 --record``, stopped during
DRC after the LVS result below):

- passed: lock, placement, grid, size, structure, design, parasitics,
  crossings, corners, equiv, routing (no short), exceptions, bench,
  constrained, gatesim, rtl, macros, sdc (with ``constraints/reference.tcl``),
  coverage, power, mutants.
- electrical: one slew pin, ``u_lane1/bc_data[273]`` at 0.321 ns against
  0.32 ns at SS; ``port_buffers`` on 588 result ports only (715 in run 186).
- slack: setup -67.9 ps at SS on ``in_data[10]`` (18 endpoints); hold
  -6.4 ps at FF on ``in_data[204]`` (2 endpoints); hold at SS and TT passes,
  where run 186 read -3.0 ps.
- ir: VDD 1.56% (passes; 7.57% in run 060), VSS 3.15% against 2.5% (18.67%
  in run 060). The worst VSS nodes are the top's own rows in the left
  channel: the factor store's SRAM at (15.3, 159.5 um) at 19.9 mV and the
  clock buffers at (10.7, 126.4 um) at 18.3 mV; the average is 4.56 mV.
- clocks: the two TT clock-slew rows of pending had nothing under them and
  are removed.
- lvs: ``gds/wires`` failed: 12,641 wires, vias and pins of the database
  were missing from the GDS. ``flow/final.tcl`` had been changed to read the
  constraints after its extraction, and wrote the stream's DEF after it; the
  extraction drops the router's patches from the database in memory (as
  ``flow/eco_load.tcl`` already notes). The final stage now writes the
  netlist and DEF first (commit a556d95); make ran the final and stream
  stages of every level again (run 194), and run 195 is the sign-off run on
  the new GDS.

Run 195 (``signoff run signoff/mvpbs.toml -j 14 --record`` on the GDS of run
194): every check that had ended when this record was written passed, or
failed only on rows of signoff/pending: electrical (the slew pin and the
588 result ports), slack (-67.9 ps setup at SS, -6.4 ps hold at FF), and ir
(VSS 3.13%, 19.7 mV at the factor store's SRAM; VDD passes). LVS passed
(7 of 7). DRC passed with the kit's deck (3,084 s), so the three DRC rows
of run 060 had nothing under them, and the outline goal passed at 114,663
um2; those four rows are removed. levels failed on the lane and the hub,
whose GDS no run of their own had judged (below). Verdict: SIGNOFF FAIL,
only on pending rows that asked to be removed; open: ir, slack, electrical,
levels.

The partitions' GDS files were written again by run 194 from the same final
databases (the final stage's script changed). The GDS carries its writing
time, so the files differ from those that runs 135 and 191 signed off; the
top's ``levels`` check may count that against them.

What is open at the top: the ingress setup into the hub (the ECO stage's
reroute of words 0 and 1), two hold bits, one slew pin at 0.321 ns, the
result ports' buffers, VSS drop in the left channel, and whatever DRC finds.

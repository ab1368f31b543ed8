Hub clock tree, minimum input delays and size
=============================================

Clock tree
----------

The hub's tree of run 049 came from the tree builder. Its 25 clock gates sat
where the placer had put them, beside their enable logic, and each drove
registers up to 300 um apart along the strip through a tree of its own
below the gate. The builder balanced those trees only coarsely against the
short branches of the free-running registers, so the insertion delay ran
from 284 to 607 ps and the skew from 108 to 149 ps. The factor clock gate
was clocked about 190 ps before the mean arrival from which the port budget
of ``fac_en`` counts, and a leaf of ``u_ingress`` left two registers 75 um
from their buffer.

The hub now builds its own tree (``build_clock_tree`` in
``flow/mvpbs_hub.tcl``, which ``flow/cts.tcl`` calls in place of the
builder). A buffer takes the clock from the left edge to the middle of the
strip, and a binary trunk of BUFx16f ends in eight taps, 50 um apart. Every
register hangs on a leaf of at most 12 registers within 16 um. A gated leaf
is a clone of its clock gate, with the original's enable and test input, so
a gate is clocked one stage before its registers. Branch buffers under each
tap drive at most eight leaves. Leaves and branches are then stepped through
their sizes towards the mean arrival of their registers, never below a size
whose output slew at SS is over 45 ps. The 25 gates became 567 leaves.
Sign-off's equivalence check proves the clones as enables.

The placer had left each enable's last gate beside the single clock gate:
``fac_en`` ran to x = 165 um and back to the clones at the left end
(-8.3 ps at CTS). That gate is now moved to the median of its pins
(+7.4 ps at CTS). The root is a pair of clock inverters, because
``flow/cts.tcl`` regroups every register that it reaches from the port
through buffers alone, which would add a stage to part of this tree.

The tree at CTS (run 064), as the flow reports it, with the 5% derates::

    clock-pin slew at most 46.4 ps (SS), at u_gather.bc_data[74]_reg/CLK
    293.01  377.10 latency      (SS, rise)
    192.97  246.63 latency      (FF, rise)

Counted as sign-off counts it, midway between early and late, the
registers arrive at 319 to 348 ps at SS (mean 336 ps) on the placement
estimate. Sign-off's extraction of the routed hub (run 071) puts the mean at
371 ps at SS, 294 ps at TT and 249 ps at FF, above the lanes' 300 to 340 ps.
The three 50 to 100 um trunk segments from the port to the quarter taps
take 64.7, 64.1 and 76.8 ps at SS on the routed wires. A larger trunk
buffer (BUFx24) and inverting branch buffers both read slower on the
placement estimate (347 and 354 ps), and were not kept.

Minimum input delays
--------------------

The hub's inputs had a minimum delay of 0 against registers late in the
tree. The new minimum is derived in the specification's budget table from
the flat timing of run 061: a lane's clock to output at the hub's pin is
47 ps at FF, 10 ps go to the 5% OCV on the hub's branch of the top's tree,
and 15 ps to the hub trailing the lanes at FF when the two trees are
balanced at SS. The lanes' data and the top's registers take 20 ps in both
modes, and sign-off's port budgets allow it. Inputs straight from the top's
ports keep 0. On sign-off's extraction the hub trails by 21 ps, which leaves
16 ps with the top's tree of run 061.

.. list-table::
   :header-rows: 1

   * - Hold buffers at CTS
     - Count
   * - run 049: builder's tree, minimum 0
     - 4,583
   * - own tree, minimum 0
     - 3,363
   * - own tree, minimum 20 ps (run 064)
     - 2,461

Of the 2,461, 939 are on paths between the hub's own registers, 487 on
``in_data``, 486 on ``lane_rd_data``, 406 on ``lane_res_data`` and 127 on
``fac_data``. A path from a port still needs about one buffer, because the
hub's check takes its reference register early and the capturing register
late on the whole of the hub's tree (22 ps at FF), as flat timing does on
the two partitions' trees.

Route and sign-off
------------------

The detailed route took 19.5 minutes on 6 threads, with violations of 7,962,
1,235, 789, 48, 4, 4 and 0 by pass (run 067). The ECO stage's second round
stopped in ``repair_design``::

    [ERROR EST-0104] inconsistent parasitics state

The first round's reroute and fillers leave edits that the estimator has
not taken in, so the hub now runs one round (run 068)::

    routed
    SS: setup WNS -32.5 ps (30 endpoints), hold WNS 18.4 ps (0 endpoints), 1137 slew/cap pins
    after repair round 1
    SS: setup WNS 6.5 ps (0 endpoints), hold WNS 18.2 ps (0 endpoints), 0 slew/cap pins
    FF: setup WNS 117.9 ps (0 endpoints), hold WNS 7.9 ps (0 endpoints), 11 slew/cap pins

The 11 pins at FF are test inputs of clock gate clones, 567 of which hang
on ``test_mode``. A buffer for each tap's clones (run 070) changed the
route: the routed hub read -109.4 ps at SS, and the ECO's detailed route
stopped on ``DRT-1231`` (no access point on a scan flip-flop's ``SE``), so
the hub went back to run 068's scripts. The slew pins stay listed.

The whole sign-off run of run 068's database (run 071) is OPEN: every check
passes but ``electrical`` (the 11 pins at FF, listed) and the listed
utilization. The scan shift and four-state simulations pass on the final
netlist, after the project's clock gate model was given the larger drives.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 049 and 054
     - Runs 068 and 071
   * - Mean clock arrival at SS, TT, FF
     - 520, 399, 330 ps
     - 371, 294, 249 ps
   * - Clock skew (sign-off)
     - 77 ps
     - 30 ps
   * - Port registers from the mean, SS
     - 48.0 ps
     - 17.4 ps
   * - Clock-pin slew at TT
     - 89.5 ps, 2 pins over 60 ps
     - 34.3 ps
   * - Hold buffers at CTS
     - 4,583
     - 2,461
   * - Setup at SS
     - -18.1 ps (broadcast outputs), -4.3 ps (``fac_en``)
     - +4.6 ps (broadcast output), +12.5 ps (``fac_en``)
   * - Hold at FF
     - +4.6 ps
     - +6.0 ps
   * - Slew pins over 0.32 ns
     - 1 at SS
     - 11 at FF
   * - Cells, cell area
     - 22,660, 3,278 um2
     - 19,730, 2,952 um2
   * - Utilization (checks/final.tcl)
     - 42.65%
     - 38.43%
   * - Power on the workload, IR drop
     - 14.3 mW, 0.37%
     - 12.3 mW, 0.31%

Utilization
-----------

The broadcast's low half runs from the gather registers to the four pin
groups, about 300 um a bit, and at 21.6 um the global route of run 064 used
M2, M4 and M6 to 54.8%, 64.4% and 55.1%. At 50% the strip would need a core
of about 5,900 um2, 15 um high.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Utilization
     - Global route
     - Verdict
   * - 17.28 um high (run 065)
     - 48.1% at CTS
     - 387 overflow after 50 iterations: M2 79.2%, M4 80.9%, M6 70.5%;
       setup -215 ps before repair
     - does not route
   * - 17.28 um, body tap sets in a fence at the mean of the ingress words
       (run 066)
     - 48.3% at CTS
     - demand down to M2 76.2%, M4 74.8%, M6 62.8%, but 2,481 overflow
       around the fence; -152.8 ps at placement in the body terms, 141 ps
       of clock slew and -45 ps of hold at CTS, since the fence keeps the
       tree's leaves and the hold buffers out
     - does not route
   * - hub as long as the lane row, 392.3 um
     - about 39% at 21.6 um
     - not built: the hub spans lanes 1 to 3 from lane 1's first read data
       pin to lane 3's last write data pin, so only 7.7 um can go
     - cannot reach 50%

The hub stays at 400.032 x 21.6 um, and its utilization is listed in
signoff/pending: its height is set by the tracks of the broadcast's low
half, and its cells need only 38% of that area.

Not done or not checked
-----------------------

- Flat timing of the top was not run: the top has not been rebuilt on this
  hub. Its ``partition_clock_delay`` of 80 ps on the hub was set for the old
  tree's 520 ps and has to be set again.
- The minimum input delays rest on the top's tree of run 061. A rebuilt top
  changes u and s in the budget table.
- The stage hashes of run 068 were refreshed by hand before its ECO stage,
  since ``eco_rounds`` changes no earlier stage. A rebuild of the hub from
  the committed scripts on 6 threads (run 072) gave run 068's DEF, netlist
  and SPEF again, byte for byte apart from the SPEF's date, so run 071's
  sign-off stands for it.
- The utilization attempts stopped at global route; their detailed route
  and timing closure were not tried.

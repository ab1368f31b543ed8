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
of ``fac_en`` counts, and the gate of ``u_ingress`` left two registers 75 um
from their leaf buffer.

The hub now builds its own tree (``build_clock_tree`` in
``flow/mvpbs_hub.tcl``, which ``flow/cts.tcl`` calls in place of the
builder). A buffer takes the clock from the left edge to the middle of the
strip, and a binary trunk of BUFx16f ends in eight taps, 50 um apart.
Every register hangs on a leaf of at most 12 registers within 16 um. A gated
leaf is a clone of its clock gate, with the original's enable and test
input, so a gate is clocked one stage before its registers. Branch buffers
under each tap drive at most eight leaves. Leaves and branches are then
stepped through their sizes towards the mean arrival of their registers,
never below a size whose output slew at SS is over 45 ps. The 25 gates
became 567 leaves, and the enable's last gate is moved to the median of its
pins, since the placer had left it beside the single gate (``fac_en`` ran
to x = 165 um and back, -8.3 ps at CTS before the move, +7.4 ps after).

The root is a pair of clock inverters, because ``flow/cts.tcl`` regroups
every register that it reaches from the port through buffers alone, which
would add a stage to part of this tree.

The tree of run 073 at CTS, as the flow reports it (latency with the 5%
derates)::

    clock-pin slew at most 46.4 ps (SS), at u_gather.bc_data[74]_reg/CLK
    293.01  377.10 latency      (SS, rise)
    192.97  246.63 latency      (FF, rise)

Counted as sign-off counts it, midway between early and late, the registers
arrive at 319 to 348 ps at SS (mean 336 ps) and 209 to 228 ps at FF (mean
220 ps), and no port register is more than 17 ps from the mean.

Minimum input delays
--------------------

The hub's inputs had a minimum delay of 0 against registers late in the
tree. The new minimum is derived in the specification's budget table from
the flat timing of run 061: a lane's clock to output at the hub's pin is
47 ps at FF, of which 10 ps go to the 5% OCV on the hub's unshared branch of
the top's tree and 15 ps to the hub trailing the lanes at FF when the two
trees are balanced at SS. The lanes' data and the top's registers take
20 ps in both modes, and sign-off's port budgets allow it. Inputs straight
from the top's ports keep 0.

.. list-table::
   :header-rows: 1

   * - Hold buffers at CTS
     - Count
   * - run 049: builder's tree, minimum 0
     - 4,583
   * - own tree, minimum 0
     - 3,363
   * - own tree, minimum 20 ps (run 073)
     - 2,461

Of the 2,461, 939 are on paths between the hub's own registers, 487 on
``in_data``, 486 on ``lane_rd_data``, 406 on ``lane_res_data`` and 127 on
``fac_data``. A path from a port still needs about one buffer, because the
hub's check takes its reference register early and the capturing register
late on the whole of the hub's tree, 22 ps at FF, as flat timing does on the
two partitions' trees.

Utilization
-----------

At 21.6 um the hub's cells cover 38.1% of the core at global route
(2,928 um2 in 7,735 um2), against 42.65% in run 049: the tree and the derived
budgets took out 2,100 hold buffers. The global route of run 073 used M2,
M4 and M6 to 54.8%, 64.4% and 55.1%. The broadcast's low half runs from the
gather registers to the four pin groups, about 300 um a bit, and at 50% the
strip would need a core of 5,900 um2, about 15 um high.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Utilization
     - Global route
     - Verdict
   * - 17.28 um high (run 074)
     - 48.1% at CTS
     - 387 overflow after 50 iterations: M2 79.2%, M4 80.9%, M6 70.5%;
       setup -215 ps before repair
     - does not route
   * - 17.28 um, body tap sets in a fence at the mean of the ingress words
       (run 075)
     - 48.3% at CTS
     - demand down to M2 76.2%, M4 74.8%, M6 62.8%, but 2,481 overflow
       around the fence; -152.8 ps at placement in the body terms, 141 ps
       of clock slew and -45 ps of hold at CTS, since the fence keeps the
       tree's leaves and the hold buffers out
     - does not route
   * - hub as long as the lane row, 392.3 um
     - 38.8% at 21.6 um
     - not built: the hub spans lanes 1 to 3 from lane 1's first read data
       pin to lane 3's last write data pin, so only 7.7 um can go
     - cannot reach 50%

The hub stays at 400.032 x 21.6 um, and its utilization is listed in
signoff/pending with its cause: its height is set by the tracks that the
broadcast's low half needs, and its cells need only 38% of that area.

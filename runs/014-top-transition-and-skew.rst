Top global route without overflow, and the hub's clock skewed
=============================================================

Why M7 read 4 tracks a cell over the partitions
-----------------------------------------------

The global router's congestion grid of run 047 (``dbGCellGrid``, read back
from the database) showed 5 of the 9 M7 tracks of each 0.57 um cell in use
over every partition, lanes 2 and 3 included, where no net of the diagnostic
route ran. Copies of the partitions' abstracts without their M6 obstruction
gave all 9 tracks back, so the loss came from that obstruction.

The router takes a layer for a transition layer when its default via is
longer than 0.8 of its track pitch, and halves its capacity over every macro
obstruction on the layer below, to leave the detailed router room for wide
vias (``GlobalRouter::findTransitionLayers`` and ``adjustTransitionLayers``
in OpenROAD's ``grt``, read in its public source). On ASAP7, VIA78 is 54 nm
long on M7's 64 nm pitch, so M7 qualifies. Over a partition no M6-to-M7 via
can be placed, since the partition obstructs M6 whole, so the halving only
took tracks away.

``flow/transition.tcl`` swaps each partition, for the global route alone, to
a copy of its abstract without the M6 obstruction (with a Liberty copy of the
same arcs, since the timing engine refuses a swap to a cell it has no view
of), and blocks M6 by a routing obstruction of the same outline, which the
rule does not count. The copies and obstructions go before the database is
written, so the detailed router and every view see the abstracts as they
are. The swap has to come before the detailed router's pin access: after it,
the swap stopped with ``map::at``.

.. list-table::
   :header-rows: 1

   * - Global route of the top, extra iterations
     - Overflow
     - Time
   * - run 047's database, as the flow routed it (5)
     - 5,910
     - about 6 minutes
   * - the same database with the M6 obstruction as a routing obstruction (5)
     - 0
     - 41 s
   * - run 051, rebuilt from the floorplan, M7 with 10% held back like every
       layer (up to 50)
     - 0 after 6
     -

The top's settings for an overflowing route went with it: five iterations,
15,000 accepted overflow, no repair at global route and no capacity held
back on M7.

The hub's clock pin skewed later
--------------------------------

Run 051 repaired timing at global route and ended at -91.9 ps at SS, on the
notch's ``in_valid`` into the hub. The ports' budgets count from the mean
arrival of the top's own registers, 917.7 ps at SS, while the tree reached
the hub's clock pin at 246.7 ps. On the placement estimate of that database
(a diagnostic session, not a flow stage) the worst setup slack by route was:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup at SS
     - Hold at FF
   * - ports into the hub
     - -151.7 ps
     - +73.6 ps
   * - top registers into the hub
     - +30.2 ps
     - +49.5 ps
   * - hub to top registers
     - +131.1 ps
     - +49.0 ps
   * - hub to the lanes
     - +161.4 ps and more
     - +59.6 ps and more
   * - lanes into the hub
     - +340.4 ps and more
     - +49.5 ps and more

A level may now name a partition and a delay (``partition_clock_delay``);
the tree stage chains the tree's buffers (BUFx12) ahead of that clock pin
until its arrival at SS is that much later. The top names the hub and 80 ps.
Four buffers took the pin from 247.1 to 337.2 ps at SS and from 159.4 to
214.0 ps at FF (run 052). Hold repair at the tree then inserted 1,373
buffers (1,100 before), and the global route, with repair, ended at -4.5 ps
setup at SS (``in_valid`` again) and +10.1 ps hold at FF, with no overflow.
The tree and global route of run 052 ran on 4 threads.

Detailed route
--------------

The detailed route of run 052's global route (run 055) ended with no
violation after five passes, in 33 minutes on 8 threads: 3,372, 418, 251, 5
and 0 violations, against 6,231 after the first pass and 611 after ten for
the overflowing global route of run 047.

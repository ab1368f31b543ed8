Sizing by the first synthesis
=============================

The first synthesis of every level was run with ``flow/synth.tcl`` (Yosys
0.69, ASAP7 LVT at SS, no adder map, the delay-oriented ABC script) on the
full RTL at both settings of ``TABLES_PER_PASS``. The figures are the
``cells`` lines of each level's ``synth_stat.txt``, before scan, placement
buffers and the clock tree. SRAMs are counted apart.

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - TABLES_PER_PASS = 2
     - TABLES_PER_PASS = 1
   * - ``mvpbs_lane``
     - 4
     - 55,178
     - 31,992
   * - ``mvpbs_hub``
     - 1
     - 16,828
     - 13,386
   * - ``mvpbs`` (own logic)
     - 1
     - 3,197
     - 3,207
   * - Total
     -
     - 240,737
     - 144,561

The target is about 122,000 cells. At 2 the total is 118,737 over it, at 1
it is 22,561 over, so ``TABLES_PER_PASS`` is set to 1. Each lane then has two
product trees, and an accumulator takes four passes of 256 slots.

At 1 the RTL as first written gave a body slot to every pass, 1,028 cycles an
accumulator, against the specification's 1,024. The body terms were moved
into the hub, which computes them from the tap set and the factors while the
first pass runs, and places each table's b' in the unused half of the pass's
last beat. The lane is unchanged by this, and the hub's count above is from
before the change.

Both counts are above the plan's estimates (24,000 a lane at 2, 17,000 for
the hub, 9,000 for the top's logic). The lane's count is led by two-input
gates from the delay-oriented mapping (9,125 NOR2 and 7,536 inverters at 2,
with 3,927 flip-flops whose only output is inverted).

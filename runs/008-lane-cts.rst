Lane clock tree
===============

The lane's clock tree is built by ``make cts-mvpbs_lane`` (``flow/cts.tcl``)
on the placed lane, with the SS and FF libraries loaded as two corners. Clock
wires are estimated on M5 (``set_wire_rc -clock -layer M5``), the root buffer
is BUFx24 and the tree buffer BUFx12, and the clock path has a 60 ps transition
limit, so the tree is built for the ASAP7 clock slew limit at SS. The four SRAM
clock pins come off the clock before the build and go back on the ungated
register tree afterwards. The constraints are then read again with
``::clock_tree_built`` set, so that the port budgets count from the mean clock
arrival, and ``repair_timing`` runs for setup (10 ps margin) and then for hold
(10 ps margin, worst of SS and FF) before detailed placement.

The clock reaches seven clock gates, each with 128 to 2,097 flip-flops, and 97
ungated sinks: 93 flip-flops and the four SRAMs. The gated trees came out
balanced from the first run. The ungated tree did not.

Ungated tree
------------

With fewer than 200 sinks, the ungated tree gets no leaf clusters from the
tree builder, so its last branches ran straight to the registers. One of them
joined ``lane_number`` and ``local_rst_n_reg`` at the pin edge to the read
address registers under the SRAMs, 100 um apart, and the two segment-0 SRAMs
were hung on it too (run 020)::

    Net clknet_3_2_0_clk_regs
     Pin capacitance: 53.03-54.15
     Wire capacitance: 27.57-27.57
      87.3  253.2 ^ u_segment_store.read_address[4]_reg/CLK (SDFHx1_ASAP7_75t_L)
    max clock pin slew 289.851257 at u_segment_store.read_address[4]_reg/CLK

The script now groups the ungated registers, 20 um across at most, under a
BUFx12 leaf buffer per group, and gives each SRAM a leaf buffer of its own,
because one SRAM clock pin (25 fF) loads as much as 50 flip-flops. Delay
buffers are removed from the ungated trunk while that tree's mean arrival at SS
is more than 9 ps later than the gated trees'. In run 025 none had to go (2.2
ps late). Run 021 buffered only the far sinks, and run 023 added the trunk
trim. Run 024 grouped every ungated sink but shared the leaf buffers between
registers and SRAMs, which left 74 ps of slew at SS on the registers beside
them.

Hold
----

Since the minimum input delay between partitions became 0 ps, every input
port path needs hold delay, and most of the repair is there. Run 021 put 11
buffers on ``rd_en`` to ``u_segment_store.read_valid_reg``. Hold repair also
uses the HB delay cells, which the platform bars with the other fractional
drives. Together with the balanced ungated tree, this halved the hold buffers
(runs 023 and 024).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS at SS, ps
     - Hold WNS, ps
     - Hold buffers
     - Clock-pin slew at SS, ps
     - Utilization
   * - 020
     - SRAMs on the nearest leaf
     - +22.1
     - not recorded
     - 1,347
     - 290 (before repair)
     - 44.4%
   * - 021
     - far sinks under own buffers
     - -3.5
     - +8.6
     - 3,796
     - 74.3
     - 46.2%
   * - 023
     - ungated trunk trimmed
     - +18.5
     - +8.6
     - 3,524
     - 74.3
     - 46.0%
   * - 024
     - every ungated sink grouped, HB cells for hold
     - +6.5
     - +9.7
     - 1,831
     - 74.3
     - 45.4%
   * - 025
     - one leaf buffer per SRAM
     - +6.5
     - +9.1
     - 1,815
     - 29.1
     - 45.4%

Run 020 ran on the constraints before the zero minimum input delays, and runs
from 021 on ran with them. Run 025 also ran on the later constraints with the
scan inputs at 0 ps. Setup is met with propagated clocks in every group at SS
(register to register +31.4 ps, inputs +26.8 ps, outputs +6.5 ps), and hold
is +9.1 ps at FF. Hold is the worst over both corners. The utilization counts
cells and taps over the core less the SRAMs (34,396 cells, 4,551 um2).

Insertion delay and skew in run 025 (OpenSTA, placement parasitics, with the
5% derates):

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay, ps
     - Skew, ps
   * - SS
     - 256 to 356
     - 100
   * - FF
     - 155 to 228
     - 73

The latest sink is ``u_segment_store.read_valid_reg`` on the ungated tree.
Without the derates, the mean arrivals at SS are 285 to 331 ps for the gated
trees and 295 ps for the ungated one. The ungated sinks still spread from 284
to 335 ps, because the builder's branches to the new leaf buffers are up to
60 um long. The clock tree has 390 buffers from the builder and 33 leaf
buffers added by the script. The worst clock-pin slew is 29.1 ps at SS, at an
SRAM. Checked separately at TT, it is 21.0 ps, and no clock pin exceeds
60 ps.

Not checked
-----------

The sign-off ``clocks`` check was not run. In particular, the specification's
port-register spread (within 30 ps of the mean at ASAP7) was not measured.
The spread above suggests that it fails wherever port registers sit on the
``u_gate_e6`` tree (331 ps, against a mean near 294 ps) or on the late
ungated leaves. Balancing those is the next step for the tree, with a shorter
trunk to the ``u_gate_e6`` gate and delay on the early ungated leaves. Timing
is on placement parasitics only, and nothing was extracted. A second run of
025 at 8 threads wrote a byte-identical database.

Lane rebuilt on its outline at freeze
=====================================

The lane of run 053 routed at 45.4% against its 46% target. It was built again
from the floorplan, 125.01 x 105.84 um instead of 125.01 x 108.0 um, with
three flow changes that came with it: the M6 straps moved so that the last
VDD and VSS pair lies under the top rows (the lane's worst drop of run 053,
0.72% on VSS, was in those rows between the SRAM pairs), the scan outputs got
port buffers after stitching, and the ECO stage reroutes the nets of cells
beside a changed one. Every stage ran through make on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 053 (108.0 um)
     - This run (105.84 um)
   * - Floorplan utilization (cells and taps over core less SRAMs)
     - 
     - 43.1%
   * - Hold buffers at the tree
     - 1,815
     - 1,530
   * - Tree, at SS
     - 
     - clock-pin slew 30.6 ps; setup +19.4 ps, hold +21.5 ps
   * - Global route after repair, SS
     - 
     - setup +5.8 ps, no overflow (M2 36%, M3 39%)
   * - Detailed route
     - 0 violations
     - 0 violations, 42 minutes
   * - Routed utilization
     - 45.4%
     - 46.6% before the ECO stage (4,628 um2 of cells and taps)

The first pass of the scan-output buffers put the buffer on the chain's
shared net, at the die's corner, and two functional loads of the last
flip-flops (at x = 29 and 95 um) were then driven from there. The buffer now
drives the port on a net of its own.

The ECO stage did not finish. On the routed database it reads -14.1 ps of
setup at SS on 6 endpoints and 161 slew or capacitance pins on extracted
parasitics, where the repair on placement estimates finds no setup miss, 5
slew pins and 1 hold endpoint under its 5 ps margin. Its detailed route then
stopped three times on the same pin::

    [ERROR DRT-1231] Pin times3_e4\[396\]_reg/D does not have access point

first as committed, then with the nets of every cell within 1 um of a changed
one rerouted, then with a free site kept beside each new cell. The pin's net
is a two-pin net from the abutting XOR2 ``_36954_``. The cause was not found.
The lane's signed-off figures stay those of run 053, and its final database,
GDS and views in the build folder are still run 053's.

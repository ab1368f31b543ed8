Lane global route
=================

The lane is routed globally by ``make groute-mvpbs_lane``
(``flow/route_global.tcl``) from the clock-tree database, with signals on M2
to M6, the clock on M4 to M6 and a capacity adjustment of 0.25 on every layer,
as in placement. Pin access runs first. After the route, timing on
global-route parasitics is repaired for setup (5 ps margin) and hold (10 ps
margin, SS and FF loaded), the moved cells are legalized, and their nets are
routed again incrementally.

Run 026 routes the clock tree of run 025 with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              275531        100643           36.53%             0 /  0 /  0
    M3              366381        142690           38.95%             0 /  0 /  0
    M4              281300         63236           22.48%             0 /  0 /  0
    M5              300477         30708           10.22%             0 /  0 /  0
    M6              218490         10564            4.84%             0 /  0 /  0
    Total          1442179        347841           24.12%             0 /  0 /  0

The total wire length is 259,383 um. Run 022 (the tree of run 021) had no
overflow either, at 37.7% on M2 and 40.2% on M3.

Congestion by region
--------------------

The router writes no congestion report without overflow, so the route guides
were counted per 0.57 um cell of the routing grid (``5_1_grt.guide``) and
averaged over five regions. Guides overstate the use near pins, so only the
ratio to the core's mean for the same layer is given.

.. list-table::
   :header-rows: 1

   * - Region
     - M2
     - M3
     - M4
     - M5
     - M6
   * - pin edge, bottom 6 um
     - 1.67
     - 1.69
     - 2.28
     - 2.09
     - 1.05
   * - under the SRAMs, 6 um
     - 1.02
     - 0.55
     - 1.27
     - 0.42
     - 0.11
   * - beside the SRAMs and in the pair channels
     - 0.22
     - 0.29
     - 0.40
     - 0.43
     - 1.56
   * - over the SRAMs
     - 0
     - 0
     - 0.03
     - 0.03
     - 2.69
   * - rest of the core
     - 1.53
     - 1.56
     - 1.37
     - 1.48
     - 0.29

The pin edge is the densest part of the lane on M2 to M5, at about twice the
mean, since all 999 pins are on M5 along the bottom edge. The channels between
the SRAM pairs carry a quarter to half of the mean on M2 to M5, and the 6 um
under the SRAMs about the mean, M4 a little more (1.27). M6 carries little
and is used mostly over the SRAMs. With 36.5% usage on M2 and 39.0% on M3
overall, no change to layers, padding or density was needed, and none was
made.

Timing
------

.. list-table::
   :header-rows: 1

   * - Run 026
     - Setup WNS at SS, ps
     - Hold WNS at FF, ps
   * - after the tree, placement parasitics
     - +6.5
     - +9.1
   * - after global route, before repair
     - -11.3
     - +3.3
   * - after global route, after repair
     - +13.9
     - +9.9

Repair found five setup endpoints and 67 hold endpoints, and added 9 buffers
and 66 hold buffers (34,471 cells, 45.4% utilization). The worst setup path
after repair is register to register (+13.9 ps), then outputs (+21.9 ps) and
inputs (+29.1 ps), with TNS 0. On the tree of run 021, the route read -38.1 ps
on ``rd_en`` to ``u_segment_store.read_valid_reg`` before any repair at this
stage. Insertion delay on global-route parasitics is 265 to 369 ps at SS
(104 ps of skew) and 160 to 238 ps at FF.

Not checked
-----------

``check_antennas`` reported no violations, but the database holds no detailed
wires yet, so the antenna rule is effectively unchecked until detailed
routing. The congestion table is an estimate from the guides, not the
router's own usage by region. Detailed routing, extraction and sign-off were
not run. A second run of 026 at 8 threads wrote a byte-identical database.

Top placement
=============

The top places in the L of 420.012 x 280.8 um, with the notch of 260 x 135 um
blocked for placement and on every routing layer, and the partitions as
fixed macros read from the abstracts of their placed databases (LEF and one
Liberty view a corner, each written in its own session). The lanes at
125.01 x 108.0 um and the hub at 400.032 x 17.28 um fit the first cut: the
bottom strip (margin, hub, channel, lane) is 138.2 um under the notch's
145.8 um, lane 0 sits at (32.832, 146.88) against the notch's vertical edge,
and every channel is 8.64 um (hub to lanes, lane 1 to lane 0) or 9.77 um
(between lanes). The flow's checks and the floorplan targets pass on the
placed top, with one chain of 768 flip-flops on ``clk`` and one of 86 on
``axi_clk``.

The first global placement stopped at the constraint check::

    Warning: There are 448 unconstrained endpoints.
    [ERROR FLW-0003] check_setup is not clean

The endpoints were ``res1_data`` to ``res3_data`` bits 128 to 255 and
``res0_data`` bits 192 to 255: at ``TABLES_PER_PASS = 1`` the hub ties those
words low, and its timing view has no arc for a tied output. The abstract
session now lists each output that a tie cell drives, and the top holds
those pins of the partition by case analysis.

The first report showed a hold slack of -8,869.5 ps from ``scan_en`` to an
``axi_clk`` register: the ten-cycle setup on the enable counts capture
cycles, the nine-cycle hold counted launch cycles. The hold now counts
capture cycles too (``-end``), which gives 13.9 ps on the same database.

.. list-table::
   :header-rows: 1

   * - Group
     - WNS, ps
     - TNS, ps
   * - clk
     - 285.3
     - 0
   * - axi_clk
     - 611.6
     - 0
   * - input
     - -12.8
     - -27.6
   * - output
     - 222.0
     - 0

The worst input paths are ``scan_in[6]`` on the left edge to lane 3's scan
input, about 400 um away, and ``in_valid`` at the notch's corner to the hub,
both within the 50 ps allowed at placement. The top's own logic is 4,320
cells and 609 um2, beside 61,278 um2 of partitions and SRAM. Its power grid
has M5 straps in the top's own rows besides the M8 and M9 straps, because
pdngen could not tie the rails in the narrow channels to M9 alone
(``PDN-0179 Unable to repair all channels``). Timing at the top rests on the
partitions' placed views and on the typical-only SRAM models, so every
figure here is an estimate.

``signoff run --early`` on this database passes lock, taps, exceptions and
sdc, and fails ``constrained`` on the same 448 outputs in both modes, since
it too reads the hub by its view. The flow's case analysis is not in the
top's constraints, because it would have to follow ``TABLES_PER_PASS``. This
stays open: either the top drives the unused words from its own tie cells,
or the constraints hold the hub's pins with a reason.

Lane size at the first synthesis
================================

The first synthesis of the lane, at ``TABLES_PER_PASS = 2``, gave 54,485
cells and 6,266 um2 of standard cells without the macros, against the
estimate of 24,000 cells and the ceiling of 48,000. Yosys's own report::

    54485 6.27E+03 cells
     3927 1.15E+03   DFFHQNx1_ASAP7_75t_L
    Chip area for module '\mvpbs_lane': 6266.396520

Sized for 46% over the core less the macros, after the swap to scan cells,
that lane needs about 17,100 um2 of core: 125 x 141 um at the first cut's
width. Placed at 125.01 x 141.21 um it reached 46.8% utilization, with the
four product trees filling the lane below the SRAMs. Three such lanes and
the hub make a bottom strip of about 185 um, so lanes 2 and 3 would reach
into the 135 um notch of the 420 x 280 um box, and lane 0 would not fit in
the vertical arm.

At ``TABLES_PER_PASS = 1`` the lane synthesized to 31,992 cells and
3,980 um2. With taps it is 4,324 um2, which over 46% plus the four SRAMs and
their halos gives about 13,200 um2 of core. The lane is therefore kept at
the first cut's width of 125.01 um, which holds the four SRAMs with their
channels along the top edge and the 999 pins on M5 along the bottom edge,
and is 108.0 um tall (105.84 um of core). The height is a multiple of
4.32 um, so that rows and the M4 to M7 tracks of the lane line up with the
top's.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``TABLES_PER_PASS = 2``
     - ``TABLES_PER_PASS = 1``
   * - Cells after synthesis
     - 54,485
     - 31,992
   * - Cell area, um2
     - 6,266
     - 3,980
   * - Outline, um
     - 125.01 x 141.21
     - 125.01 x 108.0
   * - Placed utilization
     - 46.8%
     - 42.6%

The placed utilization counts cells and taps over the core less the macros.
Sizing for 46% with the halos in the core leaves the placed lane below the
target, and the tree and routing repairs are expected to bring the routed
lane to it. That was not checked, since no run has gone past placement.

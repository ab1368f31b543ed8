Top outline at RTL freeze and the supply grid's via arrays
==========================================================

The top of run 060 was 420.012 x 280.8 um (117,939 um2) against a goal of
115,000 um2, and its grid had 24,569 DRC markers, all in via arrays: V6
spacing in the M5-to-M8 stacks of the top's rows, V8 spacing in the stacks
onto the partitions (78 nm cuts on every layer) and the M6 maximum width of
the stacks' pads under the 1.6 um M8 straps. Its IR drop was 7.57% on VDD and
18.67% on VSS. This run gives the top its outline at freeze and a grid that
keeps to the deck, and takes the top to global route on it.

Outline
-------

The lane is now 125.01 x 105.84 um, which holds its routed cells at 46%.
``flow/arrangement.tcl`` builds a 414.72 x 276.48 um box (1.5:1, 114,663
um2) with a 2.16 um margin under the hub, and derives the notch from the
box: as tall as the arm above the lane row allows (135.0 um) and wide enough
for 30% of the box (254.83 um). Lane 0 and the factor SRAM then stand where
they stood, 2 um and 9.2 um apart, left of the notch.

Via arrays
----------

Each grid was generated on the top's floorplan and streamed alone, and the
kit's KLayout deck was run on it with only the rules of M5 to M9 and V5 to V8
(a diagnosis, not sign-off's run). Rules that sign-off counts as stock (the
AUX rules of self-aligned vias, M8 and M9 width and spacing) are left out of
the table.

.. list-table:: Markers in the rules that sign-off judges
   :header-rows: 1

   * - Grid
     - Markers
     - Rules
   * - run 060 (whole top, sign-off)
     - 24,569
     - V6.S, V8.S, M6.W.2
   * - M5 to M8 at 78 nm, six rows; partition stacks at 114 nm, five columns
     - 2,300
     - M7.W.2 (0.744 um M7 pads)
   * - partition stacks at 97 nm, four columns
     - 7,632
     - M8.L.1: pads centred on overlaps an odd number of nanometres wide
   * - partition stacks at 98 nm, four columns, partial stacks removed
     - 0
     -
   * - the same with M9 at 2.0 um every 6 um (the grid of this run)
     - 0
     -

The partitions' abstracts now give each M6 strap as pins of at least 12 um,
since sign-off's solver draws a partition's current at the middle of each
supply pin shape (run 060's current file showed 3.1 to 3.9 mA leaving each
strap's middle). An M9 strap over the 0.1 um gap between two pins got a
partial stack on each side, whose pads were centred off the grid. Only stacks
under a whole strap are kept, with their M7 and M8 pads, and every pin holds
at least one. check_supplies finds every shape of both nets connected.

M9 carries no signal at the top, so it went from 1.6 um every 10 um a rail
to 2.0 um (its maximum) every 6 um. The bump grids both got a row at
y = 12.5 um, over the hub: 696 feed points for VDD and 720 for VSS.

Top to global route
-------------------

The top was built in a worktree on this outline and grid, with the
partitions' views of runs 053 and 054 written again by the new
``flow/abstract.tcl`` (run 016), on 8 threads. It placed, built its tree and
routed globally without overflow (M7 at 14.7%, 1,016 hold buffers at the
tree). Timing did not close:

::

    setup at SS, by path group (ps)
      clk          WNS     -0.1
      input        WNS   -674.8  TNS  -4360.5
    in_data[168] (in)          (269.8, 143.4)
    input89/Y  BUFx12f         (273.8, 32.1)    41.1
    place8191/Y BUFx16f        (152.4, 261.4)  477.5
    u_hub/in_data[168]         (269.9, 23.7)   227.4, slew 684 ps

The views now carry a 320 ps slew limit on every partition input. The
ingress nets drop 120 um from the notch's edge to the hub over lanes 2 and
3, where the top has no rows, and placement's repair buffered them for that
limit on its wire estimate. The legalizer then put a buffer 230 um away in
the arm, so the net runs 350 um out and back. Before the limit was visible,
the port buffer drove the whole drop on M7. The next attempt either gives the
top's estimate M7's resistance for these drops or rows for buffers between
the lane row and the notch.

The factor store's gated clocks came to 94.1 ps of clock-pin slew at SS (135.8
ps in run 052) after each leaf buffer was moved over the middle of its
registers. A leaf still has registers spread over 100 um of the arm (seven
registers, y = 145 to 243 um), so the builder's clusters, not the buffers'
places, need to change.

The detailed route was stopped at its first iteration to leave the cores to
the lane and hub runs. IR drop, DRC of the routed top and flat timing were
not run on this grid.

ECO reroute, hub reproduction and the top's clock
=================================================

ECO stage on the routed lane
----------------------------

The lane's ECO stage on run 067's database adds five slew buffers and one
hold buffer, touching 12 nets. Its detailed route stopped in every earlier
attempt with::

    [ERROR DRT-1231] Pin times3_e4\[396\]_reg/D does not have access point

The register stands about 10 um from the nearest new cell, so neither a free
site beside new cells nor rerouting the nets of cells within 1 um of them
(both tried in run 067) reached it. Removing the wires of the failing cell's
nets and routing again (run 085) only moved the stop to another scan pin,
once on ``g_tree[1].sum_e5[4]_reg/SI`` and once on
``g_tree[0].sum_e5[4]_reg/SI``, each attempt taking about 20 minutes.
``flow/eco.tcl`` now routes every net again from new global routes when the
detailed route stops on DRT-1231 (run 088). That route did not converge.
It fell from 9,272 violations to 93 by the fourth pass and stayed at 93 to
the 64th::

    Viol/Layer          M1     M2     M3     M4
    Metal Spacing       28     59      0      0
    Recheck              0      1      4      1

The markers are spread over the lane, between the supply rails and the
clock tree's root nets (``clknet_0_clk_e6``, ``clknet_0_clk``), which the
full reroute had taken up with every other net, so the clock nets should
keep their wires. The round then stopped in its own extraction::

    [ERROR EST-0104] inconsistent parasitics state

the same error that stops the hub's second round in ``repair_design``. It
follows a second global route in one session, so the figures after a round
should be read in a session of their own. make deleted the lane's ECO
database, and the lane has no final database on its outline at freeze yet.

The rerouting of neighbours had also cost the hub. With it, the hub's ECO
stage rerouted 3,656 nets, 3,486 of them untouched neighbours, and left
-27.9 ps at SS (17 endpoints) and -5.8 ps of hold at FF (run 083). Without it
the stage gives run 078's database again, byte for byte (run 084).

.. list-table::
   :header-rows: 1

   * - Hub ECO stage, one round
     - Run 083 (neighbours rerouted)
     - Run 084 (touched nets only)
   * - Nets rerouted
     - 3,656
     - 170
   * - Setup at SS
     - -27.9 ps, 17 endpoints
     - +6.5 ps
   * - Hold at FF
     - -5.8 ps, 10 endpoints
     - +7.9 ps
   * - Slew pins over the limit
     - 9 at SS
     - 11 at FF

The lane's repair reports "No setup violations found" although the extracted
database misses setup by 14.1 ps on 6 endpoints at SS. The repair reads
placement estimates once the parasitics source is set to placement, and
those are optimistic on these paths, so the ECO stage does not close setup on
the lane. A later round that changes no cell now ends the stage.

Hub sign-off again
------------------

Run 084's database was signed off whole again with signoff 1.6d. The result
is that of run 081: OPEN on ``electrical`` alone, with 11 clock-gate test
inputs at 0.3317 ns against 0.32 ns at FF, and every other check passing.
The project's scan shift and four-state runs pass, and ``checks/final.tcl``
fails the listed utilization (38.43%).

The top's clock and ingress
---------------------------

Three changes to ``flow/mvpbs.tcl`` were judged at placement and at the tree,
on the hub of run 084 and on views of the lane written from run 067's routed
database before its ECO stage (runs 086 and 087).

- Ingress words 2 and 3 enter on the notch's horizontal edge, 1.08 um above
  lanes 2 and 3, where the top has no row. Their port buffers were legalized
  up to 230 um away, and ingress missed setup by 674.8 ps at global route
  (run 066). The nets are now held unbuffered through placement, and the
  worst input path reads +35.7 ps at placement. They are released after the
  tree, because the hub's registers trail the top's at FF: held, they missed
  hold by 65.3 ps at global route (run 087), and released, the hold repair
  puts a delay cell in the channel above each hub pin.
- The builder's leaves of the factor store's gated stage clocks spread a
  buffer's registers over up to 100 um. Each further group of registers
  within 20 um now gets a copy of its leaf buffer on the same input, so the
  tree keeps its depth (67 copies in run 087). The clock-pin slew at SS went
  from 94.1 ps (run 066) to 39.0 ps at the tree. Moved leaf buffers had
  landed on each other, because the orientation was set after the location
  and shifted the cell by a row, which stopped the legalization with
  DPL-0033.
- The top's registers arrive about 815 ps after the port at SS, later than
  the partitions' registers, because their leaves gain a stage after the
  build. Each partition's clock pin now gets delay buffers that bring the
  middle of its view's clock paths to the top's mean arrival at SS, in place
  of the fixed 80 ps on the hub. Run 087 gave the hub 4 buffers (79.9 ps) and
  the lanes 2 to 6 (42.8 to 130.7 ps).

.. list-table::
   :header-rows: 1

   * - Top, SS
     - Run 066
     - Run 087
   * - Worst input setup at placement (ideal clock)
     - -674.8 ps at global route
     - +35.7 ps
   * - Setup after the tree
     - -749.1 ps
     - -39.8 ps (ingress words 0 and 1 into the hub)
   * - Setup after global route and repair
     - -674.8 ps
     - -5.7 ps
   * - Clock-pin slew after the tree
     - 94.1 ps
     - 39.0 ps
   * - Global route overflow
     - 0 after 24 extra iterations
     - 0 after 24 extra iterations

Not done or not checked
-----------------------

- The lane's ECO stage has not finished on run 067's database, so the lane
  was neither streamed nor signed off on its outline at freeze, and the top
  was not rebuilt through make.
- The top's detailed route on run 087's global route was stopped after 40
  minutes to give the lane's route the cores. Its supply grid has therefore
  not been measured for IR drop or run through sign-off's DRC.

- Run 087 is the top on provisional lane views, written from the lane's
  routed database before its ECO stage, and its tree predates the release of
  the ingress nets for the hold repair. It was not built through make.

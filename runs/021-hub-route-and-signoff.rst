Hub route and sign-off on its own clock tree
============================================

The hub of runs/020-hub-tree.rst (tree of run 073), routed, repaired by the
ECO stage, streamed and signed off whole. These runs were made on a work
branch with its own numbering; here they are runs 077 to 082.

Route and sign-off
------------------

The detailed route took 19.5 minutes on 6 threads, with violations of 7,962,
1,235, 789, 48, 4, 4 and 0 by pass (run 077). The ECO stage's second round
stopped in ``repair_design``::

    [ERROR EST-0104] inconsistent parasitics state

The first round's reroute and fillers leave edits that the estimator has
not taken in, so the hub now runs one round (run 078)::

    routed
    SS: setup WNS -32.5 ps (30 endpoints), hold WNS 18.4 ps (0 endpoints), 1137 slew/cap pins
    after repair round 1
    SS: setup WNS 6.5 ps (0 endpoints), hold WNS 18.2 ps (0 endpoints), 0 slew/cap pins
    FF: setup WNS 117.9 ps (0 endpoints), hold WNS 7.9 ps (0 endpoints), 11 slew/cap pins

The 11 pins at FF are test inputs of clock gate clones, 567 of which hang
on ``test_mode``. A buffer for each tap's clones (run 080) changed the
route: the routed hub read -109.4 ps at SS, and the ECO's detailed route
stopped on ``DRT-1231`` (no access point on a scan flip-flop's ``SE``), so
the hub went back to run 078's scripts. The slew pins stay listed.

The whole sign-off run of run 078's database (run 081) is OPEN: every check
passes but ``electrical`` (the 11 pins at FF, listed) and the listed
utilization. The scan shift and four-state simulations pass on the final
netlist, after the project's clock gate model was given the larger drives.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 049 and 054
     - Runs 078 and 081
   * - Mean clock arrival at SS, TT, FF
     - 520, 399, 330 ps
     - 371, 294, 249 ps
   * - Clock skew (sign-off)
     - 77 ps
     - 30 ps
   * - Port registers from the mean, SS
     - 48.0 ps
     - 17.4 ps
   * - Clock-pin slew at TT
     - 89.5 ps, 2 pins over 60 ps
     - 34.3 ps
   * - Hold buffers at CTS
     - 4,583
     - 2,461
   * - Setup at SS
     - -18.1 ps (broadcast outputs), -4.3 ps (``fac_en``)
     - +4.6 ps (broadcast output), +12.5 ps (``fac_en``)
   * - Hold at FF
     - +4.6 ps
     - +6.0 ps
   * - Slew pins over 0.32 ns
     - 1 at SS
     - 11 at FF
   * - Cells, cell area
     - 22,660, 3,278 um2
     - 19,730, 2,952 um2
   * - Utilization (checks/final.tcl)
     - 42.65%
     - 38.43%
   * - Power on the workload, IR drop
     - 14.3 mW, 0.37%
     - 12.3 mW, 0.31%

Not done or not checked
-----------------------

- Flat timing of the top was not run: the top has not been rebuilt on this
  hub. Its ``partition_clock_delay`` of 80 ps on the hub was set for the old
  tree's 520 ps and has to be set again.
- The minimum input delays rest on the top's tree of run 061. A rebuilt top
  changes u and s in the budget table.
- The stage hashes of run 078 were refreshed by hand before its ECO stage,
  since ``eco_rounds`` changes no earlier stage. A rebuild of the hub from
  the committed scripts on 6 threads (run 082) gave run 078's DEF, netlist
  and SPEF again, byte for byte apart from the SPEF's date, so run 081's
  sign-off stands for it.
- The utilization attempts stopped at global route; their detailed route
  and timing closure were not tried.
- The comment on ``eco_rounds`` in ``flow/mvpbs_hub.tcl`` names run 078 by
  the work branch's number, 068. It is left as it is, since a change to the
  script would rebuild the hub from its floorplan.

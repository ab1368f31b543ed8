Lane placement timing
=====================

The lane at ``TABLES_PER_PASS = 1`` places at 125.01 x 108.0 um with every
register-to-register and output path met at SS, with the 5% derates, 30 ps
of setup uncertainty, scan flip-flops and the clock gates in, and clocks
still ideal. One input group misses by more than 50 ps::

    Startpoint: lane_id[0] (input port clocked by clk)
    Endpoint: negative_count_e4[6]_reg
                                 -86.3   slack (VIOLATED)

The path leaves the port at the budget of 500 ps and runs through 17 gates
of ``mvpbs_weight_map`` (about 520 ps) into the E4 register
``negative_count_e4``, the count of negative terms for the carry-save
reduction. ``lane_id`` is static, tied at the top, but its port budget leaves
the weight map only half a cycle, while the same logic from ``factors`` and
``bank_e3`` has a full one. The stage that is too long is therefore E4 in
``mvpbs_weight_map``, from ``lane_id``: registering ``lane_id`` inside the
lane, or deriving the count from a registered lane number, gives it a full
cycle. No timing exception was written for it, since a false path from a
static input would need a proof that it never changes in operation.

.. list-table::
   :header-rows: 1

   * - Group
     - WNS, ps
     - TNS, ps
   * - clk (register to register)
     - 75.3
     - 0
   * - input
     - -86.3
     - -639.1
   * - output
     - 57.4
     - 0

The run reached 31,546 cells and 4,209 um2 (42.0% with the taps). The
worst hold slack, with ideal clocks, is 0.9 ps. Global placement ran
routability-driven and ended at a density overflow of 0.10, reporting that
it could not reach its routing target (GPL-0089, minimum observed congestion
1.02), so the lane's routing is the next thing to check.

The RTL now registers ``lane_id`` inside the lane (``lane_number``) before the
weight map. The next placement (run 014) met every group: register to
register 92.8 ps, inputs 137.2 ps, outputs 57.5 ps, hold 39.9 ps with ideal
clocks, at 31,831 cells and 42.2% utilization.

Lane control mutants and the enable schedule
============================================

The lane's control mutants scored 13 of 20 against 14 with the unit's bench
alone (run 062). Every survivor changed only an enable inside the
lane. The hub takes ``rd_data`` and ``res_data`` only in valid cycles, so no
port of the unit shows them, and sign-off's benches may not reach inside the
design::

    fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The lane's SRAM and clock-gate enables are now specified in Specification,
Lane enables. Two benches check them. The lane's own bench
(tb/mvpbs_lane_tb.sv) drives one lane at its ports and checks both outputs
in every cycle, so a register loaded outside its valid edge or a request
taken in reset fails it. It reaches no signal inside the lane and is given to
sign-off as an extra bench of ``mvpbs_lane``. The enable checker
(tests/enables/) is bound into the lane on the RTL and compares every SRAM
and clock-gate enable with the schedule in every cycle, and counts each
SRAM's reads and writes in each accumulator. Sign-off does not run it.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Mutant
     - Change
     - Caught by
   * - 94
     - reset value of ``read_valid`` stuck at 1: ``rd_data`` loads after a
       reset
     - lane bench
   * - 101
     - ``read_valid`` stuck at 1: ``rd_data`` loads in every cycle
     - lane bench
   * - 104
     - ``local_rst_n`` stuck at 1: requests are taken in reset
     - lane bench, reset run
   * - 18 (all)
     - ``valid_e3`` stuck at 1: ``res_data`` loads with no slot
     - lane bench
   * - 92, 93, 106, 109; 8, 12 (all)
     - an SRAM's chip enable held high or widened to the other bank: reads
       that no output uses
     - enable checker only

.. list-table::
   :header-rows: 1

   * - ``make mutants-mvpbs_lane``
     - Run 062
     - Run 063
   * - control
     - 13 of 20 (65%)
     - 16 of 20 (80%)
   * - all
     - 27 of 30 (90%)
     - 28 of 30 (93.3%)
   * - by the unit's bench alone, which binds at a release
     - 13 and 27
     - 13 and 27

Coverage of the lane stays at 100% of lines and branches
(``make coverage-mvpbs_lane``). ``make bench-cases`` shows each new check
failing on its bad input. The lane bench was also run by hand, with
Verilator, on the final lane netlist of run 053, from zeros and from all
ones, and passed both runs. Sign-off's gate-level runs were not repeated,
since the lane was not rebuilt.

Still open: at a release only the unit's bench counts, and the lane stays at
13 of 20. Sign-off sets aside a mutant that only adds reads that no output
uses when its analysis finishes, and it did not finish on the lane.

Scan enable tree
================

The first placed lane and hub met their functional paths within reach, but
the electrical report showed the scan enable as one unbuffered net to every
scan flip-flop::

    scan_en                               320.00 13913.03 -13593.03 (VIOLATED)
    u_gather.bc_data[501]_reg/SE          320.00 94320.77 -94000.77 (VIOLATED)

The functional constraints hold ``scan_en`` and ``test_mode`` at 0 by case
analysis. ``buffer_ports`` skips an input under case analysis and
``repair_design`` never repairs a constant net, so the 3,467 enable pins of
the lane and the 4,448 of the hub hung on the port's own net. The same held
for ``test_mode`` at the clock gates.

The flow now removes the case analysis on the two ports after reading the
constraints, so that repair builds both trees and the shift paths through
SI are timed as well. Sign-off still holds the ports at their values in each
mode. Timed at 1 GHz, the hub's enable tree across the 400 um strip then
became the worst input path (-144.7 ps, from ``scan_en`` to
``u_body_terms.weights[20]_reg/SE`` through four BUFx5 of 120 to 140 ps
each). The enable toggles only in shift mode, at 100 MHz, so the flow gives
paths from the two ports ten cycles for setup and nine for hold, as the
shift mode has.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Worst enable slew, ps
     - Input WNS, ps
     - Output WNS, ps
   * - enable constant
     - lane
     - 13,913
     - -82.9
     - 129.6
   * - enable free
     - lane
     - within limits
     - -97.1
     - 88.9
   * - enable constant
     - hub
     - 94,321
     - -183.4
     - -199.8
   * - enable free
     - hub
     - within limits
     - -112.0
     - -118.8
   * - enable free, timed at 1 GHz
     - hub
     - within limits
     - -144.7
     - -192.8

The RTL changed between some of these runs, so their slacks differ by more
than the enable alone explains. The lane's worst input path and the hub's
worst output path are unchanged in kind, and are the subject of the
placement records.

The same runs showed a repair buffer with its supply pins open
(``load_slew5362/VDD is not connected``): the supply check after detailed
placement caught it, and the flow now runs ``global_connect`` after
``repair_design``.

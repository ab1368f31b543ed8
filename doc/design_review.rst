Design review
=============

The plan was reviewed before design work by readers who had no part in it,
working concrete cases through it. DR-1 to DR-14 are the findings of the
first review and R2-1 to R2-6 those of a second review of the plan. R3-1 to
R3-9 come from a review of the changed specification (body beats first,
body terms in the hub, one table per pass), by a reader who saw only the
requirements and the specification. R4-1 to R4-5 were found by the runs of
the first full pass and the work that followed it, not by a reader. The
specification holds every fix listed here. "pass" in the last column is a
testbench run that passed under the sign-off command's bench check on the
RTL at one table per pass; run numbers refer to runs/.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 30 20

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1 Rounding at ties
     - A[0] = 2^47 with w_1 = 1 gives C[256] = 2^47, which rounded half up
       and then negated is sent as 0xFFFF_0000_0000_0000, while a'[1792]
       rounded half up is 0.
     - serious
     - The delivered value is a' rounded half up. The lane rounds C half
       down for every value but a'[0], which it rounds half up.
     - reference model, and in revision 2 the rounding run, with exact
       ties of both signs, ties plus and minus one and wraps past 2^64, on
       a'[0] and on negated values at offset 0 of every lane, and every
       weight; weights with rounding (pass, run 068)
   * - DR-2 Hub bisection
     - About 640 nets cross every cut along the hub against 656 M4 and M6
       tracks in an 18 um hub, before the hub's own wiring.
     - serious
     - The broadcast is split between the hub and the channel above it,
       body taps cross on a narrow bus, the box is rescaled, and the hub's
       height comes from the track budget.
     - trial placement, track budget per cut, and the global routes: the
       hub routed and signed off (runs 038, 050, 054), the channel above it
       10.8 um and the top's global route without overflow (runs 046, 051)
   * - DR-3 Core reset in mid-traffic
     - With every credit held by the receiver, ``rst_n`` clears the
       counters and the credits returned during reset are lost, so the unit
       deadlocks after release. Stream framing and an accepted factor write
       are lost too.
     - serious
     - Registered ``resK_up`` per stream with credits void when it falls,
       ``resK_last`` on each accumulator, register-port requests held until
       the core completes them, and one credit from every stream for each
       slot. Resynchronization at ingress was later replaced (R2-4).
     - reset_core, with ``rst_n`` alone in mid-traffic, full rate afterwards
       and a factor write in flight, and credits (pass)
   * - DR-4 Sustained rate
     - A pass that starts only on a full bank, with registered hand-overs
       both ways, cannot turn the bank round in time, and the rate falls to
       515 or 516 cycles.
     - serious
     - The bank is released with its last read and the hand-over fits in
       the spare cycles. The start condition later moved to the last beat,
       with the body beats first (R2-1).
     - workload, ``cycles_per_acc`` of 1,024 at one table per pass (pass)
   * - DR-5 IR split
     - At about 1.7 W/mm2 in the lanes the top alone drops 1.3 to 2.7% with
       its bumps 50 um apart, more than a 2.0% share, while a partition
       drops about 0.2% of a 1.0% share.
     - serious
     - 2.5% to the top and 0.5% to each partition, each rail on its own
       bump grid, and sources as points under each pad.
     - ir check at every level: the hub passes; the lane drops 0.51% and
       0.72% and the top 7.57% and 18.67% (listed, runs 053, 054, 060)
   * - DR-6 a'[0] not negated
     - A[1792] = 1 with w_1 = 1 gives a'[0] = C[0] = -1, but a stream that
       negates every value sends +1.
     - minor
     - The hub negates every value but lane 0's segment-0 value at
       offset 0.
     - weights, directed a'[0] case (pass)
   * - DR-7 Overrun flag clock
     - Ingress waits exactly one ``clk`` cycle between two ``axi_clk``
       edges, and a flag on ``axi_clk`` never sets.
     - minor
     - The sticky flip-flop is on ``clk``, set over clear, and read back to
       ``axi_clk`` as a timed path.
     - overrun in revision 2, with a one-cycle wait at beat 2 that sets the
       flag, and one against a clear in the same cycle (pass, run 068)
   * - DR-8 Latency
     - The latency was both bounded and allowed to change, so the
       key-switch array could not time its key prefetch to it.
     - minor
     - The latency is exactly 8 cycles, with the output register as the
       eighth stage.
     - latency run, 12 cycles from the last ingress beat (pass); the
       latency script on the final netlists, 8 registers (pass, run 060)
   * - DR-9 Port budgets and insertion delay
     - Charging up to 480 ps of clock insertion to the 450 ps result budget
       leaves nothing for the port. Sign-off counts from the mean arrival,
       but a port register far from the mean still loses slack.
     - minor
     - Port registers are placed at their pins and clocked near the mean
       arrival.
     - sign-off clocks and slack checks at every level (the top's pass its
       port budgets, run 060), and the flat timing script
   * - DR-10 Lane size
     - 3,700 to 4,000 um2 of lane cells before routing, plus 8 to 24%
       growth, exceed the 4,136 um2 that 46% of the first-cut lane allows.
     - minor
     - Lanes are 125 x 105 um and are sized again from routed area.
     - routed utilization script: 45.4% (listed, run 053)
   * - DR-11 M7 over lane 1
     - Lane 0's 1,070 nets take 58% of the 1,843 M7 tracks over lane 1, and
       about 70% with straps.
     - minor
     - Lane 0 is offset so that its bus spreads over lane 1 and the channel
       beside it, and the top has only vias on M7 there.
     - the top's global routes: the router halved M7 over the partitions
       (a transition layer over their M6 obstruction); with that obstruction
       shown as routing obstructions the route has no overflow and lane 0's
       bus takes M7 over lane 1 (runs 047, 051, 055,
       runs/014-top-transition-and-skew.rst)
   * - DR-12 Stage budget
     - After LVT clock to output and derate a stage has about 815 ps of
       logic, not 840, and E5 fits only in LVT or faster cells.
     - minor
     - Budgets are stated for LVT, and SLVT is used only where needed,
       within its limit.
     - trial placement, timing at SS: runs 017 to 019, within 50 ps at
       every level; placed, global-route and routed timing by stage in
       runs/runs.csv (the top's runs 051 to 060)
   * - DR-13 Throughput of 514 against 512
     - The lanes compute for 512 cycles but an accumulator takes 514.
     - none
     - Not a fault. Ingress carries 2,056 coefficients at four a beat, which
       sets 514.
     - workload, ``cycles_per_acc`` of 1,024 at one table per pass (pass)
   * - DR-14 Cell ceilings at twice the estimates
     - A ceiling near the estimate would fail on synthesis settings alone,
       which move the count by half.
     - none
     - Not changed. The size is steered by TABLES_PER_PASS and reported
       against 122,000 cells, and the throughput goal is tightened to the
       chosen configuration at RTL freeze.
     - first synthesis counts, run 001; the sign-off size check (not yet
       run)
   * - R2-1 Pass start
     - With TABLES_PER_PASS = 2, a 300-cycle stall after beat 511 lets the
       first pass reach its body slot with stale taps, and an early
       ``in_last`` leaves the sequencer waiting with the bank held.
     - serious
     - The body beats are sent first (beats 0 and 1), and a pass starts
       only when beat 513 is taken with ``in_last``.
     - ingress, with a long stall before the last beat and an early
       ``in_last``, and workload (pass)
   * - R2-2 Body-tap sets
     - Three accumulators are live but only two tap sets exist, so new body
       beats overwrite the taps of an accumulator whose last body slot waits
       for a credit.
     - serious
     - The hub computes the body terms from the taps within 160 cycles of
       the accumulator's start, whatever the credits, and frees the set
       then. Two sets are kept and ingress holds beat 0 while neither is
       free, which the 160-cycle bound makes unreachable in operation.
     - credits, with an accumulator held for hundreds of cycles at its
       start while the next one loads
   * - R2-3 Credits after a core reset
     - After a core reset the receiver either returns the credits it had
       given, overflowing the counter, or waits for beats that never come,
       leaving the unit without credits.
     - serious
     - After ``resK_up`` rises the receiver sends one credit for each free
       slot, then one for each kept beat as it drains.
     - reset_core and credits (pass)
   * - R2-4 Ingress after a reset
     - Ingress cannot tell a reset in mid-accumulator from a power-up
       reset, and dropping to the next ``in_last`` throws away a good
       accumulator.
     - serious
     - An ``in_first`` input marks beat 0. After a reset or a framing error
       ingress drops beats until one arrives with ``in_first``.
     - ingress and reset_core (pass)
   * - R2-5 Factor choice
     - Nothing selects the four factors or says when the choice is
       sampled, so a write during an accumulator has no defined result.
     - serious
     - TABLE_SELECT holds four 8-bit indices and is sampled at beat 0. The
       factors are fetched then and carried with the bank.
     - regs and weights (pass)
   * - R2-6 AXI reset during a factor write
     - ``axi_rst_n`` in the middle of a factor read-modify-write changes
       the address or data under the core and corrupts factors that were
       not addressed.
     - serious
     - The core copies address, data and strobes when it takes a request
       and finishes regardless of ``axi_rst_n``. The register port takes a
       new transaction only after the core is idle, and starts a request
       only on a handshake, so a write whose valid bits fall as
       ``axi_rst_n`` is asserted is not carried out.
     - reset_axi, with writes to a factor, TABLE_SELECT and CTRL left
       without a handshake, and reset_both (pass)
   * - R3-1 First beat in mid-accumulator
     - With ``CTRL.ENABLE`` cleared, an ``in_first`` in mid-accumulator was
       taken as a new beat 0, so clearing ENABLE did not stop ingress.
     - serious
     - Such a beat is dropped as a framing error while ENABLE is 0. While it
       is 1 the new accumulator reuses the discarded one's bank and tap set,
       which the specification now states.
     - ingress, with ENABLE cleared and set (pass)
   * - R3-2 Meaning of the overrun flag
     - At one table per pass the engine's 514-beat accumulators wait at beat
       2 for about 510 cycles of every 1,024 in normal operation, so a flag
       set by that wait marks the rate difference, not a fault.
     - serious
     - Open: the meaning goes to the customer with the register map, which
       is marked as awaiting approval (Interfaces, Revision 2). Revision 2
       implements the flag as worded.
     - overrun and workload in revision 2: the flag stays clear with
       accumulators 1,024 cycles apart and is set at full rate (pass, run
       062)
   * - R3-3 Broadcast across the cut between lanes 1 and 2
     - With a pin group under each lane, a broadcast bit routed in the
       channel needs one top-level net for each lane beyond the cut, so the
       cut carries more than the 640 nets counted, and a channel bit runs
       about 260 um against the 100 ps of wire in the budget.
     - serious
     - Fixed in the hub. Its first global route with the whole broadcast
       inside did not finish. The low half stays in the hub with a pin group
       under each lane, and the high half leaves the hub once (``bc_high``),
       under the lane whose data it carries, and runs as one top-level net
       to the four lanes in the channel above the hub, so no bit crosses a
       cut twice. The hub grew to 21.6 um, and the budget gives ``bc_high``
       550 ps outside the hub. At the top the channel held 739 of a
       diagnostic route's overflow at 8.64 um and 104 at 10.8 um, and is
       now 10.8 um. The top's detailed route ended with no violation (run
       055).
     - hub global route (runs 030, 032, 033, 036); top global routes (runs
       046, 047, runs/013-top-route.rst)
   * - R3-4 Ingress rate stated twice
     - The interface said that ingress takes one beat every cycle in steady
       state, which holds only at two tables per pass.
     - minor
     - The specification states 514 beats in every 1,024 cycles at one table
       per pass.
     - workload (pass)
   * - R3-5 Beat-0 hold
     - A reading that starts an accumulator only at its first slot finds the
       beat-0 hold reachable when credits stop.
     - minor
     - The specification states that an accumulator starts, and its body
       terms are formed, whatever the credits, so the hold needs two
       unstarted loaded accumulators, which two banks do not allow.
     - credits (pass)
   * - R3-6 Register port during a core reset
     - The specification did not say that the register port takes no new
       transaction while the core is in reset, which the requirements ask
       for every port.
     - serious
     - Stated. The core reports busy while in reset, and the register port
       also reads the core's first reset register as busy, so no handshake
       falls after the first edge at which the core is held in reset.
     - reset_core, with a read and a write presented at both phases of
       the reset against ``axi_clk``, and the ready and handshake checks in
       every run (pass)
   * - R3-7 Both resets together
     - A transaction that the core has taken can be lost when both resets
       start together, which neither reset's rule allowed.
     - minor
     - Stated: with both resets a transaction in flight is done whole or not
       at all, and is not answered.
     - reset_both (pass)
   * - R3-8 Hub factor inputs
     - The hub's ``fac_*`` inputs had no row in the budget table.
     - minor
     - Added at 550 ps, as the other inputs from the top's registers.
     - early sign-off run of the hub (pass)
   * - R3-9 Minimum delays between partitions
     - The lane assumed 50 ps of minimum input delay where the hub's minimum
       output delay was 0, so hold could pass at both levels and fail flat.
     - minor
     - Every minimum input delay between partitions is 0.
     - flat timing across the hierarchy (run 061: hold -24.4 ps at FF, see
       R4-2)
   * - R4-1 Hub tree and hold budgets
     - The hub's tree had 284 to 607 ps of insertion and 108 to 149 ps of
       skew, and its inputs, held to a minimum delay of 0 against registers
       late in the tree, took 4,583 hold buffers.
     - serious
     - A tree of the hub's own along the strip, and minimum input delays
       derived from the driving level's arrival, clock-to-output time and
       OCV.
     - the hub's own tree (run 073), routed and run whole through sign-off
       (run 199: hold +8.5 ps at FF); at the top each partition's clock pin
       has a feed of its own (run 208)
   * - R4-2 Views against flat timing
     - The partitions' views passed setup by 31.7 ps and hold by 1.1 ps at
       the top where flat timing missed by 60.4 ps and 24.4 ps: the views'
       check arcs had no derates and no input slew.
     - serious
     - Check arcs timed again with the derates over the input slew, and a
       320 ps slew limit on every partition input.
     - run 016 (the broadcast into lane 0 within 2 ps of flat timing); run
       209 (the hub's ``in_valid`` arc within 2 ps; the port budget's
       reference register 52.9 ps apart); run 213 (flat: setup -27.2 ps,
       hold -3.9 ps)
   * - R4-3 Supply grid via arrays and IR
     - The top's grid broke V6 and V8 spacing and M6 width in 24,569 places,
       and dropped 7.57% and 18.67% with each partition's current drawn at
       the middle of whole-strap pins.
     - serious
     - Stacks built to the deck's cut pitches and widths, partition straps
       given as 12 um pins, M9 at 2 um every 6 um, a bump of each rail over
       the hub.
     - run 065 (no judged marker on the grid); run 210 on the routed top
       (DRC passes, IR 1.60% on VDD and 2.37% on VSS)
   * - R4-4 Outline at freeze
     - The first pass was 420.012 x 280.8 um, over the 115,000 um2 that the
       lanes at 46% allow.
     - minor
     - 414.72 x 276.48 um with the notch at 30% of the box, and the lane at
       125.01 x 105.84 um.
     - runs 066 (global route without overflow) and 067 (lane at 46.6%);
       run 210 (the routed top at 114,662 um2, sign-off's goals pass)
   * - R4-5 Lane control mutants
     - Seven control mutants of the lane survived the unit's bench, since they
       only widen SRAM or clock-gate enables that no port shows.
     - minor
     - The lane's SRAM and clock-gate enables are specified, checked on the
       RTL by an enable checker, and the lane has a bench of its own.
     - runs 062 and 063 (16 of 20 with the lane's bench); release bar still
       13 of 20

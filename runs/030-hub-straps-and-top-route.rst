Hub strap placement and the top's first clean detailed route
==============================================================

Runs 179 to 184. The hub was built again by make with its M6 strap pairs
moved up (run 179), and its sign-off runs read the result (runs 182 and
183). A scratch copy of the top tried the obstructions' effective width
(run 180). The top was built by make on the new hub with two routing fixes
(run 181). A scratch copy of the hub tried M5 straps every 2.7 um (run 184).
The top's sign-off run and the scratch hub's IR run had not ended when this
record was written, so neither has a figure here.

Hub IR drop: M6 pairs over the top rows (run 179)
-------------------------------------------------

Run 176 read 0.761% on VDD and 0.805% on VSS, in the top rows, 2.6 um above
the last M6 pair. ``flow/pdn_partition.tcl`` now starts the pairs 1.9 um
higher (offset 2.029 um), so the highest pair (y = 19.165 to 19.837 um)
lies over those rows, with the same number of M6 tracks.

Run 182 (``signoff run --only ir`` on run 179): VDD 0.528%, VSS 0.551%,
against 0.5%. The drop is lower but still in the top rows: 0.8 to 1.3 mV
on average at y = 18.5 to 20.5 um, against 0.2 to 0.4 mV in the middle
rows. In those top rows it is 0.82 mV under a VDD M5 strap and 1.12 mV
midway between two straps 5.4 um apart, so most of it is in the path from
the cells up to M6, not in the distance to an M6 pair. The lane has its M5
straps every 2.7 um (Specification, Supply grid). Run 184 tries the same
pitch in the hub.

The new placement missed elsewhere. Run 183 (whole sign-off run on run 179):
SIGNOFF FAIL. slack fails at func SS, -15.5 ps from ``in_first`` to
``u_ingress.acc_ready_reg``, through a hold buffer of 77 ps on the input.
electrical fails on 25 pins at SS (54 at FF): the test-enable inputs of
the body-term clock gates, on a net of 77 loads spread over 85 um from one
BUFx24, at 0.354 ns. The ECO stage's ``repair_design`` runs on placement
estimates and left them. Run 169 had neither miss.

Hub scratch: M5 straps every 2.7 um (run 184)
---------------------------------------------

Run 184 is run 179 with M5 straps every 2.7 um. After the ECO stage it has
SS setup +0.1 ps, FF hold +3.9 ps and no slew pin. Its IR run had not ended
at this record. The change is not in the flow.

Top: pad columns blocked track by track (runs 180 and 181)
----------------------------------------------------------

Run 180 gave each column obstruction an effective width of 0.032 um. Its
global route and first six passes were the same as run 175's (3389, 504,
380, 69, 37, 37). Its reports at each pass still held the 28 M7 spacing
violations beside obstructions, so the router does not read that width.
The router keeps a wire at the minimum spacing of 0.032 um from a fixed
shape, and its checker spaces any shape wider than 0.032 um at 0.072 um.
``flow/pdn_top.tcl`` now blocks each M7 track whose wire would come within
0.072 um of a column's pads, with an obstruction of the wire's own width:
2,859 strips on 241 columns.

Runs 175 and 178 also had three ``fac_data`` nets shorted into the hub's
left-edge obstruction. Their guides in run 178 climb from the M4 pin to M7
inside the global-route cell at x = 8.55 to 9.12 um, which lies only 0.09
um outside the hub. A net that left the pin westwards on M4 was clean.
``flow/mvpbs.tcl`` now closes that cell to every layer but M4, for both
routers (five obstructions).

Run 181 (make, on the hub of run 179):

.. list-table::
   :header-rows: 1

   * - Top
     - Run 175
     - Run 181
   * - global route, SS setup after repair
     - -3.6 ps
     - -34.0 ps (ingress into the hub)
   * - global route, FF hold after repair
     - +10.1 ps
     - +7.6 ps
   * - overflow
     - 0
     - 0
   * - detailed route, violations by pass
     - 3389, 504, 380, 69, 37 ... 10 at pass 21 (stopped)
     - 3139, 543, 414, 12, 1, 1, 0
   * - after the ECO stage
     - not reached
     - SS -36.8 ps, FF hold -2.0 ps (final), 0 slew pins, 1 short

This is the first top to finish detailed routing with no violation since
the grid was rebuilt. The ECO stage's route left one M6 short at lane 0's
left edge (``net9040``, x = 33.9 um). The setup miss is ``in_valid`` into
the hub. The hub of run 179 gives that pin a setup arc of 112.6 ps, and its
clock insertion grew by 23 ps over run 169's (329 to 400 ps against 306 to
375 ps). The hub's ingress timing therefore sets the top's slack.

Open
----

- The top's sign-off run on run 181 (DRC, IR, slack) and flat timing.
- The hub: IR (0.528% and 0.551%), setup -15.5 ps, and 25 slew pins in run
  179. Run 184, with M5 every 2.7 um, meets timing and slew at the flow's
  reports. Its IR is not yet measured.
- The top's setup into the hub, and the short at lane 0's edge.

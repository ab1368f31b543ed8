Placement closure at every level
================================

After the body terms moved into the hub, the hub's broadcast left the gather
register for four pin groups, one under each lane, and run 015 missed on
those outputs::

    Startpoint: u_gather.bc_data[57]_reg
    Endpoint: lane_bc_data[1593] (output port clocked by clk)
                                -183.2   slack (VIOLATED)

The output delay was still 650 ps, the figure for a broadcast that left the
hub from one place and crossed the whole top. With a pin group under each
lane, the top-level wire is only the channel above the hub, about 100 ps, so
the split of the E2-to-E3 transfer is 550 ps in the hub, 100 ps of top wire
and 350 ps in the lane, and the hub's lane-facing outputs get 450 ps. The
lane's read and result data arrive at the hub pins after the lane's 300 ps
and the same 100 ps, so those inputs get 400 ps. The lane's own budgets are
unchanged. The specification's budget table and ``signoff/mvpbs_hub.toml``
carry the new figures.

The next hub placement missed on one endpoint::

    Startpoint: g_stream[3].u_stream.beat_data[70]_reg
    Endpoint: scan_out[2] (output port clocked by clk)
         2   77.2   28.7   47.3  125.5 v wire10446/Y (BUFx24_ASAP7_75t_L)
                  1202.9  398.5  524.1 v scan_out[2] (out)
                                -104.1   slack (VIOLATED)

Chain 2 ends at the right end of the strip and its scan-out pin is on the
left end, about 390 um away, and repair left the net as one wire. Placement
now runs ``repair_design -max_wire_length 150``, which buffers such nets.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Setup WNS, ps
     - Hold, ps
     - Utilization
   * - ``mvpbs_lane``
     - 018
     - +57.5 (outputs)
     - +39.9
     - 42.2%
   * - ``mvpbs_hub``, before
     - 015
     - -133.5
     - +10.9
     - 39.3%
   * - ``mvpbs_hub``, after
     - 017
     - +17.3 (inputs)
     - +11.0
     - 42.9%
   * - ``mvpbs``
     - 019
     - -27.7 (one input, ``scan_in`` to a lane)
     - +14.5
     - no target

Timing is at SS with the 5% derates, 30 ps of setup uncertainty, scan
flip-flops and clock gates in, and ideal clocks. The lane's utilization of
42.2% at placement is below its 46% target on purpose: the target is
measured on the routed database, and cell area grows by 8 to 24% through the
clock tree, hold repair and routing. No clock tree, routing, extraction or
hold at FF was run.

Hub placement timing
====================

The hub places in its 400.032 x 17.28 um strip at 48.2% utilization, with
the inputs met and its register-to-register paths 36.6 ps short, inside the
50 ps allowed at placement. The outputs to the lanes miss by far more::

    Startpoint: u_gather.bc_data[344]_reg
    Endpoint: lane_bc_data[1880] (output port clocked by clk)
                                -497.7   slack (VIOLATED)

``mvpbs_gather`` holds one E2 register for each broadcast bit, and the hub
drives it to four copies of the port, one under each lane, as the pin plan
places them (``lane_bc_data`` bits ``512k`` to ``512k+511`` under lane k,
lane 0's under lane 1). A copy's pins lie up to about 300 um from wherever
the register sits, and the output budget of 650 ps leaves 350 ps for the
clock to output, the buffers and that wire. In this run the last port buffer
drives 71 fF to lane 3's pin, with a slew of 1,127 ps at the port::

     1   70.8  180.0   82.0  450.1 ^ output2875/Y (BUFx3_ASAP7_75t_L)
              1126.5  367.6  817.7 ^ lane_bc_data[1880] (out)

An earlier run, before the lane's write pins moved, missed the same outputs
by 124 ps, so the figure moves with placement, but no placement of a single
register meets four pin groups spread over the strip. The stage that is too
long is the E2 to E3 transfer: the gather register needs one copy for each
lane (or for each pair of lanes, placed between them), each beside its pins.
The write data from ingress behaved the same way (-98 ps from
``u_ingress.lane_wr_data[30]_reg`` to lane 0's pins) until the lane's write
pins moved to its right end, next to where ingress words 0 and 1 come down,
and words 2 and 3 were placed over their lanes' write pins.

.. list-table::
   :header-rows: 1

   * - Group
     - Before the pin move, ps
     - After, ps
   * - clk (register to register)
     - 80.6
     - -36.6
   * - input
     - -4.9
     - 7.4
   * - output
     - -123.8
     - -497.7

The RTL also changed between these two runs, which moved the body-term
paths (``u_body_terms.weights`` to ``term``) from the input group into the
register group.

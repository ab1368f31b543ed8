ECO stage routed apart, the lane on its outline at freeze
========================================================

Parasitics in the repair
------------------------

Before each run below, the lane's routed database of run 067 was loaded
in scratch sessions with its extraction and repaired without writing.
With ``est::set_parasitics_src placement`` and with no estimator source,
``repair_design`` found the same five slew violations and inserted five
buffers. On the extracted values alone it took the lane from -14.1 ps
(6 endpoints) and 161 slew pins at SS to +5.7 ps and no slew pin:

.. code-block:: none

    worst slack max -14.1
    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
    worst slack max 5.7

The 161 pins hang on five nets: four scan-enable nets (``place2874`` and
the ``times*_e4`` and ``g_tree`` enables, up to 423 ps) and the E4 select
net behind ``place2097``, a BUFx2 with 12 loads that takes 219.6 ps on
the worst path. The detailed-routing source is no alternative in this
session, as it wants global routes, and ``repair_design`` stopped with
signal 11 in ``grt::GlobalRouter::getPinGridPositions``.

Run 096 (lane) and run 097 (hub) ran the stage with no estimator source,
decap and fill placed ahead of the router, and the clock nets kept when
every signal net is routed again. Both stopped on DRT-1231 in the first
route, the hub on ``u_body_terms.g_bank[0].g_table[3].term[54]_reg/SI``,
which run 078 had routed without it. Fill ahead of the router is therefore
not the cause. The hub's route of every signal net in the same session fell
from 8,254 violations to 93 by the fifth pass and stayed there to the 64th
(36 shorts, 22 cut-spacing, 15 end-of-line keep-out, 9 metal-spacing and
8 recheck markers between signal nets). Its repair differed too: 96 cells
added, setup -37.0 ps at SS (3 endpoints), hold -4.6 ps at FF. Run 096 was
stopped in the same kind of route.

Route apart on DRT-1231
-----------------------

``flow/eco.tcl`` now keeps the first route of runs 078 and 084 as it was
(placement source, touched nets only, fill after the router). When that
route stops on DRT-1231, every wire is removed and the repaired placement
is routed again as the route stages do it, in sessions of their own:
``flow/eco_route.tcl`` runs pin access and the global route in one, fill
and the detailed route in the next, and ``flow/eco_figures.tcl`` reads the
extraction and the figures in a third. The stage then ends its rounds,
since its own session no longer holds the routed database.

With it, the hub's stage gave run 078's database again, byte for byte
(run 099, sha256 ``4fd982bd...``), so the hub's final database and views
did not change.

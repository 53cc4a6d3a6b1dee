tile-eco-9: trials of the tile's repair edit on the routed tile
===============================================================

The tile's repair script (``flow/scripts/tile_eco.tcl``) was run on the routed tile of tile-route-5 in a scratch flow variant, against the partition's base views, to judge the round's settings before its route. The settings were those of ``TILE_ECO_SETTINGS`` with ``ECO_CLOCK_SLEW`` at 50 ps and a hold margin of 15 and then 10 ps. The sessions stopped before legalization or were stopped in the route, and their results were not kept. Figures are estimates on the routed tile's extraction at SS and FF with 5% OCV.

All trials read the same routed tile and made the same setup and slew edits:

.. code-block:: text

   eco: extracted setup -82.4 ps, tns -3122.5 ps, hold -15.1 ps, tns -795.5 ps, 781 pins over 320 ps
   eco: setup pass 1, 252 cells to SLVT, setup -17.9 ps
   eco: setup pass 2, 21 cells to SLVT, setup -4.3 ps
   eco: setup pass 3, 0 cells to SLVT, setup -4.3 ps
   eco: slow edges mended, setup -4.3 ps, tns -4.3 ps, hold -15.1 ps, 556 pins over 320 ps

The first trial stopped in the clock step, since the script took its clock buffer from ``CTS_BUF_LIST``, which the tile does not set (its tree is built of the SLVT buffers of ``TILE_TREE_BUFFERS``). The script now takes ``ECO_CLOCK_BUFFER`` where it is set and sizes a slow leaf's driver within its own flavor. With ``BUFx12f_ASAP7_75t_SL`` the step put six clock buffers on the far pins of five spine leaves and left no clock pin over 50 ps at SS (the worst before, on the tree's estimates, was 79.2 ps at ``u_xbar/rsp_data_n[418]``).

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Delay cells
     - Setup estimate after
     - Hold estimate after
   * - 15 ps
     - 2,802, 444 and 7 in three passes
     - -2,223.9 ps, tns -2,531.9 ns
     - +15.0 ps
   * - 10 ps
     - 1,689, 198, 10 and 1 in four passes
     - -4.3 ps, tns -4.3 ps
     - +10.0 ps

At 15 ps the first pass alone took setup to -2.2 ns, while the worst path that ``report_checks`` gave after the passes had +1.1 ps. The cause was not traced. At 10 ps no register input was below -50 ps of setup after the passes.

Decision: the round keeps the clock step at 50 ps with ``ECO_CLOCK_BUFFER``, takes a hold margin of 10 ps, and routes again the signal nets within 10 um of the edits (``ECO_REROUTE = near``), which keeps the clock wires, because before the mend that route held hold to 6 ps of the estimate and the route of every net to 18 ps (tile-eco-7, tile-eco-8).

Not run: the trials' routes, and the cause of the setup estimate at a margin of 15 ps.

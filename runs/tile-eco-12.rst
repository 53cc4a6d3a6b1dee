tile-eco-12: the tile's second repair round, stopped in its route on DRT-1231
==============================================================================

``make`` of the tile's second round (``eco2/6_1_fill.odb``, 10 threads, flow of the commit that adds the round) ran ``tile_eco.tcl`` on tile-eco-11 against the views of the partition's fourth round (part-eco-20), whose abstract replaced the first round's (0 of 12 obstructions changed). Figures are at SS and FF in func with 5% OCV, on tile-eco-11's extraction and the edit's estimate; SRAM paths are estimates (typical-only SRAM views).

Before the round, the final stage of tile-eco-11 was made again against the fourth partition round's views (``make tile-eco``). The two misses that it left were read on that stage's database:

- Hold, -38.6 ps at FF into ``u_xbar/rsp_data_n[418]/SI`` (and -3.9 ps into ``rsp_data_n[411]/D``). The first round's clock step had put ``eco_clock_buffer_59`` at the centre of these two far pins of ``clknet_leaf_140``, 94 um from the leaf's driver. The wire to the buffer took 60.5 ps at FF with a 182 ps edge at its input, so the two registers were clocked 76 ps after the leaf's own. The leaf's driver is fed by ``clkbuf_5_30_0``, which lies 6 um from the buffer, and both registers had about 500 ps of setup slack on their inputs and outputs.
- Setup, -7.7 ps into ``u_bank_write/bank_wr_data_n[755]/D``, a path that is SLVT throughout but for its LVT capture register. Its ``OR2x2`` drove 22.7 fF with a 101.9 ps edge, and the last ``OA211x2`` has no larger size. An SLVT capture register alone gave +4.3 ps (-3.4 ps) in a trial session.

``tile_eco.tcl`` therefore gained steps behind settings of their own, which the partition's rounds do not set: the capturing register of a path below the setup margin goes to SLVT with the path's cells (``ECO_SETUP_CAPTURE``); a clock buffer of an earlier round that lies farther than ``ECO_CLOCK_FEED_DISTANCE`` (40 um) from its driver is fed from the net that feeds its driver (``ECO_CLOCK_FEED_NEAR``), and is fed as before if one of its registers then falls below the setup margin; and a step that sizes drivers on the failing path.

.. code-block:: text

   eco: extracted setup -7.7 ps, tns -7.7 ps, hold -38.6 ps, tns -46.4 ps, 0 pins over 320 ps
   eco: setup pass 1, 1 cells to SLVT, setup -3.4 ps, tns -3.4 ps, hold -38.6 ps, tns -46.4 ps, 0 pins over 320 ps
   eco: eco_clock_buffer_59 fed from clknet_5_30_0_clk_tap_flops_out (5.9 um) in place of clknet_leaf_140_clk_tap_flops_out (95.1 um)
   eco: clock buffers fed again, setup -3.4 ps, tns -3.4 ps, hold -11.1 ps, tns -14.7 ps, 0 pins over 320 ps
   eco: u_bank_write/_07625_ OR2x2_ASAP7_75t_SL to OR2x4_ASAP7_75t_SL for setup
   eco: setup by size, 1 cells one size up, setup 6.1 ps, tns 0.0 ps, hold -11.1 ps, tns -14.7 ps, 0 pins over 320 ps
   eco: hold pass 1, 3 delay cells, setup 6.1 ps, tns 0.0 ps, hold 5.9 ps, tns 0.0 ps, 0 pins over 320 ps
   eco: 6827 cells within 10 um of the placed cells
   eco: 9 cells placed, 27 nets edited, 7599 wires removed
   [ERROR DRT-1231] Pin u_res/g_engine\[0\].u_buffer/g_word\[0\].stored\[41\]$_DFF_P_/SE does not have access point

The first attempt (lines above) fed three buffers from their drivers' drivers wherever those lay nearer, two of them still 40 and 77.5 um away, and sized the ``OR2x2`` by a rule on its edge. Its edit met both misses on its estimate (setup +6.1 ps, hold +5.9 ps). The slow-edge step, at 304 ps, also resized two drivers and split two nets with three repeaters. The edited clock nets carry no extracted parasitics in the edit's session, so its clock figures are estimates until the route.

Its route of the 7,599 nets within 10 um of the nine placed cells stopped in its first iteration, at 70% of the die with 7,443 violations, on a scan-enable pin of a ``u_res`` register 30 um from the nearest edit. Four more attempts stopped at the same pin in the same iteration:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Edits
     - Nets routed again
     - Result
   * - 1
     - as above
     - 7,599 near the edits
     - DRT-1231
   * - 2
     - as above
     - 27 edited
     - DRT-1231
   * - 3
     - only the buffer whose driver's driver lies 6 um away is fed again
     - 19 edited
     - DRT-1231
   * - 4
     - as 3, without the larger ``OR2``
     - 16 edited
     - DRT-1231
   * - 5
     - none (the first round's database, fillers removed)
     - none
     - DRT-1231
   * - 6
     - none
     - the 4 signal nets and the clock net of that register
     - first iteration complete, 22 violations

Attempts 5 and 6 were OpenROAD sessions outside the flow, with ``detailed_route -droute_end_iter 1`` (12 threads). No edit causes the stop: on the first round's database the router rips up that register's scan-enable net in its first iteration and finds no access point at its pin, although the database holds one. With the register's nets routed afresh the iteration completes. The round therefore routes the signal nets of the registers that ``ECO_REROUTE_CELLS`` names, this one, again as well, and the drivers of a failing path are each tried one size up in the timer, which keeps their extracted wires, with the best one kept (``ECO_SETUP_SIZE``); that is the round of tile-eco-13.

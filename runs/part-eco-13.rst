part-eco-13: the partition's repair round with a route of every net
===================================================================

``make part-eco`` (8 threads, flow of commit ``a2fe0b1``) ran the first repair round on the routed partition of part-route-2 again from its start, beside the tile's route on 7 threads (tile-route-5). Figures are at SS and FF in func with 5% OCV on the round's own extraction; the SRAM views are typical-only, so figures on SRAM paths are estimates.

The edit session read and changed exactly what it had in part-eco-12 (setup -7.8 ps and hold -4.4 ps before, an estimate of +12.3 ps and +4.0 ps after, 193 cells placed, 385 nets edited). The route of all 56,802 signal nets then ended clean: 17,812, 2,604, 1,947, 59, 7, 7 and 0 violations after iterations 0 to 6, in 2 hours 17 minutes (part-eco-8 before the mend: 91 minutes). On its extraction:

.. code-block:: text

   eco: rerouted setup -66.2 ps, tns -1135.9 ps, hold -33.3 ps, tns -324.6 ps
   eco: hold pass 1, 148 cells one flavor slower, setup -66.2 ps, tns -1148.8 ps, hold -24.6 ps, tns -165.2 ps
   eco: 12 cells one flavor faster for setup, 0 left for their hold slack
   eco: 27 pins over 320 ps, 11 drivers one flavor faster, 24 pins left over, setup -60.2 ps, tns -937.1 ps, hold -24.6 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Route (part-route-2)
     - Edit estimate
     - After this round's route and flavor pass
   * - setup at SS
     - -7.8 ps
     - +12.3 ps
     - -60.2 ps
   * - hold at FF
     - -4.4 ps
     - +4.0 ps
     - -24.6 ps
   * - pins over 320 ps
     - 
     - 
     - 24

The route of every net redrew the wires that the edit had read, clock wiring included, and lost 78 ps of setup and 37 ps of hold against the estimate. The twelve worst setup endpoints (-60.2 to -46.9 ps) are ``u_result`` entries at the end of the drain path from ``u_correct/op_low`` through a lane multiplier of the correction unit, where one buffer drives 16 entries over a long wire (session on the round's database and extraction, SS):

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
       16   35.6   17.5   29.8 1051.2 ^ place6613/Y (BUFx10_ASAP7_75t_SL)
                  332.5  110.4 1161.6 ^ u_result/entries[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                -60.2   slack (VIOLATED)

The wire to ``entries[21]`` alone takes 110 ps and gives an edge of 332 ps, over the limit of 320. Before the mend the same round lost 8 ps of setup and 29 ps of hold (part-eco-8). The round was stopped in its final report, since its result is not kept.

Decision: the round routes only the edited nets, by an incremental global route, with the clock nets' double spacing taken off first (``ECO_REROUTE = edited``, ``ECO_CLEAR_NDR = 1`` in ``flow/scripts/part_eco.tcl``), as the partial routes before the mend did with the tile's repair script (part-eco-9, part-eco-10). The edit is unchanged (part-eco-14).

Not run: the final report, GDS and views of this round, ``signoff`` and the own checks.

part-eco-14: the partition's repair round with a route of the edited nets
=========================================================================

``make part-eco`` (8 threads, the flow of commit ``343a8aa``) ran the first repair round on the routed partition of part-route-2 with ``ECO_REROUTE = edited`` and ``ECO_CLEAR_NDR = 1`` (part-eco-13), beside trials of the tile's edit on 4 to 6 threads. Figures are at SS and FF in func with 5% OCV on the round's own extraction; the SRAM views are typical-only, so figures on SRAM paths are estimates.

The edit session made the same 193 cells and 385 edited nets as in part-eco-12 and part-eco-13. The second session placed them, removed the wires of 200 nets, rerouted 257 nets by the incremental global route (2,518 um), and routed them in detail in 6 iterations (596, 43, 26, 1, 1 and 0 violations). The round took 46 minutes from its edit to its GDS.

.. code-block:: text

   eco: rerouted setup 12.0 ps, tns 0.0 ps, hold -13.6 ps, tns -83.5 ps
   eco: hold pass 1, 51 cells one flavor slower, setup 12.0 ps, tns 0.0 ps, hold -3.9 ps, tns -7.0 ps
   eco: 53 cells one flavor slower for hold
   eco: 0 pins over 320 ps, 0 drivers one flavor faster, 0 pins left over, setup 12.0 ps, tns 0.0 ps, hold -3.9 ps, tns -7.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Route (part-route-2)
     - Edit estimate
     - After the route of every net (part-eco-13)
     - After the route of the edited nets
   * - setup at SS
     - -7.8 ps
     - +12.3 ps
     - -60.2 ps
     - +12.0 ps
   * - hold at FF
     - -4.4 ps
     - +4.0 ps
     - -24.6 ps
     - -3.9 ps
   * - pins over 320 ps
     - 
     - 
     - 24
     - 0

Setup held to its estimate. The hold misses left are 16 scan hops between ``u_result`` segments (-13.6 to -0.4 ps before the flavor pass). The worst, ``entries[562]`` into ``entries[468]/SI``, launches at 160.8 ps at FF through ``segment_clock[5]`` and is captured at 196.6 ps through ``segment_clock[4]``, whose leaf buffer the edit made a ``BUFx24`` and whose routed leaf wire adds 26.6 ps, against 35.3 ps of data delay. The edit had read those clock nets on their old wires.

An own session at TT on the round's final database and extraction read 16 clock pins over 60 ps, up to 79.7 ps (``u_result/entries[403]``), all on the leaf ``clknet_3_7_0_u_result/segment_clock[4]``. Its ``BUFx24`` driver has an edge of 11.1 ps, but it stands at (128, 163) um and its 12 register pins at y = 187 to 199 um, on 14.8 fF of wire.

.. code-block:: text

   clock pins over 50 ps at TT: 57
   79.676239 {u_result/entries[403]$_DFF_P_/CLK}
   79.609680 {u_result/entries[435]$_DFF_P_/CLK}
   79.316406 {u_result/entries[468]$_DFF_P_/CLK}
   over 60 ps: 16

Decision: a second round (``eco2``, ``PART_ECO2_SETTINGS`` in ``flow/flow.mk``) with a clock buffer at the centre of each slow leaf's slow pins (judged at 50 ps at SS), delay cells at a 5 ps hold margin and a route of its edited nets, as the rounds before the mend (part-eco-9, part-eco-10). A first start of that round with delay cells alone was stopped in its route once the clock pins had been read. The tile's repair edit and route read this round's views, since the second round keeps the abstract and changes only its own nets; the tile's final stage and sign-off read the partition's last round.

Not run on this round: ``signoff`` and the own checks.

part-eco-10: the partition's third repair round, and its views
===============================================================

The second round's result (part-eco-9) went through a third round (``make part-views``, which made ``part-eco3`` first; flow variant ``eco3``, 6 threads, flow of commit ``3d17d26``, beside the tile's first repair round): delay cells only, the clock left alone, a route of the edited nets only, extraction, flavor pass, final report, GDS, and then the LEF and the three Liberty views, one session a corner. Figures are at SS and FF in func with 5% OCV on the round's own extraction; SRAM paths rest on typical-only views and are estimates.

.. code-block:: text

   eco: extracted setup 14.8 ps, tns 0.0 ps, hold -13.0 ps, tns -23.1 ps, 0 pins over 320 ps
   eco: pass 1, 7 register inputs below 5 ps of hold
   eco: hold pass 1, 7 delay cells, setup 14.8 ps, hold 5.0 ps
   eco: 7 cells placed, 14 nets edited, 7 wires removed
   detailed route: 8 and 0 violations after iterations 0 and 1 (18 min)
   eco: rerouted setup 14.8 ps, tns 0.0 ps, hold 5.0 ps, tns 0.0 ps
   eco: 0 cells one flavor slower for hold, 0 faster for setup, 0 pins over 320 ps
   final report: design area 14,159 um2, 53% utilization

The round took 40 minutes from its edit session to its views (edit and route 22 minutes, extraction and flavor pass 2, final report and GDS 9, views 6). Its abstract is the same file as the first round's (``cmp``), so the tile's first repair round, which took that abstract, needs no new route around the partition's edges.

Not yet run here: the partition's whole ``signoff`` run (part-signoff-3) and the own checks.

tile-place-3: the tile placed on the routed partition's views, and why its global route overflows
===============================================================================================

The tile of the current RTL was synthesized, floorplanned and placed against the views of the routed partition (part-signoff-1's database, one session a corner), with the 40 um spine of the plan. Placement ended at -1.7 ps after legalization with ideal clocks, in a 307.692 x 432.000 um die.

Global route was then run on the placed database alone, with the signal layers M2 to M7, no layer adjustment and five extra iterations, to see where the demand lies before any clock tree. It still overflowed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              991764        213174           21.49%             3 /  1 / 996
   M3             1299914        612860           47.15%             1 /  5 / 12125
   M4              990157        165100           16.67%             3 /  0 / 648
   M5              958740        418929           43.70%             0 /  6 / 3932
   M6              680992         48827            7.17%             2 /  0 / 206
   M7              665054        213328           32.08%             0 /  4 / 836
   Total          5586621       1672218           29.93%             9 / 16 / 18743

Of the 18,383 units of overflow in the congestion report, 16,532 are on the vertical layers. 10,060 lie in the spine (5,837 in its south half, 4,166 in its north half) and 6,472 on M7 over the partitions within 30 um of the spine, where the north-south wiring spills. By x position the overflow sits between x = 100 and 210 um, around the spine at x = 134 to 174 um. The horizontal layers carry 7 to 21% of their tracks.

The spine holds three times the cells of the plan (about 49,000 with buffers against 16,000), and the plan sized it for the crossbar's 1,300 to 1,700 north-south wires alone. The stock layer adjustment of 0.25 takes a further quarter of every layer, which is why the earlier tile route (tile-cts-1) never converged.

Fix for the next run (tile-place-4): the spine is widened from 40 to 52 um, which adds about 780 vertical tracks (30%) and lowers the spine's cell density, and the tile gets layer adjustments of its own (``flow/scripts/tile_fastroute.tcl``), 0.10 on M3 and M5 and 0.05 on M7, where the demand is, and 0.20 to 0.30 on the lightly used horizontal layers.

The partition views came from the partition before its ECO round, and the placement was not carried further than the clock tree (tile-cts-2).

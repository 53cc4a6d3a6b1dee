tile-eco-8: the tile's second repair round, against the partition's third round
===============================================================================

The first round's result (tile-eco-7) went through a second round (``make tile-eco``, flow variant ``eco2``, 8 threads, flow of commit ``7d12e14``, beside the partition's rounds and sign-off): the partition's third round (part-eco-10) in place of its first, whose abstract is the same file (``0 of 12 obstructions changed``), then the tile's repair script with ``TILE_ECO2_SETTINGS`` (delay cells at a 5 ps margin, the partitions' input pins left out of the slew repair), a route of the nets within 10 um of the edits, extraction, flavor pass, final report and GDS. Figures are at SS and FF with 5% OCV on the round's own extraction; the partition views rest on typical-only SRAM views, so figures on SRAM paths are estimates.

.. code-block:: text

   eco: extracted setup 10.3 ps, tns 0.0 ps, hold -13.5 ps, tns -88.2 ps, 26 pins over 320 ps
   eco: 10 nets with a pin over 304 ps: repeaters and larger drivers; 0 pins over 320 ps
   eco: hold passes 68, 33 and 6 delay cells, setup 10.3 ps, hold 5.0 ps
   eco: 31301 cells within 10 um of the placed cells
   eco: 128 cells placed, 207 nets edited, 33188 wires removed
   detailed route: 34,185, 4,691, 3,375, 331, 49, 7, 5, 5 and 0 violations after iterations 0 to 8 (about 50 min)
   eco: rerouted setup 10.5 ps, tns 0.0 ps, hold -1.0 ps, tns -1.0 ps
   eco: hold pass 1 made things worse and was taken back; no flavor change

   u_xbar/u_south/bank_data[463]$_DFF_P_/D   -0.95   (u_part_se output, the only endpoint below 0)

The 128 placed cells lie spread over the spine, so the nets within 10 um of them were more than half of the tile's (33,188 of 58,545), and the route took nearly as long as a route of every net. The hold estimate of the edit held to within 6 ps after this route, against 18 ps after the first round's route of every net.

Not run here: the tile's ``signoff`` run (tile-signoff-1) and the own checks.

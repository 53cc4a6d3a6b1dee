part-eco-15: the partition's second repair round (clock leaves, scan-hop hold)
=============================================================================

The first round's result (part-eco-14) went through a second round (``make tile-eco`` building ``eco2``, 7 threads, flow of commit ``b73ff09``, beside the tile's repair round on 7 threads): the tile's repair script with ``PART_ECO2_SETTINGS`` (clock leaves judged at 50 ps at SS, delay cells at a 5 ps hold margin, a route of the edited nets), extraction, flavor pass, final report and GDS, 48 minutes in all. Figures are at SS and FF in func with 5% OCV on the round's own extraction; the SRAM views are typical-only, so figures on SRAM paths are estimates.

.. code-block:: text

   eco: extracted setup 12.0 ps, tns 0.0 ps, hold -3.9 ps, tns -7.0 ps, 0 pins over 320 ps
   eco: eco2_clock_buffer_2 on 12 far clock pins of clknet_3_7_0_u_result\/segment_clock\[4\] (driver edge 17.0 ps)
   eco: slow clock edges mended, 0 clock pins over 50 ps, setup 12.0 ps, tns 0.0 ps, hold -3.0 ps, tns -4.9 ps
   eco: hold pass 1, 17 delay cells, setup 12.0 ps, tns 0.0 ps, hold 5.0 ps, tns 0.0 ps
   eco: 25 cells placed, 50 nets edited, 26 wires removed
   detailed route: 285, 7, 11 and 0 violations after iterations 0 to 3
   eco: rerouted setup 12.3 ps, tns 0.0 ps, hold -12.1 ps, tns -50.1 ps
   eco: hold pass 1, 35 cells one flavor slower, setup 12.3 ps, tns 0.0 ps, hold -3.2 ps, tns -8.8 ps

Seven clock buffers went on the far pins of six ``u_result`` segment-clock leaves and one balance leaf. An own session at TT on the round's final database and extraction read the slowest clock pin at 55.8 ps (``u_result/entries[820]``), under the limit of 60 ps; the first round had 16 pins over it.

The hold misses left are again ``u_result`` scan hops (``entries[677]/SI`` worst, -12.1 ps before the flavor pass). In both rounds the routed clock leaves read about 15 ps later at the capturing segments than the edit's estimate, so delay cells that met the margin on the estimate fell short after the route.

Decision: a third round (``eco3``) with delay cells alone at the same margin, so that no clock wire changes, as before the mend (part-eco-10, which met hold).

Not run on this round: ``signoff`` and the own checks.

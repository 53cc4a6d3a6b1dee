part-eco-18: the partition's second repair round on part-eco-17
===============================================================

``make part-eco2`` (8 threads, flow of commit ``bc4a3f3``) ran the second round (``tile_eco.tcl`` with the partition's settings: clock buffers on leaves over 50 ps at SS, delay cells, a route of the edited nets) on part-eco-17, beside the tile's repair round on 7 threads. Figures are at SS and FF in func with 5% OCV on the round's own extraction, and figures on SRAM paths are estimates (typical-only SRAM views).

.. code-block:: text

   eco: extracted setup 12.3 ps, tns 0.0 ps, hold -3.3 ps, tns -6.1 ps, 0 pins over 320 ps
   eco: slow clock edges mended, 0 clock pins over 50 ps, setup 12.3 ps, tns 0.0 ps, hold -3.9 ps, tns -5.1 ps, 0 pins over 320 ps
   eco: hold pass 1, 18 delay cells, setup 12.3 ps, tns 0.0 ps, hold 5.0 ps, tns 0.0 ps, 0 pins over 320 ps
   eco: 26 cells placed, 52 nets edited, 27 wires removed
   eco: every signal net of two or more pins has a wire
   eco: rerouted setup 12.5 ps, tns 0.0 ps, hold -12.6 ps, tns -50.6 ps
   eco: 0 pins over 320 ps, 0 drivers one flavor faster, 0 pins left over, setup 12.5 ps, tns 0.0 ps, hold -3.7 ps, tns -7.2 ps

The clock step put seven buffers on far pins of six ``u_result`` leaves and one partition leaf, and made one leaf driver larger, as in part-eco-15. The route of the edited nets ended with 329, 10, 7 and 0 violations. As in part-eco-15 the route cost the delay cells' estimate about 9 ps of hold on the scan hops of ``u_result``, and the flavor pass left hold -3.7 ps at FF (part-eco-15: -3.2 ps), so the third round follows.

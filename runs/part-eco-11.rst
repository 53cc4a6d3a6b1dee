part-eco-11: the partition's fourth repair round (clock slew), stopped by the router
====================================================================================

The third round's result (part-eco-10) went through a fourth round (``make part-eco4-views``, flow variant ``eco4``, 4 threads, flow of commit ``327a7ed``, beside the tile's sign-off run) for the 16 clock pins that part-signoff-3 read at 64.9 ps at TT.

.. code-block:: text

   eco: extracted setup 14.8 ps, tns 0.0 ps, hold 5.0 ps, tns 0.0 ps, 0 pins over 320 ps
   eco: 12 clock buffers on far pins of u_result segment-clock leaves (1 to 11 pins each)
   eco: slow clock edges mended, 0 clock pins over 50 ps, setup 14.8 ps, hold -2.2 ps
   eco: hold passes 567 and 4 delay cells (margin 8 ps), hold 8.0 ps
   eco: 584 cells placed, 1164 nets edited, 581 wires removed
   detailed route: 979 and 47 violations after iterations 0 and 1, then
   [ERROR DRT-1231] Pin u_value_buffer/g_word\[3\].word_q\[48\]$_DFF_P_/D does not have access point

The route stopped in its third iteration on a register input that has no access point, as the partition's partial routes on the earlier outline did (part-eco-5, part-eco-7). The round has no routed database, extraction, GDS or views, and the partition's sign-off stands on the third round (part-signoff-3). The usual remedy is to route that pin's net again as well (``ECO_EXTRA_NETS``); it was not run. The 8 ps hold margin put delay cells on 567 endpoints, which may itself have crowded the pins.

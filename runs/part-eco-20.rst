part-eco-20: the partition's fourth repair round, for one slow clock leaf
=========================================================================

``make part-eco4`` (8 threads, flow of commit ``90fd758``) ran the fourth round on part-eco-19 with the second round's settings (``tile_eco.tcl``: clock leaves judged at 50 ps at SS, delay cells at a hold margin of 5 ps, a route of the edited nets). Figures are at SS and FF in func with 5% OCV on the round's own extraction, and figures on SRAM paths are estimates (typical-only SRAM views).

The round is for the clock slew that part-signoff-5 found: 13 pins of ``clknet_3_7_0_u_result/segment_clock[8]`` at 67.0 to 82.6 ps at SS on the routed wire, with the driver's own edge at 26.7 ps. With the edge that fast, the clock step gave the far pins a buffer of their own rather than a larger driver.

.. code-block:: text

   eco: eco4_clock_buffer_0 on 13 far clock pins of clknet_3_7_0_u_result\/segment_clock\[8\] (driver edge 26.7 ps)
   eco: slow clock edges mended, 0 clock pins over 50 ps, setup 12.5 ps, tns 0.0 ps, hold -9.3 ps, tns -34.9 ps, 0 pins over 320 ps
   eco: hold pass 2, 3 delay cells, setup 12.5 ps, tns 0.0 ps, hold 5.0 ps, tns 0.0 ps, 0 pins over 320 ps
   eco: 9 cells placed, 15 nets edited, 6 wires removed
   eco: every signal net of two or more pins has a wire
   eco: rerouted setup 12.5 ps, tns 0.0 ps, hold 1.2 ps, tns 0.0 ps
   eco: 0 pins over 320 ps, 0 drivers one flavor faster, 0 pins left over, setup 12.5 ps, tns 0.0 ps, hold 4.9 ps, tns 0.0 ps

The buffer's delay made the 13 capturing registers later, and the hold of the paths into them went to -9.3 ps, which 8 delay cells mended on the estimate. The route of the 15 edited nets ended with 44, 5, 3 and 0 violations in about 15 minutes. The round took about 35 minutes from its edit to its GDS.

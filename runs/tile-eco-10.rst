tile-eco-10: the tile's repair round on the stall mend's layout
================================================================

The routed tile of tile-route-5 went through its repair round (``make -j2 tile-eco``, 7 threads, flow of commit ``b73ff09``, beside the partition's second and third rounds): the partition's first-round abstract in place of the base one (``0 of 12 obstructions changed``; the base, first, second and third rounds' LEF files are one file by ``cmp``), the tile's repair script with ``TILE_ECO_SETTINGS``, a route of the signal nets within 10 um of the edits, extraction and flavor pass. Figures are at SS and FF with 5% OCV on the round's own extraction, against the partition's first-round views, which rest on typical-only SRAM views, so figures on SRAM paths are estimates.

.. code-block:: text

   eco: extracted setup -82.4 ps, tns -3122.5 ps, hold -15.1 ps, 781 pins over 320 ps
   eco: setup pass 2, 21 cells to SLVT, setup -4.3 ps, tns -4.3 ps
   eco: slow edges mended, setup -4.3 ps, tns -4.3 ps, hold -15.0 ps, 556 pins over 320 ps
   eco: slow clock edges mended, 0 clock pins over 50 ps (six clock buffers on far pins of five leaves)
   eco: hold passes 1,711, 210, 11 and 2 delay cells, hold 10.0 ps
   eco: 62578 cells within 10 um of the placed cells
   eco: 2483 cells placed, 4520 nets edited, 56218 wires removed
   detailed route: 33,032, 5,199, 3,510, 307, 28, 7, 7 and 0 violations after iterations 0 to 7 (71 min)
   eco: rerouted setup -7.7 ps, tns -7.7 ps, hold -46.8 ps, tns -80.1 ps
   eco: hold pass 1, 139 cells one flavor slower, hold -38.6 ps, tns -46.4 ps
   eco: 7 cells one flavor faster for setup, setup -7.7 ps

The 2,483 placed cells lie all over the spine, so the route of the nets near them took 56,218 of the tile's signal wires, and only the clock wires stayed. Five endpoints missed hold after the route and two after the flavor pass. The worst, ``u_xbar/u_north/bank_data[354]`` into ``u_xbar/rsp_data_n[418]/SI``, is captured through ``eco_clock_buffer_59``, which the clock step put on two far pins of ``clknet_leaf_140_clk_tap_flops_out``: at FF the leaf buffer takes 57.4 ps and the new buffer 76.0 ps on its routed wire, and the capture clock reaches the pin at 466.0 ps against a launch at 319.0 ps. The edit had estimated that hop above the margin of 10 ps.

.. code-block:: text

   u_xbar/rsp_data_n[418]$_DFF_P_/SI   -38.57
   u_xbar/rsp_data_n[411]$_DFF_P_/D     -3.94

Setup ends at -7.7 ps, where the edit estimated -4.3 ps; the SLVT passes found nothing more to change on the worst path.

Next: a second round with delay cells on the hold misses and a nearer clock for the two ``rsp_data_n`` pins, and setup work on the last paths. Not run here: that round, the tile's final stage against the partition's last round, the tile's views, ``signoff`` and the own checks.

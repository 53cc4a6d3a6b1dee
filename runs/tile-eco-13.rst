tile-eco-13: the tile's second repair round
===========================================

``make`` of the tile's second round (``eco2/6_1_fill.odb``, 12 threads, flow of commit ``d12a2d3``) ran ``tile_eco.tcl`` on tile-eco-11 against the views of the partition's fourth round (part-eco-20), whose abstract replaced the first round's (0 of 12 obstructions changed). Figures are at SS and FF in func with 5% OCV on the round's own extractions; SRAM paths are estimates (typical-only SRAM views). Run tile-eco-12 gives the misses that the round is for and the five routes that stopped before it.

.. code-block:: text

   eco: extracted setup -7.7 ps, tns -7.7 ps, hold -38.6 ps, tns -46.4 ps, 0 pins over 320 ps
   eco: setup pass 1, 1 cells to SLVT, setup -3.4 ps, tns -3.4 ps, hold -38.6 ps, tns -46.4 ps, 0 pins over 320 ps
   eco: eco_clock_buffer_59 fed from clknet_5_30_0_clk_tap_flops_out (5.9 um) in place of clknet_leaf_140_clk_tap_flops_out (95.1 um)
   eco: clock buffers fed again, setup -3.4 ps, tns -3.4 ps, hold -3.6 ps, tns -3.6 ps, 0 pins over 320 ps
   eco: u_bank_write/place16541 BUFx5_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL for setup at u_bank_write/bank_wr_data_n[755]$_DFF_P_/D (10.4 ps)
   eco: hold pass 1, 1 delay cells, setup 10.4 ps, tns 0.0 ps, hold 5.9 ps, tns 0.0 ps, 0 pins over 320 ps
   eco: the signal nets of 1 registers of ECO_REROUTE_CELLS routed again as well
   eco: 7 cells placed, 18 nets edited, 18 wires removed
   eco: every signal net of two or more pins has a wire
   eco: rerouted setup 16.6 ps, tns 0.0 ps, hold 5.2 ps, tns 0.0 ps
   eco: 0 cells one flavor faster for setup, 0 left for their hold slack

Feeding ``eco_clock_buffer_59`` from the leaf's own driver took the two ``u_xbar/rsp_data_n`` registers from -38.6 ps to within 3.6 ps of hold on the estimate. Of the eleven drivers on the setup path tried one size up, ``place16541`` gained most (+13.8 ps, against +9.5 ps for the ``OR2x2`` of the first attempt), and the SLVT capture register gave 4.3 ps. The slow-edge step resized two drivers (one a register, ``SDFHx1`` to ``SDFHx3``) and split two nets with three repeaters, and one delay cell took the last hold miss.

The route of the 18 edited nets and of the four signal nets of ``u_res/g_engine[0].u_buffer/g_word[0].stored[41]`` ended with 483, 27, 19, 1, 1 and 0 violations after iterations 0 to 5, in about 8 minutes, and every signal net of two or more pins has a wire. After the route the round's own extraction reads setup +16.6 ps and hold +5.2 ps over both corners, and the flavor pass found nothing to change. The round took about 19 minutes from its edit to its filled database.

Not run in this record: the round's final stage, views and sign-off, which the tile's sign-off record gives.

.. image:: img/tile-eco-13.png

The picture is the flow's view of the round's ``6_final.odb`` (``flow/scripts/layout_image.tcl``): the four partitions as their abstracts, the spine between them, its logic at the north and south ends.

part-eco-12: the repair round of the stall mend's partition
===========================================================

The routed partition of part-route-2 went through the first repair round (``make part-eco``, 7 threads, flow of commit ``ebbaf2e``, the round of part-eco-8 unchanged), beside the tile's placement and route on 7 threads. Figures are at SS and FF in func with 5% OCV on the stage's own extraction, and the SRAM views are typical-only, so figures on SRAM paths are estimates.

The edit session (``part_eco_edit.tcl``, 3 minutes) read and edited:

.. code-block:: text

   eco: extracted setup -7.8 ps, tns -23.7 ps, hold -4.4 ps
   eco: u_correct/op_low$_SDFF_PP0_ left on its leaf, 119 endpoints (input setup 391.5 ps, output hold 8.9 ps)
   eco: u_value/slot$_SDFF_PP0_ clocked from clkbal_503_out, 139 endpoints, input setup 542.1 ps, output hold 39.1 ps, clock 267.1 to 240.0 ps
   eco: pass 1, 16 cells to SLVT, setup 12.3 ps, tns 0.0 ps, hold -4.4 ps
   eco: 3 port buffers
   eco: 6 clock pins over 58 ps at the slow corner
   eco: 169 register inputs below 5 ps of hold
   eco: edited setup 12.3 ps, tns 0.0 ps, hold 4.0 ps
   eco: 193 cells placed, 385 nets edited, 56802 nets routed afresh

Besides the early clock of ``u_value/slot``, the 16 SLVT cells and the 3 port buffers on ``scan_out``, it gave 4 macro clock buffers a ``BUFx8`` and 4 ``u_result`` segment clock buffers a ``BUFx24``, put 13 clock buffers on the far pins of ``u_result`` and bank data leaves, and 169 delay cells in front of register inputs, most of them scan inputs of ``u_value_buffer``. In part-eco-8, on the layout before the mend, the same round read setup +2.9 ps and hold -5.7 ps, and edited 290 nets.

The route of every signal net (``part_eco.tcl``) placed the 193 new and resized cells and routed 56,802 nets afresh: 17,812, 2,604 and 1,947 violations after iterations 0 to 2 (part-eco-8: 18,370, 2,776 and 1,818). It was stopped unfinished at the start of its fourth iteration, after 1 hour 58 minutes, because the rest of the round (about 40 minutes more on these cores) would not have ended in the time left, and the landing check then had the machine to itself. The iterations ran slower than part-eco-8's, first beside the tile's detailed route and a landing check, then beside the landing check alone once the tile's route was stopped (tile-route-4).

Not run: the rest of the route, the extraction, the flavor pass, the final report and GDS, the round's views, and the figures after the route. ``make part-eco`` starts the round again from the routed partition of part-route-2.

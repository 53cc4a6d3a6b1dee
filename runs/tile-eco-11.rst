tile-eco-11: the tile's repair round on tile-route-6, and a partial sign-off run
================================================================================

``make`` of the tile's round (``eco/6_1_fill.odb``, 7 threads, flow of commit ``bc4a3f3``) ran the tile's repair round on tile-route-6 against the views of the partition's first round (part-eco-17), beside the partition's second and third rounds. Its final stage and GDS (``make tile-eco``) then read the third round (part-eco-19), and ``make tile-views`` wrote the tile's views. Figures of the round are at SS and FF in func with 5% OCV on its own extraction; the SRAM views are typical-only, so figures on SRAM paths are estimates.

.. code-block:: text

   eco: extracted setup -82.4 ps, tns -3122.5 ps, hold -15.0 ps, tns -872.9 ps, 776 pins over 320 ps
   eco: 2483 cells placed, 4520 nets edited, 56218 wires removed
   detailed route: 33,032, 5,199, 3,510, 307, 28, 7, 7 and 0 violations after iterations 0 to 7 (about 55 min)
   eco: rerouted setup -7.7 ps, tns -7.7 ps, hold -46.8 ps, tns -80.1 ps
   eco: setup pass 2, 0 cells one flavor faster, setup -7.7 ps, tns -7.7 ps, hold -38.6 ps, tns -46.4 ps

The round repeats tile-eco-10 figure for figure, although the first partition round's views that its edit read now come from a layout with every net routed. The worst hold miss is again ``u_xbar/u_north/bank_data[354]`` into ``u_xbar/rsp_data_n[418]/SI``, captured through ``eco_clock_buffer_59``.

A partial ``signoff`` run (``--only timing,layout,lvs,equiv,levels``, 7 threads, ``--out build/signoff/attn_tile_partial``, variant ``eco`` against the partition's ``eco3`` views) took 21 minutes; drc, the bench, gatesim and the other function checks were left out, so it signs nothing off.

.. code-block:: text

   OPEN  slack        25 of 30 items passed, 522 s
           fail setup/func/SS: -0.007737 ns (at least 0), u_bank_write/write[2]$_SDFF_PN0_/QN to u_bank_write/bank_wr_data_n[755]$_DFF_P_/D; 1 of 26302 endpoints miss
           fail hold/func/TT: -0.011089 ns (at least 0), u_xbar/u_north/bank_data[354]$_DFF_P_/QN to u_xbar/rsp_data_n[418]$_DFF_P_/SI; 1 of 26296 endpoints miss
           fail hold/func/FF: -0.038573 ns (at least 0), u_xbar/u_north/bank_data[354]$_DFF_P_/QN to u_xbar/rsp_data_n[418]$_DFF_P_/SI; 4 of 26296 endpoints miss, by 0.04637 ns in all
   FAIL  clocks       16 of 17 items passed, 1265 s
           fail pending/*: nothing fails under the pending row attn_tile:clocks: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL attn_tile (not signed off): 14 passed; failed: clocks; open: slack, levels

Passed: placement, equiv, grid, electrical (13 of 13), corners, macros, power (267.8 mW at TT in the workload), lvs, routing (6 of 6), ir (1.608% VDD, 1.490% VSS against 2.0%), exceptions, constrained, sdc, and clocks but for the stale pending row (slowest clock pin 36.3 ps at TT, port skew within its bar at every corner). The pending row ``attn_tile:clocks`` is removed.

The sign-off figures agree with the round's own: setup -7.7 ps on one endpoint, hold -38.6 ps at FF on 4 endpoints (-11.1 ps at TT). A second tile round is needed for them: delay cells on the hold misses, whose setup slack is large on the scan input, and a faster cell on the one setup path.

.. image:: img/tile-eco-11.png

The picture is the flow's view of the round's ``6_final.odb`` (``flow/scripts/layout_image.tcl``): the four partitions as their abstracts, the spine between them, its logic at the north and south ends.

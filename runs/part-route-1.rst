part-route-1: the partition of part-cts-2 routed
=================================================

The clock tree database of part-cts-2 was routed and finished by the flow's own stages (``make part-final``, 8 threads), with the flow of commit ``6350abd``. Figures are at SS and FF in func with 5% OCV on the flow's extraction (``6_final.spef``) unless marked otherwise; the SRAM views are typical-only, so figures on SRAM paths are estimates.

Global route
------------

No overflow on any layer, 425,217 um of wire, 1,833 clock nets:

.. code-block:: text

   M2  26.62%   M3  34.27%   M4  13.75%   M5  9.65%   M6  10.77%   total 20.09%, overflow 0

Repair on global-route parasitics found 1,514 setup misses and left 18, the worst -23.5 ps, all launched by ``u_correct/op_low`` into ``u_result/entries`` (the broadcast register that the third ECO round clocked earlier on the earlier outline, part-eco-5), and added 574 hold buffers. The stage took 39 minutes, 27 of them in that repair.

Detailed route
--------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17522.   (iterations 0 to 6)
   [INFO DRT-0199]   Number of violations = 2607.
   [INFO DRT-0199]   Number of violations = 1991.
   [INFO DRT-0199]   Number of violations = 51.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Elapsed time: 1:22:02 (8 threads)

Final stage
-----------

.. code-block:: text

   Design area 14144 um^2 53% utilization.
   worst slack max 2.92          (setup, both corners, no endpoint below 0)
   hold -5.72 ps at FF, bank_wr_data[46] (input port) -> g_bank[0].u_bank/wr_data_q[46]
   hold -2.58 ps at FF, register to register, u_result/entries[470] -> u_result/entries[211]
   max slew: 10 pins over 320 ps, worst 338.1 ps at u_result/place8241/A, all on the u_result word select
   max capacitance 0, max fanout 0 violations

``scripts/part_outline_check.py`` on ``6_final.odb``: core 128.79 x 206.01 um, 60,746 cells of 8,525.9 um2 and 8 macros of 5,617.9 um2 (fill and decap left out), **53.31% utilization**, aspect 1.600 (core) and 1.590 (die), PASS. On the earlier outline the same stage stood at 55% and -9.8 ps of setup (part-cts-1).

Sign-off's drop analysis has not been run on this partition.

.. image:: img/part-route-1.png

The picture is the flow's view of ``6_final.odb`` (``flow/scripts/layout_image.tcl``, supply wires left out): the four banks in the corners, the engine in the middle band, the pins on the east edge.

What follows
------------

The hold misses at the input ports and in ``u_result``, the slow select and the setup margin are the repair round's work (``make part-eco``), which started beside the tile's placement against this partition's views. Its edit session (flow of commit ``f6dcd3b``) read, on this database's extraction:

.. code-block:: text

   eco: extracted setup 2.9 ps, tns 0.0 ps, hold -5.7 ps
   eco: u_correct/op_low$_SDFF_PP0_ left on its leaf, 100 endpoints (input setup 427.2 ps, output hold 19.1 ps)
   eco: u_correct/op_digit[3]$_DFF_P_ clocked from ..., 34 endpoints, clock 293.5 to 250.9 ps
   eco: u_value/slot$_SDFF_PP0_ clocked from clkbal_593_out, 51 endpoints, clock 271.0 to 241.1 ps
   eco: 3 port buffers
   eco: 0 clock pins over 58 ps at the slow corner     (after 9 clock buffers on u_result leaves and 7 resized drivers)
   eco: 125 register inputs below 5 ps of hold
   eco: edited setup 9.8 ps, tns 0.0 ps, hold 2.1 ps
   eco: 290 nets edited

Its route of every net had read 18,370 and 2,776 violations after iterations 0 and 1 when it was stopped at the end of the session, so the round has no routed database, extraction, flavor pass, GDS or views. Not run on this database: the rest of the repair round, the views, the whole ``signoff`` run and the own checks. The edit resized five macro clock buffers to ``BUFx8`` for their edges (84 ps), which moves those macros' clocks; their offset has to be read again after the round.

Before the final stage the first try of ``make part-final`` redid the floorplan, the placement and, until it was stopped by hand, the clock tree stage, because the first form of ``make restamp`` had given every tracked file the time of its last commit, later than the stages run before those commits. The redone floorplan and placement wrote databases with the same hashes as the first (``2_4_floorplan_pdn`` a80e8e99636c192752de, ``3_5_place_dp`` 36eb0cf4b9d7107f23ca), so the clock tree and routed databases of the first run stand; the tree stage's own log was overwritten by the stopped run, and its figures in part-cts-2 were taken from that log before. ``scripts/restamp.py`` now records the times by content hash in the build folder.

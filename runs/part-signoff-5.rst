part-signoff-5: the partition's sign-off on part-eco-19
=======================================================

``signoff run signoff/attn_part.toml -j 8 --record --out build/signoff/attn_part`` (signoff 1.6d, variant ``eco3``) ran on the partition's third repair round (part-eco-19) and its views, beside the tile's repair round on 7 threads. It took 17 minutes.

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 768 s
           fail slew/func/TT: 79.668 ps (at most 60), u_result/entries[787]$_DFF_P_/CLK; 13 of 9990 pins over
           fail slew/shift/TT: 79.668 ps (at most 60), u_result/entries[787]$_DFF_P_/CLK; 13 of 9990 pins over
   SIGNOFF FAIL attn_part (not signed off): 22 passed; failed: routing, lvs, parasitics, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Routing, lvs, parasitics and slack failed only on their pending rows, under which nothing fails now: 0 of 57,024 signal nets open, 0 router violations, 0 shorts, every loaded net extracted, setup +8.5 ps at SS (``u_correct/op_low`` to ``u_accum/entry[597]``) and hold +3.8 ps over the corners. The rows are removed. The mend of the first round's route (part-eco-17) therefore closed every miss of part-signoff-4 but the clock slew.

The clock miss is new on this layout. All 13 pins lie on one leaf, ``clknet_3_7_0_u_result/segment_clock[8]``, whose 14 pins read 67.0 to 82.6 ps at SS on the round's own extraction while its driver's edge is 26.7 ps (own session on ``eco3/6_final.odb``). The second round (part-eco-18) had judged 5 of its pins over 50 ps at SS and, with the driver's edge at 38.9 ps, gave the driver two sizes more instead of a buffer on the far pins; the leaf net was then routed again as an edited net, and its far pins came out slower. part-eco-15, on the database that had the 61 open nets, had buffered other leaves and left this one alone.

Other figures of the run: drc 0 judged markers on 59 of 294 windows (33,060 in 15 stock classes, not judged), static drop 0.263% VDD and 0.207% VSS (limit 0.5%, SRAMs at the limits' power, estimate), power 58.68 mW (39.87 mW in the SRAMs, estimate), 53.39% utilization, 324,858 um of wire, gatesim 24 of 24, bench 15 of 15, mutants 28 of 30 and 20 of 20.

Decision: a fourth round (``make part-eco4``) with the second round's settings on part-eco-19, which judges the leaves on their routed wires. ``runs/signoff.csv`` holds this run's figures (``--record``).

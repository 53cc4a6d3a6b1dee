tile-route-1: the 64 um tile through the tree and global route
==============================================================

The tile was rebuilt from synthesis with the changes that tile-cts-4 called for: spine 64 um (die 331.722 x 432.000 um), fence of the queues and arbiters 100 um tall, hold margin 5 ps, and no double-spacing rule from the tree builder. The partition views are those of the routed partition before its ECO round (``base``), since the ECO's views were not ready when the run started; the footprint and pins are the same, and the partition's timing views differ by the ECO's changes. 4 threads up to the tree, 8 for routing.

Placement
---------

The placement's legalizer stopped on DPL-0036: repair buffers that the placement's timing repair had put inside the 100 um fence, which join no group, could not be moved out of its middle. ``flow/scripts/soften_blockages.tcl`` now adds every cell that repair put inside the fence to its group; the legalizer then passed, with 710 cells joined. Placed timing at SS: worst setup slack +14.7 ps (placement estimates, ideal clocks).

Tree
----

The tree step's legalizer stopped on DPL-0036 in the same way, first on the trunk's fork and taps, which stand at the middle of the spine, and then on the tree builder's root buffers of the taps. ``flow/scripts/tile_cts.tcl`` now releases the fence before the tree, so the tree's buffers and the delay cells may use its free half.

.. list-table::
   :header-rows: 1

   * - Clock pins at SS (late)
     - Arrival
   * - partition pins
     - 291.8 to 292.8 ps
   * - spine flops, ungated (6,199)
     - 578.8 to 602.8 ps
   * - spine flops, gated (5,120)
     - 542.4 to 678.9 ps, mean 587.1 ps
   * - ``ring_clk`` flops (174)
     - 117.7 to 133.9 ps

The balance stage added five 20 ps stages ahead of each tap, since the taps (468 to 498 ps) came earlier than the partition pins plus the partition's 289.6 ps. With the partition's own 201 to 317 ps the partition flops sit at about 493 to 610 ps, so insertion over both levels reaches about 679 ps at the gated spine flops and 610 ps in the partitions, against 595 ps (estimates on placement parasitics and the pre-ECO partition views).

Setup repair after the tree ended at -11.8 ps (18 endpoints at the start), and hold repair found 5,144 endpoints below the margin, inserted 3,524 delay cells and ended at -0.29 ps. tile-cts-3 had 7,246 endpoints and stopped at -34.7 ps.

Global route
------------

A trial route of one iteration on the result, as in tile-cts-4, overflowed by 151 (95,439 on the 52 um tile with the fence in place). The flow's own route then held its overflow between 62 and 75 from iteration 5 to 21 of 30, at x = 196.6 to 198.4 um, the spine's east edge, and y = 208 to 223 um, beside the channel, on the bank write data and result wires of the east partitions (``congestion-20.rpt``: 75, 61 of it on horizontal layers). It was stopped there. With ten iterations and ``-allow_congestion`` the route ended at an overflow of 71 (M2 18, M3 9, M4 21, M5 5, M6 14, M7 4), and the stage stopped twice in its incremental route around power recovery (GRT-0116, then EST-0005), which the tile does not use and now skips (``flow/scripts/tile_grt_pre.tcl``).

Detailed route
--------------

The flow's detailed route (14 threads) on that global route, violations after each iteration: 32,525 (iteration 0), 8,416, 8,420, 593, 70 (iteration 4), about an hour after its start. It then held 12 from iteration 7 to 17, all "Rect Only" on M4 and M5 at three trunk buffers (``clk_trunk_0`` by the ``clk`` pin, ``clk_trunk_2`` and ``clk_turn_north``), where the trunk's double-width rule on M4 to M7 meets the buffer pins. The run was stopped there at the end of the session, so there is no routed database, no GDS and no signoff run. The next fix is to start the trunk's double width above the buffer pins' layers, or to widen only the spacing there.

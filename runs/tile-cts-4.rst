tile-cts-4: why the tile's global route failed after the tree
=============================================================

Trial runs on the 52 um tile of tile-place-4 (routed-partition views from before the partition's ECO round). Each global route below is one iteration of FastRoute with the tile's layer adjustments and ``-allow_congestion``, run on a copy of the database with no timing loaded, so clock nets are routed as signals on M2 to M7. Overflow is the tool's total. Regions are binned from the congestion report by the tile's outline: spine x = 133.8 to 185.9 um, fence of the queues and arbiters y = 176 to 256 um.

.. list-table::
   :header-rows: 1

   * - Database
     - Change
     - Overflow after one iteration
     - Where
   * - ``3_place`` (tile-place-4)
     - none
     - 2,089 (M3 1,444, M5 473)
     - spine, rows y = 160 to 200 and 240 to 260 um
   * - ``4_cts`` (tree and repair, tree without the builder's double-spacing rule, hold margin 5 ps)
     - none
     - 95,439 (M3 52,572, M5 27,120)
     - the same rows, about 28,000 of it; the vertical layers across the spine
   * - the same ``4_cts``
     - 1,469 tree buffers and delay cells whose loads all lie in the fence joined its group, then ``detailed_placement``
     - 63,758 (M3 41,009, M5 15,264)
     - inside the fence, rows y = 180 to 200 and 240 to 260 um

Cell counts by row of 20 um in the spine and its edges, before and after the tree: y = 160 to 180 um gained 905 cells (2,922 to 3,827) and y = 260 to 280 um 1,021 (3,289 to 4,310), right outside the fence's south and north edges, while the rows inside the fence changed by less than 120. The tree step adds 1,296 ``BUFx24`` and, at a hold margin of 5 ps, 6,443 ``HB4xp67`` delay cells (7,320 at 10 ps in tile-cts-3). The tree builder's and the repair's new cells join no group, so the legalizer puts the clock buffers and delay cells of the fenced queue registers beside the fence.

The tree's own non-default rule (double spacing, on 428 nets) was removed on the tile-cts-3 database first: the global route still did not converge within ten iterations and began dropping the trunk's rule (GRT-0273 on ``clk_fork_out`` and ``clk_trunk_2_out``), so the rule was not the cause.

Before the tree, the balance stage reads the partition pins at 313.5 ps and the spine's taps at 490 to 558 ps, against the partition pins plus the partition's 289.6 ps (603.1 ps). It then adds five stages of 20 ps ahead of the flop tap. The partition's own insertion therefore sets the tile's insertion, and hold at the ports: the command inputs need 185 ps of hold delay at SS, because the budget counts from the mean arrival with the early derate (543 ps) and the latest gated input register is clocked at 697 ps with the late one.

Decision for the next tile run: spine 64 um (from 52), fence 100 um tall (from 80), the joining of fenced buffers and delay cells in ``flow/scripts/tile_fence_join.tcl``, no double-spacing rule from the tree builder, hold margin 5 ps. In the run that followed (tile-route-1) the legalizer could not move buffers out of the taller fence, so the joining script was dropped and the fence is released before the tree instead.

Not run: a global route of the changed tile at more than one iteration on this database, and any timing at FF.

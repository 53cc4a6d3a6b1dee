tile-place-5: the tile placed around the fixed-outline partition
================================================================

The tile was synthesized, floorplanned and placed (``make tile-place``, 6 threads) against the views of the partition's own final stage (run part-route-1, flow variant ``base``, one session a corner), with the flow of commit ``f75bc3a``. The tile grid now carries the M7 straps over the partitions (``flow/scripts/tile_pdn.tcl``) that the second repair round built on the earlier outline. Timing is at SS with ideal clocks; the partition views rest on typical-only SRAM views, so figures on SRAM paths are estimates.

.. code-block:: text

   outline: partition 130.950 x 208.170 um, tile 335.934 x 438.480 um
   worst slack max 9.84, tns max 0.00      (after detailed placement, ideal clocks)

``scripts/channels.py`` on ``3_place.odb``: channels 11.862 um east and west (at most 12), spine 63.738 um in both rows, margins 5.184 (west), 5.184 (south), 5.112 (east) and 5.094 um (north); PASS. ``scripts/check_floorplan.py --level attn_tile`` passed once its spine band was corrected from the plan's 35 to 45 um to the 50 to 70 um of its own ``TILE_SPINE`` setting (the spine was widened to 64 um after the design review, DR-20; the tile level of that check is not part of ``make ci``).

Global placement took 11.3 minutes, the whole placement about 20 minutes. The tree stage was started after it. Not run: the tile's tree, route, repair round, GDS, views, ``signoff`` and the own checks over both levels.

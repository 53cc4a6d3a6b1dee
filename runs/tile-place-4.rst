tile-place-4: the tile with a 52 um spine
=========================================

The tile was synthesized, floorplanned and placed again with the spine widened from 40 to 52 um and with its own global-route layer adjustments (``flow/scripts/tile_fastroute.tcl``), the two fixes that tile-place-3 called for. The die is 319.734 x 432.000 um. Placement ended at -1.9 ps after legalization with ideal clocks.

The same trial global route as in tile-place-3, now with the tile's layer adjustments and ten extra iterations, nearly converged:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              794954        174196           21.91%             1 /  0 /  1
   M3             1353278        623778           46.09%             0 /  1 / 17
   M4              886436        200057           22.57%             0 /  0 /  0
   M5              952868        382182           40.11%             0 /  2 / 30
   M6              621701         65658           10.56%             1 /  0 /  1
   M7              699178        200273           28.64%             0 /  1 /  4
   Total          5308415       1646144           31.01%             2 /  4 / 53

.. list-table::
   :header-rows: 1

   * - Spine
     - Layer adjustment
     - Overflow
   * - 40 um (tile-place-3)
     - none
     - 18,743 after 5 iterations
   * - 52 um
     - 0.10 on M3 and M5, 0.05 on M7, 0.20 to 0.30 on the horizontal layers
     - 53 after 10 iterations

After the tree (tile-cts-3) the clock nets and their double-width rules come on top. The flow's global route of that database took 448 s of pin access and then reached extra iteration 24 of 30 in about 125 minutes on a loaded machine before it was stopped. The same trial route on that database, with the tile's adjustments, still had overflow after ten extra iterations, dropped the non-default rule of 25 clock nets (GRT-0273, the fork, the taps and crossbar queue entry clocks) and began a second round, where it was stopped after 20 minutes. No overflow count came out of either run. The clock nets' double-width rule below the taps is the next thing to take off, since the signal nets alone route with an overflow of 53.

.. image:: img/tile-place-4.png

tile-route-5: the tile of the stall mend routed to its final stage
==================================================================

``make tile-final`` (7 threads, flow of commit ``a2fe0b1``) started again from the tree of tile-route-4 and ran the global route, the detailed route, fill, the final report and the GDS, against the views of the partition's own final stage (part-route-2, ``base``), beside the partition's repair round on 8 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - global route
     - 8 min
     - overflow 0 on every layer, 1,123,377 um, usage 27.87%
   * - detailed route
     - 87 min
     - 31,223, 7,919, 6,713, 484, 61, 2, 2 and 0 violations after iterations 0 to 7; 1,005,747 um of wire, 738,636 vias
   * - fill, final report, GDS
     - 11 min
     - 202,526 instances with fill; 11,499 registers, 11,641 repair buffers, 1,356 clock buffers

The stage's report leaves timing out (``SKIP_REPORT_METRICS``). The repair script's first lines on this database, with its own extraction and the base views (tile-eco-9), read the routed tile:

.. code-block:: text

   eco: extracted setup -82.4 ps, tns -3122.5 ps, hold -15.1 ps, tns -795.5 ps, 781 pins over 320 ps

Before the mend the same stage read setup -69.2 ps and hold -20.3 ps against the views of the partition's first round (tile-eco-7). The setup misses and the slow pins are the repair round's work (``make tile-eco``).

Not run: ``signoff`` and the own checks on this stage, which is not the tile's final result.

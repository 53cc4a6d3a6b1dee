tile-route-6: the tile of the stall mend rebuilt from an empty build folder
===========================================================================

With the build folder of tile-route-5 gone, ``make tile-final`` (7 threads, flow of commit ``33e0371``) took the tile of the RTL of commit ``ed156d4`` from the partition's base views (part-route-3) through synthesis, placement, the tree, the global and detailed route, fill, the final report and the GDS, beside the partition's first repair round on 8 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - views of the partition's final stage, synthesis
     - 4 min
     - 
   * - floorplan, placement
     - 8 min
     - 
   * - clock tree
     - 5 min
     - partition insertion 263.4 ps from the base views, 4,353 hold buffers (as tile-route-4)
   * - global route
     - 4 min
     - overflow 0, 1,123,377 um (as tile-route-5)
   * - detailed route
     - 51 min
     - 31,223, 7,919, 6,713, 484, 61, 2, 2 and 0 violations after iterations 0 to 7 (the sequence of tile-route-5, which took 87 min)
   * - fill, final report, GDS
     - 5 min
     - 

The whole chain took 1 h 33 min. The tree, the global route and the detailed route repeat tile-route-4 and tile-route-5 figure for figure, so the tile's repair round starts from the database that tile-eco-10 read.

Not run on this stage: ``signoff`` and the own checks, since it is not the tile's final result.

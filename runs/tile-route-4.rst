tile-route-4: the tile of the stall mend, placed, given its tree and routed in part
===================================================================================

The tile of the RTL of commit ``ed156d4`` was synthesized beside the partition's flow and then placed, given its tree, globally routed and detail routed in part (``make tile-final``, 7 threads, flow of commit ``ebbaf2e``) against the views of the partition's own final stage (part-route-2, ``base``), beside the partition's repair round on 7 threads. Figures are estimates on placement and global-route parasitics at SS and FF in func with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis (``make tile-netlist``, 1_synth with the views)
     - 3.5 min
     - 49,201 cells
   * - floorplan, placement
     - 12 min
     - the fixed die of 335.934 x 438.480 um; setup -0.6 ps after detailed placement
   * - clock tree (``tile_cts.tcl``, ``tile_clock_balance.tcl``)
     - 8 min
     - partition insertion 263.4 ps from the base views; spine taps at 556.1 to 557.9 ps, gates 548.6 to 567.2 ps against the target of 560.6 ps, partition pins at 296.4 ps; 4,353 hold buffers; setup +4.2 ps, hold +3.0 ps after repair
   * - global route
     - 7 min
     - overflow 0 on every layer, 1,123,377 um of wire, 58,262 nets
   * - detailed route
     - 41 min, stopped
     - 31,223 and 7,919 violations after iterations 0 and 1; stopped in iteration 2
   
.. code-block:: text

   M2  20.98%   M3  40.49%   M4  19.05%   M5  36.24%   M6  9.47%   M7  27.76%   total 27.87%, overflow 0

The detailed route was stopped in its third iteration, so that the partition's repair round (part-eco-12), which it shared the cores with, could have the cores; the time left would not have seen both routes end. Its database was not written; the tree and global-route databases (``4_cts.odb``, ``5_1_grt.odb``) stand, and ``make tile-final`` starts again from the detailed route. On the layout before the mend the same stage ended with 0 violations after 8 iterations in 64 minutes (tile-route-3, tile-cts-6).

Not run: the rest of the detailed route, the final report and GDS, the repair round against the partition's repair round, the tile's views, ``signoff`` and the own checks.

part-route-3: the partition of the stall mend, rebuilt from an empty build folder
=================================================================================

The build folder of part-route-2 was not kept, so the partition of the RTL of commit ``ed156d4`` was taken again from synthesis to its final stage (``make part-final``, 8 threads) on an empty build folder with the flow of commit ``83d71b8``, whose partition stages are those of part-route-2. Figures are at SS and FF in func with 5% OCV, on the stage's own parasitics, and the SRAM views are typical-only, so figures on SRAM paths are estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - part-route-2
     - part-route-3
   * - clock tree repair
     - setup -3.7 ps, hold +2.0 ps, 7,794 hold buffers
     - the same
   * - global route
     - 425,316 um, 711 hold buffers
     - the same
   * - detailed route
     - 17,343, 2,492, 1,906, 46, 6, 5, 4, 4 and 0 violations, 118 min
     - the same sequence, 61 min
   * - final report
     - worst slack max -7.77, tns max -23.69
     - the same

The whole chain took 2 h 0 min, of which the detailed route took 61 minutes with only the landing check (``.ci/run`` from a clean clone, 16.4 min) beside it at first. The run repeats part-route-2 to the figure at the same thread count, so the repair rounds that follow start from the database that part-eco-14 to part-eco-16 read.

``flow/scripts/open_nets.tcl`` read ``6_final.odb``: no signal net of two or more pins without a wire. With one wire removed in the same session it stopped with ``FLW-0973``, as the repair rounds now do after their route.

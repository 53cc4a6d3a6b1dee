part-route-2: the partition of the stall mend, synthesized, placed and routed
=============================================================================

The RTL of commit ``ed156d4`` (the stall mend, bench-rtl-3) was taken from synthesis to its final stage by the flow's own stages (``make part-final``, 8 threads) on an empty build folder, with the flow of that commit, which is the flow of part-route-1 with the widened stall ports named by pattern. Figures are at SS and FF in func with 5% OCV, on the stage's own parasitics, and the SRAM views are typical-only, so figures on SRAM paths are estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 3.5 min
     - 44,777 cells (part-cts-1: 44,875 before the mend)
   * - floorplan, placement
     - 13 min
     - the fixed outline, core 128.790 x 206.010 um
   * - clock tree (``part_cts_repair.tcl``)
     - 14 min
     - setup -3.7 ps, hold +2.0 ps after the hook's repair, 7,794 hold buffers (part-cts-2: -3.2 ps, 5,378)
   * - global route and repair
     - 31 min
     - overflow 0 on every layer, 425,316 um of wire, 1,832 clock nets; 1,087 setup misses repaired down to -33.0 ps, all launched by ``u_correct/op_low`` into ``u_accum/entry``; 711 hold buffers
   * - detailed route
     - 118 min
     - 17,343, 2,492, 1,906, 46, 6, 5, 4, 4 and 0 violations after iterations 0 to 8
   * - final report, GDS
     - 8 min
     - 

The whole chain took 3 h 7 min. The detailed route took 36 minutes longer than part-route-1's (82 minutes, 7 iterations), with two more iterations, while the tile's bench and a landing check ran beside it.

.. code-block:: text

   M2  27.15%   M3  34.30%   M4  13.80%   M5  9.24%   M6  10.75%   total 20.12%, overflow 0

   Design area 14147 um^2 53% utilization.
   worst slack max -7.77, tns max -23.69       (final report, SS)
   max slew violation count 0, max fanout 0, max capacitance 0

``scripts/part_outline_check.py`` on ``6_final.odb``: core 128.79 x 206.01 um, 60,729 cells of 8,528.7 um2 and 8 macros of 5,617.9 um2 (fill and decap left out), **53.32% utilization**, aspect 1.600 (core) and 1.590 (die), PASS.

The repair round's edit session read, on this database's extraction:

.. code-block:: text

   eco: extracted setup -7.8 ps, tns -23.7 ps, hold -4.4 ps
   eco: u_correct/op_low$_SDFF_PP0_ left on its leaf, 119 endpoints (input setup 391.5 ps, output hold 8.9 ps)
   eco: u_value/slot$_SDFF_PP0_ clocked from clkbal_503_out, 139 endpoints, input setup 542.1 ps, output hold 39.1 ps, clock 267.1 to 240.0 ps

.. image:: img/part-route-2.png

The picture is the flow's view of ``6_final.odb`` (``flow/scripts/layout_image.tcl``, supply wires left out). It has the shape of part-eco-10's: the banks in the corners, the engine in the middle band, the pins on the east edge.

Compared with part-route-1 the routed layout is 4.8 ps worse in setup at SS (-7.8 against +2.9 ps on the flow's extraction) and 1.3 ps better in hold at FF (-4.4 against -5.7 ps), with the same utilization. Not run on this database: sign-off, the drop analysis, the clock slew at TT and the own checks other than the outline check. The misses are the repair round's work (``make part-eco``, part-eco-12).

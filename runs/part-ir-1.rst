part-ir-1: drop analysis of denser M5 straps in the partition
==============================================================

The partition misses its 0.5% share of the static drop (0.71% on VDD, 0.62% on VSS in part-signoff-2). Sign-off feeds the partition over its M6 supply pins, which cross the whole block every 5.4 um, so the drop lies below M6: in the M5 straps (0.12 um, one of each rail every 5.4 um), the single-cut via stacks from M5 down to the 18 nm M2 rails, and the rails themselves between two stacks. The worst node was the clock buffer of a bank 1 SRAM at the north edge (97.47, 203.85 um).

Each analysis is sign-off's own drop analysis of part-signoff-2 (the script that its ir check generated, run by hand in OpenROAD on one thread, about 3 minutes a net), with the same cell powers (each SRAM at 5.0 mW) and the same feed points on the M6 pins. Before the analysis the session removed the supply wires and pins and rebuilt the grid by ``pdngen`` from ``flow/scripts/part_pdn.tcl`` with the M5 straps changed. The signal wires were left as routed, so the figures are estimates for a partition that is not yet built.

.. list-table::
   :header-rows: 1

   * - M5 straps of each rail
     - VDD
     - VSS
     - worst node
   * - 0.12 um every 5.4 um (grid rebuilt unchanged)
     - 0.71%
     - not run
     - bank 1 SRAM clock buffer, north edge, as in sign-off
   * - 0.12 um every 2.7 um
     - 0.26%
     - 0.32%
     - M1 rails at y = 42.9 um, beside bank 2
   * - 0.216 um every 2.7 um
     - 0.24%
     - not run
     - M1 rails at y = 42.9 um

The rebuilt grid reproduces sign-off's figure, so the method holds. Halving the M5 pitch doubles the via stacks on every rail and brings both rails under the share with room to spare; wider straps add little. The straps take about 14% of the M5 tracks, against 7% now. The change goes into the partition's grid step at its next build, which also takes the outline to 53%; that build was not run, and no route or timing with the new grid exists.

Not run: VSS with the wider straps, and any layout with the new grid.

tile-ir-1: drop analysis of denser M7 straps over the partitions
=================================================================

tile-route-3 missed the tile's 2.0% share of the static drop on VDD (2.63%) and VSS (2.09%). The worst nodes are the partitions' supply pins: the analysis feeds each partition's current into its M6 pins along the partition's vertical centre line, and the current reaches the tile's grid through the nearest M7 strap of the rail and its V6 array. This run tried three M7 layouts before any change to the flow.

Each analysis is sign-off's own drop analysis of tile-route-3 (the script that its ir check generated, run by hand in OpenROAD on one thread, about 7 minutes a net), with the same cell powers, bumps and layer resistances. Before the analysis the session removed the tile's supply wires and rebuilt the grid by ``pdngen`` from ``flow/scripts/tile_pdn.tcl`` with the M7 straps changed. The signal wires were left as routed, so the figures are estimates for a tile that is not yet built.

.. list-table::
   :header-rows: 1

   * - M7 straps of each rail
     - VDD
     - VSS
   * - 0.544 um every 10.8 um over the whole tile (tile-route-3, sign-off)
     - 2.63%
     - 2.09%
   * - 0.544 um every 5.4 um over the whole tile
     - 2.06%
     - 1.74%
   * - 1.088 um every 5.4 um over the whole tile
     - 1.92%
     - not run
   * - 1.088 um every 5.4 um over the partitions only (macro grid), 10.8 um elsewhere
     - 1.75%
     - 1.75%

In every case the worst node stays on a partition's centre line (``u_part_se`` for VDD at x = 262.2 um). Straps over the partitions alone serve as well as over the whole tile, and they leave the spine's M7 tracks, which carry the crossbar, as they are. The straps take about 40% of the M7 tracks over the partitions; how many of the tile's wires pass over a partition on M7 was not counted. The next tile build takes the last layout into its grid step, which needs a new placement, tree and route of the tile; the partition is not changed.

Not run: VSS with wide straps over the whole tile, any route or timing with the new grid, and the partition's own share (0.71% against 0.5%), which this does not change.

tile-eco-2: second repair round of the routed tile, with denser M7 over the partitions
=====================================================================================

After tile-eco-1 the tile missed setup by 4.8 ps at SS, hold by 6.1 ps at FF, the 320 ps slew limit on 74 pins at SS and its 2.0% share of the drop (2.63% on VDD, 2.09% on VSS in tile-route-3, whose grid it kept). This round runs ``flow/scripts/tile_eco.tcl`` again on the first round's final database and extraction, in flow variant ``eco2`` (``TILE_ECO2_SETTINGS`` in ``flow/flow.mk``), 12 threads. The partition views are unchanged (round one, with the early arcs).

Changes against the first round
-------------------------------

- Margins widened by what the first round's reroute cost: setup 15 ps (10), hold 8 ps (5), slow edges judged at 272 ps (288).
- A net with more than 16 loads is split by position into groups of 16 at most, each behind a ``BUFx4f`` at the group's centre (``ECO_REPEATER_LOADS``). The 120-load select in ``u_res`` behind the first round's ``eco_repeater_69`` became 8 groups of 15.
- The grid is built again before the route with ``flow/scripts/tile_pdn_partition.tcl`` added to the partition grid: an M7 strap of each rail every 2.7 um over the partitions (0.544 um, the widest M7 width that the technology's width table allows), joined to M8. The tile routes 170 um of its 111,000 um of M7 over the partitions, so the straps cost it almost nothing. Sign-off's own drop analysis of tile-route-3 with this grid rebuilt by hand had read 1.68% on VDD and 1.50% on VSS beforehand (estimates), against 1.75% for the 1.088 um straps of tile-ir-1, which the width table does not allow.

Edits and route
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Setup, hold after it (flow, slow and fast corners)
   * - on the first round's extraction
     -
     - -4.8 ps, -6.1 ps; 633 pins over 320 ps by the script's count, which takes in the partitions' input pins (74 by the timer's)
   * - setup by flavor
     - 45 cells to SLVT
     - -4.8 ps, -12.6 ps
   * - slow edges (524 nets with a pin over 272 ps)
     - 281 drivers two sizes up, 278 repeaters (182 of them on a single load, 15 on command data inputs of the partitions)
     - -4.8 ps, -12.6 ps; 320 pins over 320 ps, most of them partition inputs
   * - hold, 4 passes
     - 855, 77, 24 and 4 delay cells
     - -4.8 ps, +8.0 ps
   * - legalization and grid
     - 1,504 cells placed, 2,905 nets edited, 60,226 wires removed; the grid built again with the new straps
     -
   * - global route
     - overflow 99 (M2 34, M3 13, M4 24, M5 4, M6 22, M7 2), 1,157,628 um, 6 min
     -
   * - detailed route
     - 0 violations after 9 iterations (35,650, 9,551, 8,485, 742, 94, 14, 4, 4, 0) in 46 min 41 s
     -
   * - extraction
     -
     - -10.7 ps (TNS -21.3 ps), +0.9 ps
   * - flavor pass
     - its hold pass made setup worse and was taken back; 46 cells one flavor faster for setup, 5 kept for their hold slack
     - +6.8 ps, +0.9 ps

The script's count of slow pins includes the partitions' input pins, which the timer leaves out because the partition views carry no transition limit. Many of those pins stay slow: on the first round's extraction the north partitions' command data inputs (``eng_cmd_data``) reached 600 to 780 ps at SS. The partition views time each input against its transition, so setup and hold at the tile count them, but no check holds them to the limit, and the slow pins of the partitions after this round were not counted.

Sign-off
--------

``signoff run signoff/attn_tile.toml --only slack,electrical,ir -j 12`` with its own ``--out``, on the final database and GDS of ``eco2`` (signoff 1.6d):

.. list-table::
   :header-rows: 1

   * - Check
     - tile-eco-1
     - tile-eco-2
   * - slack (setup and hold, both modes, SS, TT, FF)
     - setup -4.8 ps (2 endpoints), hold -6.1 ps (9)
     - every item passes: setup +6.8 ps, hold +0.9 ps
   * - slew at SS, TT, FF
     - 74, 37 and 36 pins over 320 ps
     - 4, 3 and 1 (worst 413 ps at ``place14590/A``)
   * - drop
     - 2.63% VDD, 2.09% VSS (tile-route-3)
     - 1.68% VDD, 1.50% VSS, against 2.0%

The slack and ir checks failed only because their pending rows were still listed; the rows are removed. The four slow pins are loads of long vertical wires (113 to 150 um) with one to three loads each, driven by placement buffers (``BUFx2`` to ``BUFx5``).

A whole run (``signoff run signoff/attn_tile.toml -j 6 --record``) on this database was stopped in its deck check when the third round (tile-eco-3) had passed its slack and electrical checks. Before that, lock, placement, size, design, crossings, structure, equiv, grid, parasitics, slack, corners, lvs, macros, power, coverage, bench, exceptions, clocks, constrained, sdc, rtl, ir, routing, gatesim and mutants had passed, and electrical stood open on its pending row.

Not run
-------

The deck (drc) and the goals and levels checks on this database, and the own checks on it. Its hand-off views were written (``make tile-views``) but are superseded by the third round's. The partition is unchanged.

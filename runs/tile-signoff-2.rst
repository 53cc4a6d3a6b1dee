tile-signoff-2: SIGNOFF PASS for the tile of the mended RTL
===========================================================

``signoff run signoff/attn_tile.toml -j 14 --record --out build/signoff/attn_tile`` (signoff 1.6d, 42 minutes) ran the whole sign-off of the tile's second repair round (tile-eco-13, variant ``eco2``) with its final stage, GDS and views made against the partition's fourth round (part-eco-20, variant ``eco4``), on the flow of commit ``4c6187a``. SRAM paths rest on the typical-only SRAM views, so their figures are estimates.

A first run of the same command, 14 minutes before, had failed slack only on the pending row ``attn_tile:slack``, under which nothing failed any more. It was stopped there, the rows ``attn_tile:slack`` and ``attn_tile:levels`` (the partition signed off in part-signoff-7) were taken out of ``signoff/pending``, and the run was made again from the start.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 184 s
   PASS  gatesim      24 of 24 items passed, 678 s
   PASS  clocks       16 of 16 items passed, 696 s
   PASS  routing      6 of 6 items passed, 755 s
   PASS  ir           2 of 2 items passed, 839 s
   PASS  lvs          7 of 7 items passed, 915 s
   PASS  drc          3 of 3 items passed, 2006 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-eco-11 (partial run)
     - tile-signoff-2
   * - Setup at SS, func
     - -7.7 ps
     - +16.6 ps (``u_xbar/g_queue[7].u_queue/head_valid`` to ``g_queue[5].u_queue/head_request[7]``)
   * - Hold at FF
     - -38.6 ps on 4 endpoints
     - +3.8 ps (``cmd_data[159]`` to ``u_cmd/data_high[143]``)
   * - Hold at SS and TT
     - -11.1 ps at TT
     - +11.7 ps and +10.6 ps
   * - Slowest clock pin at TT
     - 36.3 ps
     - 36.3 ps (limit 60)
   * - Port register skew, clk
     - within
     - 23.2 ps at SS, 31.0 ps at FF (limit 47.2)
   * - Static IR drop
     - 1.608% VDD, 1.490% VSS
     - 1.608% VDD, 1.490% VSS (limit 2.0)
   * - Power at TT in the workload
     - 267.8 mW
     - 267.8 mW, 234.7 mW of it in the SRAMs (estimate)
   * - Signal nets open
     - 0
     - 0 of 60,289; 0 router violations; 0 shorts
   * - drc
     - not run
     - 258 rules on 300 of 1,496 windows, no judged marker (282,545 in 19 stock classes)

The bench passed 16 of 16 runs, coverage 3 of 3, the gate-level simulation 24 of 24 and mutants 2 of 2 items, with the three survivors that ``signoff/pending`` gives. lvs traced the GDS's metal and vias to the cells' pins, since the kit has no LVS deck, and did not look inside the partitions. The run wrote its figures to ``runs/signoff.csv`` (``--record``).

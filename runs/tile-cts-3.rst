tile-cts-3: clock tree of the 52 um tile
========================================

The tile's clock scripts ran on tile-place-4 with the settings that tile-cts-2 chose: three trunk stages of 123.7 um, setup repair after the tree, and the delay cells freed for hold repair. Timing is on placement estimates at SS with M5 clock wires, and the partition views are those of the routed partition before its ECO round.

The balance stages went ahead of the turn buffers this time, since the spine's taps (609 to 615 ps) came later than the partition pins plus the partition's 289.6 ps, so the partition pins moved from 313 to 337 ps.

.. list-table::
   :header-rows: 1

   * - Clock pins at SS
     - Late arrival
   * - partition pins
     - 336.4 to 338.3 ps
   * - spine flops, ungated (6,199)
     - 610.6 to 645.2 ps, mean 626.8
   * - spine flops, gated (5,120)
     - 563.8 to 697.3 ps, mean 622.9
   * - ``ring_clk`` flops (174)
     - 118.5 to 129.0 ps

With the partition's own 201 to 317 ps, the partition flops sit at about 538 to 655 ps. Insertion over both levels reaches 697 ps against 595 ps, and the skew about 160 ps against 100 ps. The gated flops' spread (134 ps) is the largest part, as in tile-cts-1.

Setup repair after the tree took the worst slack from -39.2 ps to +0.9 ps (75 cells changed threshold voltage, 8 sized up), and hold repair then took it back to -37.7 ps (TNS -1.05 ns, crossbar grant to ``bank_rd_addr_n``). Hold repair started at -185.5 ps on the command inputs (``u_cmd/data_high``) with 7,246 endpoints below the 10 ps margin and stopped at -34.7 ps on the fill inputs (RSZ-0064), having added 0.7% of area. The stage report at SS alone reads hold -1.1 ps, so the remaining misses are at FF.

Not done: a clock structure with fewer levels below the taps, which the insertion and skew misses call for, and the global and detailed route (tile-place-4).

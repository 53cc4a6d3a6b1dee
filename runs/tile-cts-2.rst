tile-cts-2: trunk stage length and hold repair at the tile
==========================================================

The tile's clock scripts ran on tile-place-3 twice from the same placement, with trunk stages of 80 um (five trunk buffers) and of 160 um (three), and then a third time at 160 um with the delay cells ``HB1xp67`` to ``HB4xp67`` freed for hold repair. Timing is on placement estimates with M5 clock wires, at SS, with the routed partition's views. Setup repair after the tree was left out, as in tile-cts-1.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition pins
     - Balance target
     - Hold buffers
     - Hold after repair
     - Setup after repair
   * - 80 um stages
     - 312.9 ps
     - 602.5 ps
     - 2,080 when stopped by hand, still repairing
     - -108.9 ps
     - not reached
   * - 160 um stages
     - 302.5 ps
     - 592.0 ps
     - 2,158
     - -48.2 ps
     - -198.6 ps
   * - 160 um stages, delay cells
     - 302.5 ps
     - 592.0 ps
     - 4,502
     - -0.4 ps (+18.9 ps at the report)
     - -89.6 ps

The longer stages reach the partition pins 10 ps sooner, so they are kept. With the partition's clock tree path (201 to 317 ps in its slow view) the partition flops then sit at 505 to 621 ps, and the spine flops at 543 to 664 ps, mean 595 ps (gated flops 121 ps apart, ungated 42 ps). Insertion and skew over both levels are missed by about 70 ps and 60 ps on these estimates.

Hold was worst on the command and fill inputs (``u_cmd/data_high``, -156.6 ps before repair). The inputs are timed from the mean clock arrival with 5% OCV on a 600 ps insertion, and no clock reconvergence credit applies to an input, so about 60 ps of the miss is derate. With buffers alone the repair stopped at -48 ps, and with the delay cells it closed, so ``TILE_HOLD_CELLS`` frees them for the hold repair at the tile.

The worst setup path after the tree (-89.6 ps) runs from one crossbar queue's head register through the grant logic to another queue's head register, 935 ps of logic, with the launch clock 88 ps later than the capture clock on two leaves of the same tap. It met timing with ideal clocks, so setup repair after the tree is turned on for the next run.

Not run: global route on these databases, since the 40 um spine overflows (tile-place-3).

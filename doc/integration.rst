Integration notes
=================

These notes are for the chip that places the tile. They state what the tile assumes of its surroundings and what it delivers. Figures that come from a layout name the run that made them in the README.

Clock
-----

``clk`` enters at the south-west corner of the tile, where the chip's clock trunk ends. Every port budget of the tile counts from the mean arrival of ``clk`` at the tile's own port registers, not from the ``clk`` pin. The chip's clock distribution must therefore deliver the clock of each neighbour that drives or captures a tile port at that same arrival, within the skew limit of 100 ps, so that a neighbour's launch and the tile's capture see the same edge. Sign-off holds the tile's port registers within 30 ps of their mean arrival. ``ring_clk`` is asynchronous to ``clk`` and has its own 2.0 ns budget each way.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the tile, each way
   * - ``cmd_*``
     - 380 ps
   * - ``kv_*``
     - 520 ps
   * - ``res_*``
     - 425 ps
   * - ``ring_in``, ``ring_out``
     - 2.0 ns of the 5 ns ``ring_clk`` period
   * - ``scan_*`` and the rest
     - 40% of the period

Minimum delays are 0. Each port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. The return signals (``cmd_ready``, ``kv_tready``, ``res_ready``) have the same budget as the data that they pace. The partition's own budgets are the first split from the read pipeline and the floorplan, given in the Constraints chapter, and have not been set again against flat timing.

Resets and scan
---------------

Both resets are asynchronous at the pins and may be driven from any domain. Each must stay low for at least 24 ``clk`` cycles and 4 ``ring_clk`` cycles. In shift mode ``scan_en`` is high, ``clk`` and ``ring_clk`` run at 10 ns, and chains 0 to 4 shift on ``clk`` and chain 5 on ``ring_clk``.

Power
-----

Power and ground are carried on M8 and M9 and fed from bumps on a 50 um pitch for each rail. The tile's own grid takes 2.0% of the static drop limit of 2.5% per rail, and the partition takes 0.5%, with 2 mW for each SRAM at full access.

Hand-off views
--------------

The tile is to be delivered as GDS, LEF, Liberty for the slow, typical and fast corners, the netlist, SPEF and the SDC of each mode. ``make tile-views`` writes the LEF and the three Liberty views from the tile's last repair round (flow variant ``eco2``, against the partition's fourth round, ``eco4``) under ``build/flow/attn_tile/results/asap7/attn_tile/eco2/`` (``attn_tile.lef``, ``attn_tile_slow.lib``, ``attn_tile_typ.lib``, ``attn_tile_fast.lib``), each corner in a session of its own and with the early clock-to-output arc on every output that ``flow/scripts/part_view_min.tcl`` adds. The GDS, netlist and SPEF are the flow's ``6_final.gds``, ``6_final.v`` and ``6_final.spef`` there, and the SDC of each mode is in ``constraints/``. ``make check-views`` reads them back: each Liberty names the LEF's signal pins with their directions, and each clock-to-output and clock tree latency grows from the fast to the slow view. No design above the tile has read them. The README gives the run that wrote the views last and the state of the tile's sign-off. The partition abstract (LEF and Liberty) serves all four placements, two of them mirrored about the y-axis. The pin order of both levels is written by the floorplan scripts and is part of the views.

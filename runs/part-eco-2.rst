part-eco-2: the partition's ECO round to a GDS
==============================================

``make part-eco`` sessions two and three on the netlist edits of part-eco-1 (62 threshold-voltage changes, 61 ``HB1xp67`` delay cells, 3 port buffers, 4 SRAM clock buffers sized up, 4 far-pin clock buffers). Figures are the flow's own, on its extraction (OpenRCX), at SS for setup and at the worse corner for hold, with 11 threads for the reroute.

Session two, reroute
--------------------

Rerouting only the edited nets, and then also every net within 2 um of a moved cell, had stopped twice on DRT-1231 at ``u_query/g_buffer[0].g_half[0].half_q[75]`` SI (part-eco-1). The legalized database shows no edited cell within 3 um of that flop, so the access points were most likely covered by kept wires of untouched nets. ``flow/scripts/part_eco.tcl`` now destroys the wires of every signal net (55,639) and routes the unchanged placement afresh.

- ``eco: 72 cells placed, 142 nets edited, 55639 nets routed afresh``
- detailed route: 1 h 31 min, 14 h of CPU, peak 23.0 GB, ``Number of violations = 0``; antennas 0 nets, 0 pins.
- The script was edited while it ran, and the session stopped after writing its database with ``invalid command name "S_DIR)/6_1_fill.sdc"``, an offset into the changed file. The database and SDC were complete and were used as they were.

The new wires changed every path. The flow's final report read setup -21.7 ps (TNS -90.0 ps) from ``u_correct/op_low`` to ``u_result/entries[403]``, whose last stage, ``clone16113`` (``BUFx4`` RVT), took 128 ps, and hold -23.0 ps (TNS -51.0 ps) on scan inputs of ``u_result/entries``, where a chain passes from one segment's gated clock to another's.

Session three, threshold-voltage flavors on the routed database
----------------------------------------------------------------

``flow/scripts/part_eco_rcx.tcl`` extracts the rerouted database, and ``flow/scripts/part_eco_vt.tcl`` changes flavors, which keeps every footprint and route. Cells on hold misses move one flavor slower where their setup slack has 20 ps to spare above the 8 ps margin; then cells on setup misses move faster where their hold slack has 10 ps above the 5 ps margin. A pass that leaves either worst slack over 1 ps worse is taken back.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup (TNS)
     - Hold (TNS)
   * - rerouted
     - -21.7 ps (-90.0 ps)
     - -23.0 ps (-51.0 ps)
   * - hold pass 1, 157 cells slower (launching flops of the scan hops, LVT to RVT)
     - -21.8 ps
     - -17.4 ps
   * - hold pass 2, 5 cells slower
     - -21.8 ps
     - -8.1 ps
   * - setup pass 1, 10 cells faster (``clone16113`` RVT to SLVT and the multiplier cells before it)
     - -2.4 ps (-4.5 ps)
     - -8.1 ps (-8.1 ps)
   * - flow final report of the result (``6_finish.rpt``)
     - -2.41 ps (-4.47 ps)
     - 

Two earlier attempts of session three also changed buffers that drive clock pins through nets of a signal type (the ECO's far-pin clock buffers) and changed cells between slack queries. Both read setup -1,397 ps after the first pass and kept it after the pass was taken back; their databases were not used.

The last hold miss, -8.1 ps on one scan hop, has only RVT cells or setup-bound cells on its path and needs a delay cell, which means another reroute. It was not done.

Not run in this record: the whole ``signoff`` run of the result (part-signoff-2).

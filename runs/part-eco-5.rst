part-eco-5: the partition's third and fourth ECO rounds
=======================================================

part-signoff-2 left the partition with setup -6.9 ps at SS on 3 endpoints, hold -8.1 ps at FF on one scan hop, clock slew 64.9 ps at TT on 17 ``u_result`` clock pins and a drop of 0.71% VDD and 0.62% VSS against the 0.5% share. The second round (part-eco-4) had closed the clock slew but lost 11 ps of setup in its full reroute. These rounds start again from the first round's result, add denser M5 straps, which need a full reroute, and move the clock of the registers that start the setup misses.

Diagnosis
---------

A timing session on the first round's database with sign-off's SS extraction grouped the ``u_result`` registers by clock gate segment (96 registers each). The tree builder had clocked three gated segments 25 to 40 ps before the rest, and those hold the setup misses:

.. list-table::
   :header-rows: 1

   * - Segment
     - Clock at the registers (SS)
     - Worst setup into the segment
     - Worst hold at D (FF)
   * - 2
     - 267.9 to 283.5 ps
     - -6.9 ps
     - 111.3 ps
   * - 6
     - 270.6 to 281.6 ps
     - -6.5 ps
     - 108.0 ps
   * - 13
     - 258.7 to 311.3 ps
     - -4.1 ps
     - 121.8 ps
   * - the other 13
     - 290.7 to 358.1 ps
     - +6.2 to +45.7 ps
     - 82.7 ps or more

All registers of the partition lie between 239.3 and 358.1 ps (median 296.4 ps). On the flow's extraction 128 endpoints were below 30 ps of setup, and they start at three registers only: ``u_correct/op_low`` (80 endpoints), ``u_value/slot`` (46) and ``u_correct/op_digit[4]`` (2). ``op_low`` is broadcast through a ``BUFx16f`` to 34 loads in the correction lanes, and its own inputs have 644.5 ps of setup slack.

First attempt, not routed
-------------------------

A buffer between a segment's clock gate and its branch, one at a time while the segment's setup was below 25 ps, delayed 12 gated branches (6 of ``u_accum``, 6 of ``u_result``) by 15 to 40 ps. The scan chains are stitched by position and cross from segment to segment, so 559 scan inputs then missed the 5 ps hold margin (worst -22.8 ps), each needing a delay cell. The attempt was stopped after its edit session. Its timing summary read -1,411.4 ps of setup, which was not a path: the worst slack of one vertex (the scan-enable input of a key buffer register, whose input delay counts from a register of an edited branch) had kept a stale required time, and ``report_checks`` on the same session read +25.1 ps.

Third round
-----------

``make part-eco3`` (flow variant ``eco3``, 12 threads) on the first round's database and extraction:

- ``u_correct/op_low`` and ``u_value/slot`` take their clock from the input net of their leaf buffer (``ECO_LAUNCH_SETUP = 30``, ``ECO_LAUNCH_ENDPOINTS = 10``), 39.2 and 36.1 ps earlier. Their output hold slack (33.3 and 37.2 ps) and input setup slack (644.5 and 382.0 ps) pay for it. Setup on the flow's extraction went from -2.4 to +11.5 ps.
- The second round's edits: ``clkbuf_3_7_0_u_result/segment_clock[7]`` to ``BUFx24``, four clock buffers on far pins, and 10 delay cells in front of scan inputs.
- The grid is built again from ``flow/scripts/part_pdn.tcl`` and ``flow/scripts/part_pdn_dense.tcl``, which adds a second set of M5 straps halfway between the first, so each rail has a 0.12 um strap every 2.7 um. The vias of both rails went from 46,990 to 90,046.
- Every signal net is routed afresh. Global route ended without overflow. Detailed route ended with 0 violations after 8 iterations (16,579, 2,379, 1,602, 54, 7, 7, 7, 0) in 67 minutes; the whole round took 83 minutes.
- On the new extraction: setup +12.3 ps, hold -6.7 ps. The flavor pass moved 78 cells one flavor slower, and hold rose to +3.2 ps with setup unchanged.

``signoff run signoff/attn_part.toml -j 6 --record`` on this database (signoff 1.6d, 41 minutes) ended in SIGNOFF FAIL with 23 checks passed. Setup was +12.2 ps at SS and hold +3.2 ps at FF in both modes, and the drop 0.29% VDD and 0.32% VSS; slack and ir failed only because their pending rows had nothing under them. Two misses were left:

::

    fail slew/func/SS: 8 pins over; worst u_result/_5411_/B2 0.3283 ns (at most 0.32), u_result/_4411_/B2 0.3279 ns (at most 0.32)
    fail slew/func/FF: 7 pins over; worst u_result/_5411_/B2 0.3266 ns (at most 0.32), u_result/_4411_/B2 0.3262 ns (at most 0.32)
    fail slew/func/TT: 69.922 ps (at most 60), u_result/entries[305]$_DFF_P_/CLK; 10 of 9987 pins over

The 8 data pins are loads of one net, ``u_result/net8254``, a 37-load select of the result's output multiplexer driven by a ``BUFx6f``. Its edge is as slow at FF as at SS, so the wire sets it. A flavor pass that moved the driver to SLVT (``ECO_VT_SLEW_LIMIT``) left 7 of the 8 pins over 320 ps, and was kept. The clock pins lie on leaves of three ``u_result`` segments, which the reroute lengthened.

.. image:: img/part-eco-5.png
   :alt: the partition after its third ECO round, signal and clock wiring on M2 to M6 over the eight SRAMs, supply left out

The abstract of this round has the same pins and outline as the first round's, against which the tile was laid out. Its obstruction box reaches 86 nm lower and 45 nm higher, because the reroute put a few wires on the edge tracks (M2 and M3 at 45 nm from the bottom edge, M4 at 108 nm). The tile's wires in those bands were listed from its DEF; none lies on the same layer at the same place as one of these partition wires.

Fourth round
------------

``make part-eco4`` (flow variant ``eco4``, 6 threads beside the tile's round) ran the tile's repair script ``flow/scripts/tile_eco.tcl`` on the third round's result, since it splits slow nets by load groups. Its new clock step (``ECO_CLOCK_SLEW = 60`` ps at SS, about 54 ps at TT) is a copy of the partition edit script's, which rounds 1 to 3 still use.

- Four ``BUFx4f`` repeaters took 9 loads each of ``u_result/net8254``.
- Two clock buffers on the far pins of two ``u_result`` leaves and one leaf driver from ``BUFx12`` to ``BUFx24``; the session then read no clock pin over 60 ps at SS, and hold -0.6 ps, which one delay cell mended.
- 8 cells placed and the wires of 5,875 nets within 10 um of them removed (``ECO_REROUTE = near``).

The detailed route read 4,664 violations after iteration 0 (35 minutes) and 955 after iteration 1, and stopped in iteration 2:

::

    [ERROR DRT-1231] Pin u_value_buffer/g_word\[3\].word_q\[35\]$_DFF_P_/D does not have access point
    Error: tile_eco.tcl, 515 DRT-1231

The pin lies far from every edit, as in part-eco-3, where three partial routes of the partition stopped the same way; the tile's partial routes with the same reach had passed. The round took 96 minutes and left no database. Its settings now route every net afresh and keep signal routing 0.27 um clear of the north and south edges (``ECO_EDGE_KEEPOUT``, tried on the database without a route: it places and removes the ten obstructions on M2 to M6), so that the abstract keeps the first round's obstruction box. That run has not been made.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check (sign-off)
     - part-signoff-2 (first round)
     - third round
   * - setup at SS
     - -6.9 ps, 3 endpoints
     - +12.2 ps
   * - hold at FF
     - -8.1 ps, 1 endpoint
     - +3.2 ps
   * - data slew
     - pass
     - 7 pins at up to 323.1 ps at FF against 320 ps (328.3 ps at SS before the driver moved to SLVT)
   * - clock slew at TT
     - 64.9 ps on 17 pins
     - 69.9 ps on 10 pins
   * - drop, VDD and VSS
     - 0.71% and 0.62%
     - 0.29% and 0.32%
   * - deck, LVS, equivalence, gate-level simulation, bench, mutants, routing
     - pass
     - pass
   * - utilization (``make check-outline``)
     - 54.72%
     - 54.73%
   * - SLVT share of cells (``make check-slvt``)
     - 22.2%
     - 22.1%

``signoff run signoff/attn_part.toml -j 5 --record`` on the third round's final database (after the slew pass's driver change) and on the RTL of ``050e328``, whose checks start only after a reset of 8 cycles (tile-eco-4), with the pending rows updated, took 43 minutes beside the tile's run and ``.ci/run``:

::

    SIGNOFF OPEN attn_part (not signed off): 25 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The select net now passes at SS and misses at FF only, by up to 3.1 ps on 7 loads (``fail slew/func/FF: 7 pins over; worst u_result/_5411_/B2 0.3231 ns``), and the clock slew is as above. Equivalence, bench, coverage, mutants and gate-level simulation pass on the new RTL.

Not run: the fourth round with a full route, the partition's whole run on it, and the own flat checks on the third round's partition beyond those listed in tile-eco-4.

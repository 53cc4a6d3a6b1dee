part-eco-6: the partition's fourth ECO round, routed afresh inside an edge keep-out
===================================================================================

The third round (part-eco-5) left two misses in the partition's whole run: 7 loads of the select ``u_result/net8254`` at up to 323.1 ps at FF against the 320 ps slew limit, and 10 ``u_result`` clock pins at 69.9 ps at TT against 60 ps. Its full reroute had also put a few wires on the edge tracks, so its abstract obstructs up to 86 nm more of the south edge and 45 nm more of the north edge than the abstract that the tile was routed against (tile-eco-4). The fourth round's partial route had stopped on DRT-1231 (part-eco-5). This run makes the same edits and routes every signal and clock net afresh, with routing kept 0.27 um clear of the north and south edges.

Run
---

``make part-eco4`` (flow variant ``eco4``, 12 threads, commit of this record's flow) on the third round's final database and extraction, with ``flow/scripts/tile_eco.tcl`` (``ECO_REROUTE = all``, ``ECO_EDGE_KEEPOUT = 0.27``), then the extraction, the flavor pass, the final report and the GDS. 99 minutes in all.

- Edits, on the third round's extraction: four ``BUFx4f`` repeaters with 9 loads each of ``u_result/net8254``; clock buffers on the far pins of two ``u_result`` leaves (6 and 8 pins) and ``clkbuf_3_7_0_u_result/segment_clock[14]`` from ``BUFx12`` to ``BUFx24``; one delay cell for the hold miss (-0.6 ps) that the clock edits made. The session then read setup +12.3 ps, hold +1.7 ps, no data pin over 320 ps and no clock pin over 60 ps at SS.
- Global route of 55,728 nets: overflow at first, which 13 extra iterations removed (at iteration 5 the congestion report listed 41 gcells, most at x 100 to 122 um and y 170 to 202 um, beside the SRAM pins of bank 1 under the dense M5 straps).
- Detailed route: 16,984, 2,481, 1,759, 69, 9, 9, 12 and 0 violations after iterations 0 to 7, 75 minutes.
- On the new extraction: setup +15.3 ps, hold -29.2 ps (TNS -186.3 ps). The flavor pass moved 14 cells one flavor slower and left hold at -23.0 ps (TNS -130.8 ps).

Final report (flow, ``6_finish.rpt``)
-------------------------------------

::

    worst slack max 15.31
    -23.01   slack (VIOLATED)      u_result/entries[1092] -> u_result/entries[836] SI, at FF
    g_bank[3].u_bank/rd_data[46]$_DFF_P_/SI  320.00  339.34  -19.34 (VIOLATED)
    g_bank[2].u_bank/_588_/A                 320.00  328.68   -8.68 (VIOLATED)
    g_bank[2].u_bank/wr_data_q[10]$_DFF_P_/QN  320.00  328.67   -8.67 (VIOLATED)

The worst hold path ends at a register of ``eco_clock_net_3``, a leaf that the second round gave its own clock buffer: its clock arrives 36.7 ps after that buffer's output at FF, with a 110.4 ps edge. ``report_wire_length`` on the routed databases gives this net 53.4 um of wire in the third round and 119.9 um in this one, for the same 11 pins; the global route's detours around the congested gcells above took it 2.2 times as far. The three data pins over the slew limit lie on nets of banks 2 and 3 that the reroute also lengthened.

Abstract
--------

The keep-out held: the signal wires' centre lines lie between y = 0.729 um and 204.615 um in this round, against 0.144 to 204.660 um in the first round and 0.045 to 204.705 um in the third (from each round's DEF), so its abstract would lie inside the first round's obstruction box. The views of this round were not written.

Outcome
-------

The round mended the two misses that it was made for and made new ones: hold -23.0 ps at FF, a clock leaf with an edge near 110 ps, and three data pins over the slew limit. It is not used: the partition's final round stays the third (``PART_FINAL_DIR`` in ``flow/flow.mk``), and the tile's fifth round reads the third round's abstract with the tile nets that it reaches routed again (tile-eco-5). This is the third attempt at the partition's last two misses that missed them: the third round's slew pass, which moved the select's driver to SLVT and left 7 of its 8 slow pins (part-eco-5), the fourth round's route of the nearby nets (stopped on DRT-1231, part-eco-5) and this full reroute, in which the global route's detours moved a clock leaf. Every full reroute of the partition redraws all of its clock wiring in the congested area beside the SRAM pins, and every partial one has stopped on DRT-1231.

Not run: the partition's ``signoff`` run on this round, its views, a repair round on it.

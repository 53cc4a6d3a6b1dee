part-signoff-1: first whole sign-off run of the routed partition
===============================================================

``signoff run signoff/attn_part.toml -j 8`` ran on the routed partition of part-cts-1 (``6_final`` of the base flow variant, RTL of commit ``7be4ba0``) and took 39 minutes. The verdict was OPEN. Every check that reads the layout ran.

Passing without a miss: lock, placement, size, structure, design, grid, corners, crossings, macros, coverage, mutants, equiv, lvs, rtl, power, routing, drc, parasitics and antenna. Five of these failed only because signoff/pending still held rows for them, which are now removed. DRC found no violation in the 55 of 273 windows that the deck ran on, and 20,434 markers in 15 rules that stock blocks break too, which are not judged. LVS traced metal and vias to the cell pins, since the kit has no LVS deck.

The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -14.2 ps at SS (38 endpoints, ``u_correct/op_low`` to ``u_result/entries[1317]``), hold -4.0 ps at FF (3 endpoints into ``u_accum/entry[844]`` SI), hold +2.2 ps at TT
     - the flow's final report gave -9.8 ps and -3.0 ps on its own extraction
   * - electrical
     - ``scan_out[0]`` to ``scan_out[2]`` meet logic with no buffer
     - the scan stitch connects a chain's last flop straight to the port when repair has removed the port buffer
   * - clocks
     - clock slew 68.7 ps at TT on 14 pins of ``u_result`` (limit 60 ps)
     - long leaf nets of ``u_result/segment_clock[7,8,10,13]`` and BUFx4 drivers of the bank 2 and 3 SRAM clocks (85 ps at SS)
   * - ir
     - 0.70% on VDD, 0.62% on VSS (share 0.5%), at the bank 1 half 1 SRAM clock buffer (97.5, 203.6) next to the north edge
     - each SRAM draws 3.0 mW by its Liberty view plus the 2.0 mW that the limits add, 5.0 mW in all against the 2 mW of the requirements
   * - gatesim
     - every run failed at time 0 from random starts
     - the assertion at ``res_buffer.sv`` line 75 was checked before the first reset

Figures from ``report.json``: 44,867 cells after synthesis, 54,857 placed, 54.7% utilization of the 126.684 x 202.770 um core, 317,294 um of wire, 0 router violations, 57.8 mW at TT (39.9 mW of it in the SRAMs), flop clock arrival 275 ps at SS with 74.6 ps of skew, port skew 34.9 ps. Mutants 93% and 95% of control, with three survivors in the partition's draw (``clock_gate.sv`` line 8 of a value buffer gate, ``u_query.state_next``, ``eng_value.sv`` line 78).

What followed: the slack, electrical and clock misses go to an ECO round on the routed database (part-eco-1). The gatesim miss was mended in the RTL checks, which now begin at the first reset. The IR miss is kept open, because the added SRAM power is the limits' and the grid was not changed.

.. image:: img/part-signoff-1.png

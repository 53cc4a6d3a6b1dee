part-signoff-3: the partition's whole sign-off run on the fixed outline
======================================================================

``signoff run signoff/attn_part.toml -j 6 --record --out build/signoff/attn_part`` (signoff 1.6d) on the partition's third repair round (part-eco-10, flow variant ``eco3``), 33 minutes beside the tile's second repair round on 8 threads. The figures were recorded in ``runs/signoff.csv``.

::

    SIGNOFF FAIL attn_part (not signed off): 26 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The one failure:

::

    fail slew/func/TT: 64.856 ps (at most 60), u_result/entries[1012]$_DFF_P_/CLK; 16 of 9987 pins over
    fail slew/shift/TT: 64.856 ps (at most 60), u_result/entries[1012]$_DFF_P_/CLK; 16 of 9987 pins over

An own timing session on the same database and extraction (one corner a session) read these pins at 67.3 ps at SS and 64.9 ps at TT, all on leaves of the ``u_result`` segment clocks (``entries[1010]`` to ``[1093]`` and ``[1394]`` to ``[1428]``). The second round's edit had put clock buffers on those leaves against 58 ps at SS on its estimate; the routed wires are about 9 ps slower. The earlier outline's partition missed the same item on the same clocks (part-signoff-2: 64.9 ps on 17 pins), and its fourth and fifth rounds mended it with clock buffers on the far pins.

Passed, with their key lines:

::

    setup/func/SS     +10.5 ps  u_correct/pass_select[3] -> u_accum/entry[326]
    hold/func/FF      +3.6 ps   u_query/g_buffer[0].g_half[0].half_q[8] -> cmd_data_q[42] (SI)
    hold/func/SS      +9.0 ps;  output_hold/func/FF +44.0 ps; output_setup/func/SS +175.9 ps
    port_skew/func/SS 30.1 ps (at most 47.15), g_bank[1].u_bank/rd_data[15] at 325 ps, mean 294.9 ps
    drop/VDD 0.255 % (at most 0.5), drop/VSS 0.219 %, at SRAM clock buffers
    power 58.64 mW at TT in the workload (macros 39.87 mW: estimate, SRAMs from Liberty and the limits' 2.0 mW)
    drc: ran 258 rules on 59 of 294 windows, 0 judged markers (33,636 in 15 stock classes not judged); gds/wires and gds/cells 0
    lvs 7 of 7 (metal and vias traced to the cell pins; the kit has no LVS deck), equiv 6 of 6 (scan_en = 0)
    gatesim 24 of 24, bench 15 of 15, coverage, mutants, rtl, routing, macros 7 of 7, crossings, sdc, constrained

Figures: die 27,259.9 um2 (130.950 x 208.170 um), core 26,532 um2, cell area 8,403.2 um2, wire 324,937 um, 42,106 timed endpoints.

Decision: a fourth round (``eco4``) for the 16 clock pins, with the clock limit at SS 8 ps lower for the edit's estimate error and a hold margin of 8 ps.

part-signoff-2: the partition after its ECO round
=================================================

``signoff run signoff/attn_part.toml -j 8 --record --out build/signoff/attn_part`` on the partition of part-eco-2 (flow variant ``eco``: ``6_final.odb``, ``6_final.gds``; synthesis netlist of ``base``), 39 minutes, signoff 1.6d. The figures were recorded in ``runs/signoff.csv``.

Verdict line:

::

    SIGNOFF FAIL attn_part (not signed off): 22 passed; failed: gatesim, electrical, record; open: ir, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The three failures are pending rows that no longer had a miss under them (``fail pending/*: nothing fails under the pending row attn_part:electrical: remove the row``, likewise gatesim and record): the port buffers of the ECO round closed electrical, gatesim passed 24 of 25 items with the assertions that start at the first reset, and the run recorded its figures. Those three rows were then removed from ``signoff/pending``. The run was not repeated with the new pending file.

Open items, with the tool's lines:

::

    fail setup/func/SS: -0.006873 ns (at least 0), u_correct/op_low$_SDFF_PP0_/QN to u_result/entries[211]$_DFF_P_/D; 3 of 20631 endpoints miss, by 0.01756 ns in all
    fail hold/func/FF: -0.008094 ns (at least 0), u_result/entries[598]$_DFF_P_/QN to u_result/entries[1027]$_DFF_P_/SI; 1 of 20631 endpoints miss, by 0.008094 ns in all
    fail slew/func/TT: 64.852 ps (at most 60), u_result/entries[690]$_DFF_P_/CLK; 17 of 9987 pins over
    fail drop/VDD: 0.71143 % (at most 0.5), 4.98 mV at g_bank_1__u_bank_g_half_1__u_sram_u_macro_clkbuf (97.47, 203.85)
    fail drop/VSS: 0.62443 % (at most 0.5), 4.37 mV at g_bank_1__u_bank_g_half_1__u_sram_u_macro_clkbuf (97.47, 203.58)

Passed: lock, placement, size, structure, design, equiv (with ``scan_en`` = 0), grid, parasitics, corners, lvs (metal and vias traced to the cell pins; the kit has no LVS deck), crossings, macros, rtl, coverage, exceptions, constrained, sdc, bench (15 of 15), routing, power, drc (0 in 55 of 273 windows; 20,444 markers in 15 rules that stock blocks break too are not judged), mutants (survivors 19, 23 and 95, as in part-signoff-1).

Figures: setup -6.9 ps against -2.4 ps on the flow's extraction, hold -8.1 ps as on the flow's, power 57.78 mW at TT (estimate: SRAMs from Liberty and the limits' 2.0 mW), cell area 8,303.4 um2, die 26,404 um2, wire 320,100 um.

Against part-signoff-1 (before the ECO round): setup -14.2 to -6.9 ps (38 to 3 endpoints), hold -4.0 to -8.1 ps (3 to 1 endpoint; the reroute moved it), clock slew 68.7 to 64.9 ps (14 to 17 pins), electrical and gatesim closed, IR unchanged.

The remaining setup paths have only SLVT cells or cells held by hold slack (part-eco-2), the hold miss needs a delay cell, the slew misses a tree with smaller clusters on the u_result segment clocks, and each needs another reroute. None was done.

Worst setup path at SS, from the run's ``timing/func/SS/setup.rpt`` (stages over 40 ps and the clock and slack lines; delays in ns):

::

    Startpoint: u_correct/op_low$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_result/entries[211]$_DFF_P_
              (rising edge-triggered flip-flop clocked by clk)
         2    1.4314    0.0271    0.0517    0.3422 v u_correct/op_low$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
        34   38.0383    0.0194    0.0489    0.4365 v u_correct/place8358/Y (BUFx16f_ASAP7_75t_SL)
         1    1.2017    0.0137    0.0570    0.4935 v u_correct/_1214_/Y (AND2x4_ASAP7_75t_SL)
         5    5.3543    0.0294    0.0431    0.6679 v u_correct/g_lane[0].u_mult/_1388_/Y (XNOR2x2_ASAP7_75t_SL)
         7    4.9376    0.0278    0.0441    0.7594 v u_correct/g_lane[0].u_mult/_1398_/Y (XNOR2x2_ASAP7_75t_SL)
         2    1.4475    0.0213    0.0402    0.7996 v u_correct/g_lane[0].u_mult/_1435_/Y (OA33x2_ASAP7_75t_SL)
         3    3.8902    0.0298    0.0439    0.9641 v u_correct/g_lane[0].u_mult/_1848_/Y (OA211x2_ASAP7_75t_SL)
         5   10.8443    0.0220    0.0809    1.1270 v place6476/Y (BUFx12f_ASAP7_75t_SL)
                                            1.1356   data arrival time
                                  0.9430    0.9430   clock clk (rise edge)
                                  0.0000    0.9430   clock source latency
         3    6.8830    0.0181    0.0454    1.0802 ^ clkbuf_leaf_10_clk/Y (BUFx12_ASAP7_75t_L)
         8   14.1150    0.0250    0.0313    1.1384 ^ clkbuf_0_u_result/segment_clock[2]/Y (BUFx12_ASAP7_75t_L)
        15   14.7800    0.0257    0.0348    1.1731 ^ clkbuf_3_1_0_u_result/segment_clock[2]/Y (BUFx12_ASAP7_75t_L)
                                 -0.0300    1.1463   clock uncertainty
                                  0.0000    1.1463   clock reconvergence pessimism
                                 -0.0176    1.1287   library setup time
                                            1.1287   data required time
                                            1.1287   data required time
                                           -1.1356   data arrival time
                                           -0.0069   slack (VIOLATED)

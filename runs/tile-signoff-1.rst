tile-signoff-1: the tile's whole sign-off run on the fixed outline
=================================================================

``signoff run signoff/attn_tile.toml -j 8 --record --out build/signoff/attn_tile`` (signoff 1.6d, variant ``eco2``, ``part_variant = eco3``) on the tile's second repair round (tile-eco-8) with the partition's third round (part-eco-10), 66 minutes (the deck alone 65), beside the partition's fourth round, the own checks and a clean-clone ``.ci/run``. The figures were recorded in ``runs/signoff.csv``.

::

    SIGNOFF FAIL attn_tile (not signed off): 26 passed; failed: slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

The failures:

::

    fail hold/func/FF: -0.000955 ns (at least 0), u_part_se/bank_rd_data[207] to u_xbar/u_south/bank_data[463]$_DFF_P_/D; 1 of 26280 endpoints miss, by 0.000955 ns in all
    fail hold/shift/FF: (the same path)
    fail slew/func/TT: 87.189 ps (at most 60), u_bank_write/bank_wr_data_n[800]$_DFF_P_/CLK; 3 of 11493 pins over
    fail slew/shift/TT: (the same pins)
    fail attn_part: build/signoff/attn_part/report.json says FAIL      (levels: the partition's part-signoff-3)

The hold miss is the one endpoint that the round's own extraction read at -0.95 ps (tile-eco-8). The three slow clock pins were not read in the flow's reports, which hold the data pins to 320 ps and the clock pins only through the tree step; their cause was not traced.

Passed, with their key lines:

::

    setup +10.4 ps at SS (figure setup_slack_ns 0.010375); 53,118 timed endpoints, 8 exceptions
    electrical: 0 pins over 320 ps at SS, TT, FF (worst 314.1 ps at u_xbar/u_south/port_data_n[266]/D); 0 unbuffered ports
    port_skew/func/SS/clk 29.5 ps (at most 47.15); ring_clk 4.1 ps
    drop/VDD 1.6064 % (at most 2), 11.2 mV at u_part_ne; drop/VSS 1.4709 %, 10.3 mV
    power 267.4 mW at TT in the workload (estimate: SRAMs from Liberty and the limits)
    drc: 258 rules on 300 of 1,496 windows, no judged marker (281,175 in 17 stock classes not judged); gds/wires and gds/cells 0
    lvs: 0 shorts, 0 of 59,628 nets open, 0 of 839 ports unlabelled (metal and vias traced; the kit has no LVS deck)
    equiv: 267 of 267 outputs and 11,493 of 11,493 registers equal to the synthesized netlist (scan_en = 0)
    gatesim 24 of 24 (synthesized and final netlists), bench 16 of 16, macros 7 of 7, routing 6 of 6, goals 3 of 3

Figures: die 147,300 um2 (335.934 x 438.480 um), core 145,630 um2, spine cell area 9,511.2 um2, wire 1,019,900 um, 49,187 spine cells by the size count.

The own checks on the same results are in own-checks-2; ``make check-ir-share`` on both runs' drop: VDD 1.861% and VSS 1.690% through both levels (at most 2.5%), PASS.

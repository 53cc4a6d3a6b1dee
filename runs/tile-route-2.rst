tile-route-2: the tile to a GDS and its first whole sign-off run
==================================================================

The tile was rebuilt from synthesis against the partition views of the ECO round (``make part-eco``, flow variant ``eco``), with the trunk's double width only on M6 and M7 (double spacing on M4 to M7). 12 threads for every stage. Figures up to the final report are the flow's own, on placement or global-route estimates; the sign-off figures are those of ``signoff run signoff/attn_tile.toml -j 10 --record`` on the result.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min 33 s
     - 
   * - placement
     - about 12 min
     - setup +2.0 ps at SS after the legalizer's repair (ideal clocks)
   * - tree
     - 9 min 51 s
     - partition insertion from the ECO's views 312.8 ps (289.6 ps before the round); partition pins 292 ps; spine flops 562 to 669 ps at SS after the balance added 7, 7 and 4 stages of 20 ps ahead of the three taps; setup repair -12.0 ps, hold repair 3,620 delay cells to -11.8 ps (placement estimates)
   * - global route
     - 15 min
     - overflow 155 after ten iterations (M2 27, M3 11, M4 26, M5 6, M6 15, M7 70), at the spine's east edge beside the channel (x 197 to 199 um, y 209 to 223 um), where tile-route-1 had 71
   * - detailed route
     - 1 h 11 min
     - 33,029 violations after iteration 0, then 9,036, 7,828, 586, 44, 11, 8, 8, then 2 (two shorts) from iteration 8 to 22 and 0 after iteration 23; 0 antenna violations. The reports of iterations 5 to 25 hold no Rect Only marker, where tile-route-1 kept 12 at the trunk buffers
   * - fill and final report
     - 10 min
     - 132,305 filler cells, 81% of the core; the stock drop analysis reads 12.8% on VDD with its own bump pattern of 140 um, which is not the tile's (sign-off uses the M9 bumps at 50 um)
   * - GDS
     - 10 min
     - 196 MB with the partitions' GDS merged

Sign-off
--------

``SIGNOFF FAIL attn_tile`` in 63 minutes. Pass: lock, placement, size (42,755 cells against the limit of 48,000), design, corners, macros, bench (16 of 16), coverage (99.6% of lines, 99.0% of branches), mutants (96.7%, control 80%), exceptions, constrained, sdc, goals. The checks below, and the ones that failed only on a pending row with nothing left under it (antenna, equiv, parasitics, routing, rtl, power, drc, lvs, gatesim, record), are as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - routing, drc, lvs
     - 0 opens, shorts or rule violations on 58,178 nets; the deck's 258 rules in 300 of 1,496 windows with no marker outside the 16 rules that stock blocks break too; metal and vias traced to the pins
     - met
   * - gatesim, equiv, rtl
     - pass on the final netlist (equivalence with ``scan_en`` = 0, scan outputs not compared)
     - met
   * - power
     - 263.3 mW at TT in the workload, 231.1 of it in the four partitions at 57.78 mW each (estimate: SRAMs from Liberty and the limits)
     - reported
   * - slack
     - setup -114.3 ps at SS only (326 of 26,286 endpoints, TNS -8.37 ns; TT +115.9, FF +191.9 ps); hold -25.1 ps at FF (260 endpoints, TNS -0.87 ns), -10.8 ps at TT (1), +4.0 ps at SS
     - see below
   * - clocks
     - mean insertion 538 ps at SS, skew 103.6 ps among the tile's 11,493 clock pins; port skew 53.6 ps on one port register (``u_res/res_data[197]``) against 47.15 ps; clock slew 119.0 ps on 2 pins (``u_xbar/rsp_data_n[399]``) against 60 ps
     - missed by a little
   * - electrical
     - slew 912 pins over 320 ps at SS (worst 614 ps at ``place16907/A``; queue selects of ``u_xbar/g_queue[2]``, scan enables of ``u_xbar/g_queue[5]``); ``scan_out[4]`` and ``scan_out[5]`` driven straight from their chains' last flops
     - no repair after the route; the tile's own chains end on a flop
   * - grid, ir
     - 18 delay cells of the tree's balance with their supply pins on no net (36 pins); the drop analysis cannot count them and stops
     - the balance holds its cells with dont_touch before global_connect
   * - structure
     - 28 unread inputs: ``kv_tkeep`` bits other than the lowest of each lane
     - by the interface; now listed under ``[[allow]]``
   * - crossings
     - the shift-mode entry for the resets matched nothing, since sign-off searches no crossing in a mode that only shifts
     - entry removed
   * - levels
     - attn_part has no passing whole run
     - part-signoff-2

Worst setup path
----------------

From ``u_res/g_engine[0].u_buffer/in_valid`` (clock at 585 ps from the flops' tap) to ``u_res/res_data[15]`` (clock at 509 ps from the wide gates' tap through ``u_res/u_data_gate``): 76 ps of clock skew against the path, a select net of 107 loads through three ``BUFx6f`` (294 ps), and a hold cell ``HB4xp67`` of 141 ps that the hold repair after the tree put on the path.

.. code-block:: text

     0.5854 ^ u_res/g_engine[0].u_buffer/in_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.7214 ^ u_res/g_engine[0].u_buffer/in_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1.0372 v u_res/place13688/Y (BUFx6f_ASAP7_75t_L)       fanout 59
     1.1303 v u_res/place13687/Y (BUFx6f_ASAP7_75t_L)       fanout 58
     1.2315 v u_res/place13685/Y (BUFx6f_ASAP7_75t_L)       fanout 107
     1.3938 v u_res/_3339_/Y (AOI21x1_ASAP7_75t_SL)
     1.5349 v hold20094/Y (HB4xp67_ASAP7_75t_R)
     1.5354 v u_res/res_data[15]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1.4521 ^ u_res/res_data[15]$_DFF_P_/CLK  (capture, next edge)
    -0.1143   slack (VIOLATED)

The routed trunk is much faster than the tree step estimated: ``clk_trunk_1`` takes 37 ps at sign-off against 68 to 78 ps in the tree step's estimate (``set_wire_rc -clock -layer M5``), and ``clk_fork`` is reached at 164 ps against about 254 ps. The balance, which matched the spine taps to the partition pins plus the partition's 312.8 ps on those estimates, so added delay that the routed tree does not need, and added it unevenly (7 stages at the flops' tap, 4 at the wide gates' tap). The resulting skew between the taps, and the hold cells that the repair placed against the estimated skew, are most of the setup miss and of the hold misses at the partitions' read data ports. The next tree step needs a clock wire model that matches the routed trunk (its double width on M6 and M7), or a balance against the trunk's extracted delay.

Final report again, and a second sign-off run of some checks
------------------------------------------------------------

``flow/scripts/tile_final_pre.tcl`` (the final report's hook) now joins supply pins that are on no net to VDD or VSS, held cells included: 280,606 pins, the fill cells among them, which the report's own ``global_connect`` would have joined, and the 18 held delay cells, which it had passed over. The final report and the GDS were run again on the same routed database (20 minutes); the geometry is unchanged. Its comment was made exact after this run, with no change to what it does.

``signoff run signoff/attn_tile.toml --only grid,ir,structure,crossings,power --record`` on the result (own ``--out``): grid, structure (28 unread inputs listed), crossings and power pass; ir is open at 7.08% (49.5 mV) on VSS and 3.94% (27.6 mV) on VDD against 2%, both worst over ``u_part_sw`` near (69.6, 106.7) um, with the 54 and 56 bump points at 50 um. The cause of the drop, and why VSS drops nearly twice as much as VDD, is not yet analysed.

Own checks on the final views
-----------------------------

Run on this record's sign-off folder and part-signoff-2's: ``make check-slvt``, ``check-channels``, ``check-outline`` and ``check-latency`` pass (10 stages from the request register to the lane operand registers, the tightest +31.9 ps at ``u_xbar/u_grant/bank_rd_addr_n``; the SRAM stages rest on its typical view and are estimates). ``make check-flat-timing`` fails: setup -114.3 ps at SS (138 endpoints) and hold -71.3 ps at SS and -72.4 ps at FF (1,835 endpoints) in func, -52.0 ps in shift at FF. Its worst hold path runs from ``u_part_nw/g_bank[2].u_bank/rd_data[54]`` (clock at 292 ps at FF, inside the partition) to ``u_xbar/u_north/bank_data[182]`` (clock at 412 ps, behind the flops' tap and its 7 delay stages). The tile's own run, which times the partition through its timing view, reads -25.1 ps on these ports, so the view hides about 47 ps of hold there. The flat sessions first stopped on 2,798 drivers with no load and no SPEF entry (the upper ``kv_tkeep`` bits among them); ``scripts/flat_load.tcl`` now counts those apart. ``make check-clocks`` fails: insertion 451.8 to 638.3 ps at SS over both levels (spine flops 527.0 to 638.3 ps at ``u_res/res_data[197]``, partition flops 468.8 to 569.8 ps, SRAMs 451.8 to 491.9 ps), spread 186.6 ps, against 595 and 100 ps; 24 of the 32 SRAM clocks stand more than 50 ps (up to 58.5 ps) ahead of their driving registers, outside the plan's 30 to 50 ps, and 8 within it. ``make check-ir-share CHECK_TILE_SIGNOFF=build/signoff/attn_tile_fix`` fails: VDD 3.94% at the tile and 0.71% in the partition (4.65% in all), VSS 7.08% and 0.62% (7.70%), against 2.0%, 0.5% and 2.5%.

``make scan-shift-tile`` on the final tile database and the partition's final database passes: 6 chains (4 of 9,984 to 9,988 flops through the four partitions, 11,319 and 174 flops of the spine's two clocks), 22,702 bits shifted a chain, 0 wrong (two-state, untimed).

``make reset-xcheck-final`` on the tile's and the partition's final netlists passes: 200 ``clk`` and 38 ``ring_clk`` edges after the reset with no unknown value on a judged output; ``scan_out`` is not judged.

Not run
-------

The hand-off views. No change was made to the layout after the first sign-off run apart from the supply connections.

part-cts-2: partition at the fixed outline, balanced clock tree
==============================================================

The partition was laid out again from synthesis on the fixed outline (``make part-place``, ``make part-cts``, 8 threads), with the RTL of commit ``26d6cb0`` (frozen) and the flow of commit ``6350abd``. The build folder of the earlier runs was not at hand, so every stage ran from the committed files. Figures are at SS in func with 5% OCV and placement parasitics (clock wires as M5) unless marked FF; the SRAM views are typical-only, so figures on SRAM paths are estimates.

Changes against the flow of part-cts-1 and its ECO rounds
----------------------------------------------------------

- Outline: the core is fixed at 128.790 x 206.010 um (2,385 sites, 763 rows, aspect 1.600), the die at 130.950 x 208.170 um. The routed partition of part-eco-7 held 14,061.6 um2 of cells and macros in its core of 126.684 x 202.770 um (54.74%); at 53% that area needs 26,531 um2. ``flow/scripts/part_outline.tcl`` takes ``PART_CORE_WIDTH`` and ``PART_CORE_HEIGHT`` from the configuration and checks them against the site and row grid.
- Grid: ``flow/scripts/part_pdn.tcl`` builds both sets of M5 straps (each rail every 2.7 um), which the third ECO round had built again on the routed partition (part-eco-5: 0.29% drop on VDD against 0.71%).
- Macro clocks: ``hang_sram_clock`` in ``flow/scripts/sram_clock.tcl`` counts the offset from the mean arrival of the macro's source registers, as the clock report over both levels does, where it took the midpoint of the earliest and the latest. The routed partition of part-eco-7 read 44 to 58 ps against that report with a target of 40 ps at the tree. It no longer taps a balance stage, which is too weak to take a load.
- Balance: ``flow/scripts/part_clock_balance.tcl`` runs in the tree stage's hook before the macros are hung.

The balance
-----------

An exploration on the placed database (the tree builder with the flow's settings, then the macros hung, no repair; about 90 s a try on 3 threads) gave the registers' late arrivals at each leaf. Inside a leaf they differ by 1.1 ps at the median and 9.5 ps at most, so the spread lies between leaves. The tree builder splits ``clk`` into a tree for the 69 clock gates and one for the 2,976 free registers, and put two delay buffers (43 ps) at the root of the registers' tree:

.. code-block:: text

   free registers, 250 leaves          301 to 320 ps, nine far leaves 328 to 356 ps
   u_query, u_value, bank data gates   267 to 280 ps
   u_result segments, u_accum pairs    281 and 284 ps (means)
   u_key_buffer words                  266 to 330 ps
   u_value_buffer words                321 to 333 ps
   all registers                       256 to 356 ps, 5% to 95% 270 to 330 ps

Tries that did not help, on the same placement: leaf clusters of 20 um in place of 40 um (256 to 340 ps, 5% to 95% unchanged), BUFx4, BUFx8 and BUFx12 together in the buffer list (260 to 369 ps), ``-delay_buffer_derate 0`` and ``0.5`` (no change), ``-no_insertion_delay`` (197 to 424 ps). A first balance that also moved late leaves one level up the tree made the latest registers later (356 to 373 ps), because each move loads the driver above, and was dropped.

The balance takes the tree builder's delay buffers out (7 in all), groups the registers by clock gate or, for free registers, by leaf buffer, and puts ``BUFx2_ASAP7_75t_L`` stages ahead of each group's gate clock pin or leaf input until the group reaches the 90th percentile of the register arrivals. Where a leaf buffer also drives buffers or gates, its own registers are a group attached at their clock pins, so the subtrees below it do not move. The flow's log:

.. code-block:: text

   clock balance: 7 delay buffers of the tree builder removed
   clock balance before round 1: 9987 registers in 320 groups, 224.1 to 316.8 ps, 5% to 95% 240.3 to 307.5 ps, median 272.7 ps
   clock balance round 1: target 299.2 ps, 288 groups delayed by 489 stages of BUFx2_ASAP7_75t_L (20.0 ps assumed)
   clock balance round 2: target 299.2 ps, 120 groups delayed by 120 stages of BUFx2_ASAP7_75t_L (22.5 ps assumed)
   clock balance after: 9987 registers in 320 groups, 280.4 to 317.4 ps, 5% to 95% 287.5 to 311.2 ps, median 296.0 ps
   sram clock: ... 33.2 to 46.3 ps ahead of 84 registers (second round, eight macros)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - tree as built (same placement)
     - balanced
   * - setup after the stage's repair, SS
     - -23.9 ps, TNS -8.39 ns
     - -3.2 ps, TNS -22.8 ps
   * - hold after the repair (both corners)
     - +4.95 ps
     - +0.89 ps
   * - hold buffers inserted
     - 8,346
     - 5,378
   * - setup misses before the repair
     - 2,745
     - 1,972
   * - stage time (8 threads)
     - 14.4 min
     - 10.8 min

After the stage, in a session of its own (``load_design`` of ``4_cts.odb``, clock wires as M5, SS only): registers 280.6 to 336.2 ps (5% to 95% 288.0 to 312.6 ps, mean 299.2 ps), the eight macro clock pins 256.7 to 275.5 ps, setup -3.2 ps. The macros stand 27 to 76 ps ahead of their earliest and latest source registers and 33 to 46 ps ahead of their mean; the hold slack on their inputs (both corners loaded) is 7.5 to 19.7 ps without a hold buffer on any of them. With the platform's clock wire (51 ohm/um) in place of M5 the same database reads 309.6 to 377.6 ps, so the figures rest on the wire estimate until the route.

Placement, for the record: global placement 4.9 min, timing repair and detailed placement 5.5 min; +2.0 ps with ideal clocks after detailed placement, 13,130 um2 of cells and macros (49% of the fixed core). Synthesis gave the same 6,655.8 um2 of cells as part-cts-1. The tile's netlist was synthesized beside it.

Not run at this stage: the route, the final report, the ECO round, the views, the tile and any ``signoff`` run; they follow in the records of those runs.

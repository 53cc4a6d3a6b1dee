Runs
====

Each run that decided something has a record beside this table. Timing is at SS, func mode, with 5% OCV and 30 ps of uncertainty, and clocks are ideal until a tree is built.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - bench-rtl-1
     - tile RTL
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - part-place-1
     - attn_part
     - detailed placement
     - -344 ps
     - -761.7 ns
     - not run
     - not routed
     - not routed
     - 15,350 um2 cells and macros, 51%
   * - part-place-2
     - attn_part
     - detailed placement
     - -7.3 ps
     - -0.13 ns
     - not run
     - not routed
     - not routed
     - 15,079 um2 cells and macros, 51%
   * - tile-place-1
     - attn_tile
     - detailed placement
     - -473 ps
     - -448.6 ns
     - not run
     - not routed
     - not routed
     - 131,309 um2 with the partition blocks, 87%
   * - bench-rtl-2
     - tile RTL
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - part-cts-1
     - attn_part
     - global route (detailed route not finished)
     - -1.8 ps after the tree, -33 ps at global route
     - -4.6 ps, -2.17 ns
     - +14.5 ps SS, +5.2 ps FF after the tree
     - 0
     - not routed
     - 25,688 um2 core, 54.5% after the tree
   * - tile-place-2
     - attn_tile
     - detailed placement
     - -3.7 ps
     - -4.6 ps
     - not run
     - not routed
     - not routed
     - 113,388 um2 with the partition blocks, 86%
   * - tile-cts-1
     - attn_tile
     - clock tree (stand-in partition views), global route stopped
     - -311.7 ps
     - -339 ns
     - -154.9 ps SS, not repaired
     - not converged
     - not routed
     - 
   * - part-signoff-1
     - attn_part
     - whole sign-off run on the routed partition
     - -14.2 ps
     - -0.21 ns
     - -4.0 ps FF
     - 0
     - 0 (55 of 273 windows)
     - 25,688 um2 core, 54.7%
   * - tile-place-3
     - attn_tile
     - detailed placement, trial global route
     - -1.7 ps
     - 
     - not run
     - 18,743 (no layer adjustment)
     - not routed
     - 307.692 x 432.000 um die
   * - tile-cts-2
     - attn_tile
     - clock tree, three variants
     - -89.6 ps
     - -9.15 ns
     - -0.4 ps SS after repair with delay cells
     - not run
     - not routed
     - 
   * - tile-place-4
     - attn_tile
     - detailed placement, trial global route
     - -1.9 ps
     - 
     - not run
     - 53 (tile layer adjustments)
     - not routed
     - 319.734 x 432.000 um die
   * - tile-cts-3
     - attn_tile
     - clock tree with setup and hold repair; global route stopped with overflow
     - -37.7 ps
     - -1.05 ns
     - -34.7 ps (FF), -1.1 ps at SS
     - not converged after 10 iterations
     - not routed
     - 
   * - part-eco-1
     - attn_part
     - netlist edits on the routed partition; detailed route stopped on DRT-1231
     - +15.4 ps (flow extraction, before reroute)
     - 0
     - +5.0 ps
     - 
     - not routed
     - 
   * - tile-cts-4
     - attn_tile
     - trial global routes of one iteration on tile-place-4 and its tree
     - -37.7 ps
     - -1.03 ns
     - -8.9 ps at SS (placement estimate)
     - 2,089 placed, 95,439 after the tree, 63,758 with the fence joining
     - not routed
     - 
   * - part-eco-2
     - attn_part
     - ECO reroute of every signal net and flavor changes; GDS and abstract
     - -2.41 ps (flow extraction)
     - -4.47 ps
     - -8.1 ps (flow extraction)
     - 
     - 0 router violations
     - 
   * - part-signoff-2
     - attn_part
     - whole signoff run after the ECO round
     - -6.9 ps
     - -0.018 ns
     - -8.1 ps (FF)
     - 0
     - 0 in 55 of 273 windows
     - 8,303 um2 cells
   * - tile-route-1
     - attn_tile
     - 64 um spine: placement, tree with repair, global route; detailed route stopped at 12 violations
     - -11.8 ps (after the tree)
     - 
     - -0.3 ps (after the tree)
     - 71 after ten iterations
     - 12 Rect Only after 17 iterations, unfinished
     - 331.722 x 432.000 um die
   * - tile-route-2
     - attn_tile
     - rebuilt against the ECO's partition views: route, GDS, whole signoff run
     - -114.3 ps
     - -8.37 ns
     - -25.1 ps (FF)
     - 155 after ten iterations
     - 0 router violations; 0 in 300 of 1,496 windows
     - 9,324 um2 cells, 81% of the core with the partitions
   * - part-eco-3
     - attn_part
     - second ECO round: edits, partial reroute
     - 0.0 ps (edit estimate)
     - 
     - +3.1 ps (edit estimate)
     - 
     - stopped on DRT-1231 twice, and a fourth time in its third iteration (618 left); third attempt stopped unfinished at 2,045
     - 
   * - tile-route-3
     - attn_tile
     - rebuilt from the grid step: common clock delay and gate trims, repair margins, scan port buffers, wider M8 and M9; route, GDS, whole signoff run
     - -65.7 ps
     - -4.20 ns
     - -23.6 ps (FF, with the views' early arcs)
     - 234 after ten iterations
     - 0 router violations after 9 iterations; 0 in 300 of 1,496 windows
     - 9,435 um2 cells
   * - part-eco-4
     - attn_part
     - second ECO round with a full reroute, flavor pass, final report, GDS (variant ``eco2``); ``signoff --only slack,clocks``
     - -17.9 ps
     - -0.02 ns
     - -0.7 ps (FF)
     - 
     - 0 router violations after 7 iterations
     - 18 cells placed
   * - tile-eco-1
     - attn_tile
     - repair of the routed tile (408 cells to SLVT, 448 larger drivers, 102 repeaters, 1,400 delay cells), full reroute, flavor pass, final report, GDS; ``signoff --only slack,electrical,clocks``
     - -4.8 ps
     - -0.01 ns
     - -6.1 ps (FF)
     - 105 after ten iterations
     - 0 router violations after 15 iterations; deck not run
     - 1,950 cells placed or resized
   * - tile-ir-1
     - attn_tile
     - drop analysis of three M7 layouts on tile-route-3's layout (estimates)
     - 
     - 
     - 
     - 
     - 
     - 1.75% VDD and VSS with wide M7 straps every 5.4 um over the partitions
   * - part-ir-1
     - attn_part
     - drop analysis of M5 straps at half their pitch on part-signoff-2's layout (estimates)
     - 
     - 
     - 
     - 
     - 
     - 0.26% VDD and 0.32% VSS with 0.12 um M5 straps every 2.7 um
   * - tile-eco-2
     - attn_tile
     - second repair round (45 cells to SLVT, 281 larger drivers, 278 repeaters, 960 delay cells, M7 straps every 2.7 um over the partitions), full reroute, flavor pass, final report, GDS; ``signoff --only slack,electrical,ir``
     - +6.8 ps
     - 0
     - +0.9 ps (FF)
     - 99 after ten iterations
     - 0 router violations after 9 iterations
     - 1,504 cells placed or resized
   * - tile-eco-3
     - attn_tile
     - third repair round (2 larger drivers, 12 repeaters) with a route of the nets within 10 um, flavor pass, final report, GDS; whole ``signoff`` run
     - +7.1 ps
     - 0
     - +0.6 ps (FF)
     - 0 (incremental)
     - 0 router violations after 9 iterations; 0 outside 18 stock classes in 300 of 1,496 windows
     - 14 cells placed or resized; 9,642 um2 cells
   * - flat-join-1
     - both levels
     - flat timing with the nets across partition pins joined, on tile-route-3 and tile-eco-3 with part-signoff-2
     - -3.4 ps
     - -0.03 ns
     - -19.4 ps (FF, input ports)
     - 
     - 
     - 
   * - part-eco-5 (third round)
     - attn_part
     - two launch registers clocked one level earlier, the second round's edits, M5 straps every 2.7 um built again, full reroute, flavor pass, GDS; whole ``signoff`` run
     - +12.2 ps
     - 0
     - +3.2 ps (FF)
     - 0
     - 0 router violations after 8 iterations; deck passes
     - 0.29% VDD, 0.32% VSS drop; 7 pins over the slew limit at FF, 10 clock pins at 69.9 ps at TT; SIGNOFF OPEN, 25 passed
   * - part-eco-5 (fourth round)
     - attn_part
     - 4 repeaters, 2 clock buffers, 1 larger clock driver, 1 delay cell; route of the nets within 10 um stopped on DRT-1231 in iteration 2
     - +12.3 ps (flow extraction, before the route)
     - 0
     - +1.7 ps (flow extraction, before the route)
     - 
     - 4,664 and 955 violations after iterations 0 and 1
     - not routed
   * - tile-eco-4
     - attn_tile
     - fourth repair round against the third partition round's views (1 repeater, 68 delay cells) with a route of the nets within 10 um, flavor pass, final report, GDS; whole ``signoff`` run (27 passed; macros and gatesim failed, levels open)
     - +11.4 ps
     - 0
     - +1.8 ps (FF)
     - 0 (incremental)
     - 0 router violations after 9 iterations; 0 outside 18 stock classes in 300 of 1,496 windows
     - 69 cells placed; 9,646 um2 cells
   * - part-eco-6
     - attn_part
     - the fourth round's edits with every net routed afresh 0.27 um clear of the north and south edges, flavor pass, final report, GDS; not used
     - +15.3 ps (flow)
     - 0
     - -23.0 ps (FF, flow)
     - 0 after 13 extra iterations
     - 0 router violations after 8 iterations
     - a clock leaf routed 2.2 times as long as before; 3 data pins over 320 ps
   * - tile-eco-5
     - attn_tile
     - the third partition round's abstract put into the tile database, 24 nets that reach its obstructions and those near one delay cell routed again, flavor pass, GDS; whole ``signoff`` run SIGNOFF OPEN (28 passed, levels open)
     - +11.3 ps
     - 0
     - +3.8 ps (FF)
     - 0 (incremental)
     - 0 router violations after 13 iterations; 0 outside 18 stock classes in 300 of 1,496 windows
     - 1 cell placed; 1.68% VDD, 1.50% VSS drop; 264.1 mW
   * - tile-eco-5 (``eco5b``)
     - attn_tile
     - the same with the partition input pins held to 320 ps: 207 repeaters; not used
     - +10.3 ps (flow)
     - 0
     - +3.2 ps (FF, flow)
     - 0 (incremental)
     - one short on M6 at the east edge of ``u_part_nw`` left after 51 iterations
     - 239 partition pins still over 320 ps, worst 1,079 ps
   * - part-eco-7
     - attn_part
     - the fourth round's edits on the third round's result with only the 13 edited nets (and 2 named by DRT-1231) routed again, the clock nets' non-default rule taken off, flavor pass, final report, GDS, views; whole ``signoff`` run SIGNOFF PASS (27 passed)
     - +12.3 ps
     - 0
     - +0.3 ps (FF)
     - 0 (incremental)
     - 0 router violations after 4 iterations (three earlier tries stopped on DRT-1231 or by hand); 0 outside 15 stock classes in 55 of 273 windows
     - 8 cells placed; clock slew 56.3 ps at TT, worst data slew 282.5 ps
   * - tile-eco-6
     - attn_tile
     - tile-eco-5's database with the partition's fifth round put in (no obstruction changed, no net routed again), final report, GDS, views; whole ``signoff`` run SIGNOFF PASS (29 passed)
     - +11.3 ps
     - 0
     - +3.8 ps (FF)
     - 0 (no route)
     - 0 outside 18 stock classes in 300 of 1,496 windows
     - 1.68% VDD, 1.50% VSS drop; 264.1 mW
   * - part-cts-2
     - attn_part
     - laid out again from synthesis on the fixed outline (128.790 x 206.010 um core) with the dense M5 grid; clock tree with the register groups balanced (``part_clock_balance.tcl``) and the macros hung against their registers' mean
     - -3.2 ps (tree as built: -23.9 ps)
     - -22.8 ps
     - +0.9 ps (both corners), 5,378 hold buffers (tree as built: 8,346)
     - not routed
     - not routed
     - 13,130 um2 placed, 49% of the fixed core; registers 280.6 to 336.2 ps, macros 256.7 to 275.5 ps at SS (placement estimates)
   * - part-route-1
     - attn_part
     - part-cts-2 routed and finished by the flow's own stages
     - +2.9 ps (SS and FF, extracted)
     - 0
     - -5.7 ps at an input port, -2.6 ps register to register (FF)
     - 0
     - 0 router violations after 7 iterations, 0 antenna violations; 10 pins over 320 ps on the u_result select
     - 14,144 um2, 53.31% of the fixed core
   * - tile-place-5
     - attn_tile
     - synthesis, floorplan and placement around the fixed-outline partition (views of part-route-1)
     - +9.8 ps (ideal clock)
     - 0
     - not run
     - not routed
     - not routed
     - 335.934 x 438.480 um die, channels 11.862 um, spine 63.738 um
   * - tile-cts-5
     - attn_tile
     - clock tree and balance around the fixed-outline partition (views of part-route-1)
     - -3.6 ps
     - 
     - -1.0 ps (both corners)
     - not routed
     - not routed
     - partition pins 296 ps, spine flops 594.5 to 639.9 ps at SS (placement estimates), over the 595 ps cap
   * - tile-cts-6
     - attn_tile
     - clock tree with the spine balanced to the partition's mean insertion (269.0 ps, was read as 319.9); global route
     - +4.3 ps
     - 
     - +0.8 ps (both corners)
     - 0
     - 
     - partition pins 297 ps, spine flops 554.8 to 598.8 ps at SS (placement estimates)
   * - part-eco-8
     - attn_part
     - repair round on part-route-1: edits, route of every net, extraction, flavor pass, GDS
     - +14.7 ps (extracted)
     - 0
     - -16.5 ps at FF on 8 endpoints (u_result scan hops, one bank address register)
     - 
     - 0 router violations after 7 iterations; 2 pins over 320 ps
     - 
   * - part-eco-9
     - attn_part
     - second repair round on part-eco-8: repeaters, clock buffers, delay cells, route of edited nets
     - +14.8 ps (extracted)
     - 0
     - -13.0 ps at FF on 6 u_result scan hops (one behind the round's own clock buffer)
     - 
     - 0 router violations after 4 iterations; 0 pins over 320 ps
     - 
   * - tile-eco-7
     - attn_tile
     - route of tile-cts-6, then the first repair round against part-eco-8's views (route of every net)
     - +10.3 ps (extracted)
     - 0
     - -13.5 ps at FF, about 20 spine registers capturing partition outputs
     - 0
     - 0 router violations (route: 8 iterations; round: 9 iterations)
     - 
   * - part-eco-10
     - attn_part
     - third repair round on part-eco-9: 7 delay cells, route of edited nets; views
     - +14.8 ps (extracted)
     - 0
     - +5.0 ps at FF
     - 
     - 0 router violations after 2 iterations; 0 pins over 320 ps
     - 14,159 um2, 53%
   * - part-signoff-3
     - attn_part
     - whole ``signoff`` run on part-eco-10: SIGNOFF FAIL, clocks only (clock slew 64.9 ps at TT on 16 pins)
     - +10.5 ps
     - 0
     - +3.6 ps at FF
     - 
     - drc 0 judged markers, lvs and routing pass
     - 8,403 um2 cells, die 27,260 um2
   * - tile-eco-8
     - attn_tile
     - second repair round on tile-eco-7 against part-eco-10's views: delay cells, route of nets near the edits
     - +10.5 ps (extracted)
     - 0
     - -1.0 ps at FF on one endpoint
     - 
     - 0 router violations after 9 iterations; 0 tile pins over 320 ps
     - 
   * - own-checks-2
     - both levels
     - own layout and simulation checks on tile-eco-8 with part-eco-10
     - +14.1 ps (flat, SS)
     - 0
     - -3.5 ps at FF (flat, 3 command-port endpoints)
     - 
     - 
     - partition 53.36%, channels 11.862 um; insertion 625.2 ps, spread 149.6 ps
   * - part-eco-11
     - attn_part
     - fourth repair round on part-eco-10 (clock buffers for clock slew, 571 delay cells): route stopped on DRT-1231
     - 
     - 
     - 
     - 
     - stopped in iteration 2 (979, 47 violations before)
     - 
   * - tile-signoff-1
     - attn_tile
     - whole ``signoff`` run on tile-eco-8 with part-eco-10: SIGNOFF FAIL (slack, clocks, levels)
     - +10.4 ps
     - 0
     - -0.955 ps at FF on 1 endpoint
     - 0
     - drc 0 judged markers in 300 windows; lvs 0 shorts, 0 opens; clock slew 87.2 ps at TT on 3 pins
     - die 147,300 um2
   * - bench-rtl-3
     - tile and partition RTL
     - bench, coverage, mutants, partition bench
     - 
     - 
     - 
     - 
     - 
     - 
   * - part-route-2
     - attn_part
     - synthesis to final stage of the stall mend's RTL
     - -7.8 ps
     - -23.7 ps
     - -4.4 ps at FF
     - 0
     - 0 after 9 iterations
     - 14,147 um2, 53%
   * - tile-route-4
     - attn_tile
     - placement, tree, global route of the stall mend's tile; detailed route stopped in iteration 2
     - +4.2 ps after the tree (estimate)
     - 
     - +3.0 ps after the tree (estimate)
     - 0
     - 7,919 after iteration 1, stopped
     - die 147,300 um2
   * - part-eco-12
     - attn_part
     - first repair round on part-route-2: edits, route of every net stopped unfinished in its fourth iteration
     - +12.3 ps edited (estimate)
     - 0 edited (estimate)
     - +4.0 ps edited (estimate)
     - 
     - 1,947 after iteration 2, stopped
     - 
   * - tile-route-5
     - attn_tile
     - global and detailed route, fill, final report and GDS of the stall mend's tile against the partition's base views
     - -82.4 ps (the repair script's extraction)
     - -3,122.5 ps
     - -15.1 ps at FF
     - 0
     - 0 after 8 iterations
     - die 147,300 um2
   * - part-eco-13
     - attn_part
     - first repair round on part-route-2 with a route of every net, to its flavor pass; stopped in its final report
     - -60.2 ps
     - -937.1 ps
     - -24.6 ps at FF
     - 0
     - 0 after 7 iterations
     - 
   * - tile-eco-9
     - attn_tile
     - trials of the repair edit on tile-route-5, stopped before the route
     - -4.3 ps edited at a 10 ps hold margin, -2.2 ns at 15 ps (estimates)
     - 
     - +10.0 ps edited (estimate)
     - 
     - 
     - 
   * - part-eco-14
     - attn_part
     - first repair round on part-route-2 with a route of the edited nets, to GDS and views
     - +12.0 ps
     - 0
     - -3.9 ps at FF
     - 0
     - 0 after 6 iterations
     - 
   * - part-eco-15
     - attn_part
     - second repair round on part-eco-14: clock buffers on slow leaves, delay cells, route of the edited nets, to GDS
     - +12.3 ps
     - 0
     - -3.2 ps at FF
     - 0
     - 0 after 4 iterations
     - 
   * - tile-eco-10
     - attn_tile
     - repair round on tile-route-5: edits, route of the nets near them, extraction and flavor pass
     - -7.7 ps
     - -7.7 ps
     - -38.6 ps at FF on 2 endpoints
     - 0
     - 0 after 8 iterations
     - 
   * - part-eco-16
     - attn_part
     - third repair round on part-eco-15: delay cells, route of the edited nets, to GDS
     - +12.3 ps
     - 0
     - +5.0 ps at FF
     - 0
     - 0 after 2 iterations
     - 
   * - part-signoff-4
     - attn_part
     - whole ``signoff`` run on part-eco-16
     - setup passes
     - 
     - -3.2 ps at FF on 4 endpoints
     - 
     - 61 open nets
     - 
   * - part-route-3
     - attn_part
     - synthesis to final stage again, on an empty build folder
     - -7.8 ps
     - -23.7 ps
     - -4.4 ps at FF (edit session)
     - 0
     - 0 after 9 iterations
     - 14,147 um2, 53%
   * - tile-route-6
     - attn_tile
     - synthesis to final stage again, on an empty build folder, against part-route-3's views
     - 
     - 
     - 
     - 0
     - 0 after 8 iterations
     - die 147,300 um2
   * - part-eco-17
     - attn_part
     - first repair round on part-route-3, every new net routed
     - +12.3 ps
     - 0
     - -3.3 ps at FF
     - 0
     - 0 after 6 iterations
     - 
   * - part-eco-18
     - attn_part
     - second repair round on part-eco-17 (clock buffers, delay cells)
     - +12.5 ps
     - 0
     - -3.7 ps at FF
     - 0
     - 0 after 4 iterations
     - 
   * - part-eco-19
     - attn_part
     - third repair round on part-eco-18 (delay cells)
     - +12.5 ps
     - 0
     - +5.0 ps at FF
     - 0
     - 0 after 2 iterations
     - 
   * - part-signoff-5
     - attn_part
     - whole ``signoff`` run on part-eco-19
     - +8.5 ps
     - 
     - +3.8 ps
     - 
     - 0, 0 open nets; clock slew 79.7 ps at TT on 13 pins
     - 53.39%
   * - tile-eco-11
     - attn_tile
     - repair round on tile-route-6, final stage on part-eco-19's views, partial ``signoff`` run
     - -7.7 ps
     - -7.7 ps
     - -38.6 ps at FF on 4 endpoints
     - 0
     - 0 after 8 iterations
     - die 147,300 um2
   * - part-eco-20
     - attn_part
     - fourth repair round on part-eco-19 (one clock buffer, delay cells)
     - +12.5 ps
     - 0
     - +4.9 ps at FF
     - 0
     - 0 after 4 iterations
     - 53.39%
   * - part-signoff-6
     - attn_part
     - whole ``signoff`` run on part-eco-20: FAIL on a stale pending row alone
     - +8.5 ps
     - 0
     - +3.8 ps
     - 0
     - 0, 0 open nets
     - 53.39%
   * - part-signoff-7
     - attn_part
     - whole ``signoff`` run on part-eco-20: SIGNOFF PASS
     - +8.5 ps
     - 0
     - +3.8 ps
     - 0
     - 0, 0 open nets
     - 53.39%
   * - tile-eco-12
     - attn_tile
     - second repair round on tile-eco-11: stopped in its route on DRT-1231 (five attempts)
     - +6.1 ps (edit estimate)
     - 0
     - +5.9 ps (edit estimate)
     - 0
     - stopped in iteration 0
     - die 147,300 um2
   * - tile-eco-13
     - attn_tile
     - second repair round on tile-eco-11 against part-eco-20's views
     - +16.6 ps
     - 0
     - +5.2 ps at FF
     - 0
     - 0 after 6 iterations
     - die 147,300 um2
   * - tile-signoff-2
     - attn_tile
     - whole ``signoff`` run on tile-eco-13: SIGNOFF PASS
     - +16.6 ps
     - 0
     - +3.8 ps at FF
     - 0
     - 0, 0 open nets
     - die 147,300 um2
   * - own-checks-3
     - both levels
     - own layout and simulation checks on tile-eco-13 with part-eco-20: clock report fails
     - +11.7 ps (flat)
     - 0
     - +0.8 ps at FF (flat)
     - 
     - 
     - 

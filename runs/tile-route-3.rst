tile-route-3: the tile rebuilt with a common clock delay, per-gate trims, repair margins and a wider upper grid
============================================================================================================

tile-route-2 missed setup by 114.3 ps at SS, hold by 25.1 ps at FF, pin slew on 912 pins and the IR limit (7.08% VSS). This run rebuilt the tile from its floorplan's grid step with five changes, each from a cause read in tile-route-2's reports. The partition views are those of the ECO round (flow variant ``eco``), with the early clock-to-output arcs of ``flow/scripts/part_view_min.tcl`` added to all three corners. 10 threads for every stage.

Causes and changes
------------------

The routed trunk of tile-route-2 was about 42 ps faster than the tree step's estimate up to the fork, but the trunk is common to the partition pins and the spine, so it did not unbalance them. The spine's registers were 17 ps later than the balance's target on average, and the tree below the taps was routed 16 ps slower than its estimate. The setup miss came from the spread of the spine's register groups (565 to 649 ps at SS on estimates) and from the derates on the unshared part of the tree: the worst path launched at the flops' tap at 585 ps (late) and captured behind a wide gate at 539 ps (early), and a 141 ps hold cell that the repair had put on it against that spread.

.. list-table::
   :header-rows: 1

   * - Change
     - Files
     - Cause in tile-route-2
   * - Common delay ahead of ``clk_spine`` for the flops' and narrow gates' taps, trims ahead of each tap and each clock gate, target fixed in the first round
     - ``flow/scripts/tile_cts.tcl``, ``tile_clock_balance.tcl``
     - spread of the gated groups and unshared delay stages
   * - repair_design after the tree, and 30% slew and 20% load margins for every repair_design
     - ``flow/scripts/tile_cts_post.tcl``, ``flow/attn_tile/config.mk``
     - 912 pins over 320 ps at SS after the route (long wires from partition outputs, queue selects, scan enables)
   * - ``BUFx4f`` at ``scan_out[4]`` and ``scan_out[5]``
     - ``flow/scripts/scan_stitch.tcl`` (``SCAN_PORT_BUFFER``)
     - the spine's chains ended on a flop at the port
   * - M8 and M9 straps 2 um wide every 12.5 and 25 um for each rail (were 1.6 um every 25 and 50 um); bumps on crossings of their rail's M8 and M9 straps, 63 a rail
     - ``flow/scripts/tile_pdn.tcl``, ``tile_sources.tcl``, ``signoff/attn_tile.toml``
     - VSS bumps 12.5 um from the nearest VSS M8 strap, and the lateral run of M8 and M9 over the partitions
   * - A second, early clock-to-output arc on every partition output
     - ``flow/scripts/part_view_min.tcl``, ``flow/flow.mk``
     - the views gave hold at the partition outputs 47 ps better than flat timing

Drop analysis of tile-route-2 again
-----------------------------------

The drop analysis of sign-off's ir check was run again by hand (OpenROAD, one thread, its own script with other feed points or another database) to find the cause of the IR miss. On tile-route-2's layout, moving the VSS bumps onto VSS M8 crossings took the VSS drop from 7.08% to 3.16% (VDD 3.86%). The same analysis on this run's placed tile, with the new grid and the cell powers of tile-route-2, read 2.62% on VDD and 2.08% on VSS. These are estimates. The worst nodes are then the partitions. In the analysis's currents each partition's current enters its M6 supply pins along the partition's vertical centre line (x = 69.6 um on ``u_part_sw``), and the largest currents flow along those pins to the nearest M7 strap of the rail and down its V6 array (up to 5.6 mA). The partition whose centre line has an M7 strap of the rail 0.1 um away dropped 8.6 mV on VSS, and one with the strap 1.7 um away 14.5 mV.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - grid and placement
     - about 17 min
     - repair_design with the margins found 779 slew misses and inserted 770 buffers; setup +3.5 ps at SS (ideal clocks); ``scan_out_buffer_4`` and ``_5`` placed at the ports
   * - tree
     - 14 min 24 s
     - balance as under Causes and changes (5 stages ahead of ``clk_spine``, 1 ahead of the flops' tap, 339 ahead of clock gates); spine flops 599.6 to 630.8 ps at SS, partition pins 292.3 to 293.4 ps; repair_design 15 buffers; setup -1.2 ps, hold -2.7 ps after repair with 5,462 hold cells in the final netlist (placement estimates)
   * - global route
     - 17 min 37 s
     - overflow 234 after ten iterations (M2 34, M3 17, M4 29, M5 38, M6 27, M7 89), again at the spine's east edge beside the channel (x 196 to 198 um, y 217 to 222 um) on bank write data to the east partitions; tile-route-2 had 155 there
   * - detailed route
     - 1 h 18 min
     - 34,754 violations after iteration 0, then 9,563, 8,220, 548, 56, 15, 9, 9 and 0 after iteration 8
   * - fill, final report, GDS
     - 20 min
     - 132,555 filler cells; the stock drop analysis (its own 140 um bump pattern) is not the sign-off's

A check of the timing on the global route's parasitics was tried by reading the route guides into a new session (``read_guides``). It gave hold -21.5 ps at FF and setup +23.8 ps at SS, but many nets, the trunk among them, came out with their pin loads alone, so those figures were not used.

Sign-off
--------

``signoff run signoff/attn_tile.toml -j 10 --record`` on the result (own ``--out``), signoff 1.6d.

.. list-table::
   :header-rows: 1

   * - Check
     - tile-route-2
     - tile-route-3
   * - slack, setup at SS
     - -114.3 ps, 326 endpoints
     - -65.7 ps, 173 endpoints (TNS -4.20 ns)
   * - slack, hold at FF
     - -25.1 ps, 260 endpoints (through the views without the early arcs)
     - -23.6 ps, 373 endpoints (TNS -2.12 ns), with the early arcs; -10.3 ps at TT (11), -3.5 ps at SS (1)
   * - clocks
     - port skew 53.6 ps on one register, clock slew 119 ps on 2 pins
     - pass (the pending row, with nothing left under it, is removed)
   * - electrical
     - 912 pins over 320 ps at SS, two scan ports without a buffer
     - 75 pins over at SS (worst 388 ps), 7 at TT, 39 at FF; ports pass
   * - ir
     - 7.08% VSS, 3.94% VDD
     - 2.09% VSS (14.7 mV at ``u_part_nw``), 2.63% VDD (18.4 mV at ``u_part_se``)

``SIGNOFF FAIL attn_tile`` in 72 minutes (the deck ran on 300 of 1,496 windows). Pass: lock, placement, size (42,755 cells against 48,000), design, structure, crossings, grid, equiv (267 outputs and 11,493 registers), macros, parasitics, corners, bench (16 of 16), coverage (99.6% of lines, 99.0% of branches), mutants (96.7%, control 80%), exceptions, constrained, sdc, power (264.0 mW at TT, 231.1 of it in the partitions; estimate), lvs, gatesim, rtl, routing (0 opens, shorts or rule violations on 58,752 nets), drc, goals. Open on their pending rows: slack, electrical, ir, levels. The clocks check failed only on its pending row, which had nothing left under it (port skew 36.3 ps against 47.15, insertion 547 ps and skew 60.2 ps among the tile's registers); the row was removed after the run, and ``signoff run signoff/attn_tile.toml --only clocks -j 8`` with its own ``--out`` then passed on the same layout (16 of 16 items, 18 minutes). No whole run was repeated after that change.

Worst paths
-----------

The worst setup path at SS runs from ``u_res/g_engine[0].u_buffer/in_valid`` to ``u_res/res_data[139]``. Its launch clock comes through the five common stages, the flops' tap and that tap's tree of eight ``BUFx24`` levels (252 ps below the tap), its capture clock through the wide gates' tap, six trim stages and ``u_res/u_data_gate``. The two clocks share only the trunk, so the derates take 92 ps between the launch at 594 ps (late) and the capture at 502 ps (early), less 22 ps of reconvergence credit. The data path is 873 ps, 244 ps of it in the three buffers of a 120-load select.

.. code-block:: text

     0.5937 ^ u_res/g_engine[0].u_buffer/in_valid$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.7255 ^ u_res/g_engine[0].u_buffer/in_valid$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     0.9794 ^ u_res/_1904_/Y (AO221x2_ASAP7_75t_SL)
     1.0308 ^ u_res/place13699/Y (BUFx6f_ASAP7_75t_L)        fanout 57
     1.1250 ^ u_res/place13698/Y (BUFx6f_ASAP7_75t_L)        fanout 46
     1.2231 ^ u_res/place13697/Y (BUFx10_ASAP7_75t_L)        fanout 120
     1.4100 ^ u_res/_2615_/Y (AO21x1_ASAP7_75t_R)
     1.4665 ^ u_res/res_data[139]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1.4453 ^ u_res/res_data[139]$_DFF_P_/CLK  (capture, next edge)
    -0.0657   slack (VIOLATED)

The worst hold path at FF runs from ``u_part_ne/bank_rd_data[119]`` (early arc 171.4 ps after the partition pin at 165.9 ps) to ``u_xbar/u_north/bank_data[375]``, which is clocked at 399.0 ps behind the flops' tap. The partition's earliest registers are clocked about 76 ps before its latest at FF (the clock tree paths of its view), and the balance sets the spine against their mean, so the partition's read data need hold delay that the repair after the tree gave on placement estimates and the route took back.

Own checks on the final views
-----------------------------

On this record's sign-off folder and part-signoff-2's: ``make own-layout-self-tests`` pass; ``make check-slvt`` (22.2% partition, 26.1% spine, 23.0% in all), ``check-outline``, ``check-channels`` and ``check-latency`` (10 stages, tightest +76.6 ps at ``u_xbar/u_grant/bank_rd_addr_n``; SRAM stages estimates) pass. ``make check-flat-timing`` fails: setup -65.7 ps at SS, hold -60.5 ps at SS and -62.4 ps at FF in func (1,049 endpoints at FF), hold -36.9 ps at FF in shift. Its worst hold path runs from ``u_part_nw/g_bank[2].u_bank/rd_data[42]`` (clock at 296.9 ps at FF inside the partition) to ``u_xbar/u_north/bank_data[170]`` (clock at 411.0 ps behind the flops' tap), where the tile's own run reads -23.6 ps on the same kind of path through the views. The flat sessions leave 4,384 nets at partition pins partially annotated, which drops part of their wire delay from the data path; how much of the 39 ps between the two figures that explains was not separated. ``make check-clocks`` fails: insertion 452.6 to 617.2 ps at SS over both levels (spine flops 567.0 to 617.2 ps, partition flops 469.6 to 571.4 ps, SRAMs 452.6 to 493.5 ps), spread 164.7 ps, against 595 and 100 ps (tile-route-2: 638.3 and 186.6 ps); the SRAM offsets are those of the partition (8 of 32 within 30 to 50 ps). ``make check-ir-share`` fails: VDD 2.63% and 0.71% (3.34% in all), VSS 2.09% and 0.62% (2.72%).

``make scan-shift-tile`` on the final tile and partition databases passes (6 chains, 22,702 bits a chain, 0 wrong; two-state, untimed), and ``make reset-xcheck-final`` on the final netlists passes (``scan_out`` not judged).

Partition views
---------------

``flow/scripts/part_view_min.tcl`` was run on the round-one views in place (one session a corner) before the tree step; the three views gained 422 early arcs each, the largest difference 76.7 ps at SS, 55.4 ps at TT and 42.9 ps at FF, all at ``bank_rd_data[19]``. An OpenSTA session on a one-instance netlist read 342.4 ps for setup and 291.5 ps for hold at ``bank_rd_data[19]`` through the new fast view, with and without case analysis on ``rst_n`` and ``scan_en``, where the view without the early arc gave 342.4 ps and 333.5 ps. ``signoff run --only corners`` with its own ``--out`` passed on the new views. The placed partition's views in CI gained the same arcs (36.3 ps at SS).

Not run
-------

No repair after the route: the remaining setup, hold and slew misses need an ECO stage on the routed tile. The partition is unchanged (part-signoff-2). ``make signoff`` from a clean checkout was not run; the tile's synthesis was not repeated, because neither the RTL nor its synthesis settings changed since tile-route-2.

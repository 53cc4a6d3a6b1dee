Layout and timing checks
========================

Sign-off judges each level of the tile on its own. The partition is timed alone, and the tile is timed with the partition's abstract, so neither run sees a path that crosses the boundary, the clock arrival inside the partitions or the sum of the two levels' supply drops. The scripts of this chapter measure those targets, and the few that sign-off does not measure at all, from the routed databases and the views that sign-off leaves in its output folder of each level. ``make own-layout-checks`` runs them after the layout and the sign-off runs of both levels. Each prints one line for each figure and ends with ``PASS name`` or ``FAIL name: reason``, and it exits non-zero when its target is missed or when it cannot run (a missing file or report section, an unparsed line or a tool error).

Checks
------

.. list-table::
   :header-rows: 1

   * - Make target
     - Script
     - Measures
     - Passes when
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl``
     - worst setup and hold slack, total negative slack and failing endpoints of the flat tile, modes func and shift, corners slow and fast
     - no slack is negative
   * - ``check-clocks``
     - ``scripts/clock_report.tcl``
     - ``clk`` arrival at every flop and SRAM clock pin of both levels at the slow corner, each SRAM's offset from the bank registers that drive it, and the ``ring_clk`` arrival at its flops
     - every arrival is at most 595 ps, and those of ``clk`` spread over at most 100 ps
   * - ``check-latency``
     - ``scripts/latency_timing.tcl``
     - the register stages from the request registers of ``u_part_sw`` to bank 0 of ``u_part_ne`` and back to the key and the value lane operand registers, and the setup slack into each stage at the slow corner
     - each port has at most 10 stages and no stage has negative slack
   * - ``check-slvt``
     - ``scripts/slvt_share.py``
     - cells of each threshold flavor in each level's final netlist, and in the tile with its four partitions
     - SLVT cells are at most 35% of the cells of the partition, of the tile alone and of the whole
   * - ``check-outline``
     - ``scripts/part_outline_check.py``
     - utilization (cells, taps and macros over the core, without fill and decap), core and die aspect and the outline of the routed partition
     - utilization lies between 50% and 56%, both aspects between 1.5 and 1.7, and the outline has four corners
   * - ``check-channels``
     - ``scripts/channels.py``
     - the gaps between the four placed partitions of the routed tile, with the spine width and the margins
     - each north-south channel lies between 0 and 12 um, and no partitions overlap
   * - ``check-ir-share``
     - ``scripts/ir_share.py``
     - the static drop on VDD and VSS of each level, from the ``ir`` check in sign-off's ``report.json``
     - the tile's drop is at most 2.0% and the partition's at most 0.5% on each rail, and their sum is at most 2.5%
   * - ``check-views``
     - ``scripts/view_check.py``
     - the hand-off LEF and the slow, typical and fast Liberty of each level's last round: their signal pins and directions, each output's clock-to-output and the clock tree latency at each corner
     - every Liberty names the LEF's signal pins with their directions, and every one of those delays grows from fast to typical to slow

The view check exists because a Liberty view written with several corners loaded gets the slow corner's clock-to-output at the fast corner too, which hides hold misses at the level above; each level's views are therefore written one corner to a session, and the check finds a slow view copied as the fast one (its self-test). ``write_timing_model`` keeps the partition netlist's supply ports as input pins of the Liberty, which the check reports in a note. The utilization band of 50% to 56% is centred on the target of 53%. Clock arrivals are the late ones of the rising edge, with the constraints' 5% derate, and the spread is the latest of them less the earliest. The plan places the SRAM clock 30 to 50 ps ahead of its bank registers, and the clock check prints each SRAM's offset against that window without failing on it, because the 100 ps spread already holds the offset.

Inputs
------

Every input has a default at the standard place, and ``scripts/checks.mk`` passes it on from a make variable.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Read by
   * - ``CHECK_PART_SIGNOFF``
     - ``build/signoff/attn_part``
     - flat sessions (``layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef``), SLVT share, IR share
   * - ``CHECK_TILE_SIGNOFF``
     - ``build/signoff/attn_tile``
     - as above
   * - ``CHECK_PART_ODB``
     - ``6_final.odb`` of the partition's last ECO round (``PART_FINAL_DIR`` in ``flow/flow.mk``)
     - utilization and aspect
   * - ``CHECK_TILE_ODB``
     - ``6_final.odb`` of the tile's last repair round (``TILE_FINAL_DIR`` in ``flow/flow.mk``)
     - channels
   * - ``CHECK_LOG_DIR``
     - ``build/checks``
     - logs of the flat sessions, with the worst paths
   * - ``CHECK_ESTIMATE``
     - 0
     - flat sessions, see below

Flat session
------------

The three Tcl scripts run in OpenSTA and share ``scripts/flat_load.tcl``. A session reads the platform's Liberty files of one corner (the WC or BC lists of the RVT, LVT and SLVT flavors, with ``fakeram_256x64.lib``), the partition's final netlist and then the tile's, and links ``attn_tile`` with all four copies of the partition. A net that crosses a partition pin has one half in each level's SPEF. Read under the instance path, the partition's half and the tile's half were both dropped, so such a net was timed with its pin capacitances alone (a read data output of ``u_part_nw`` drove 0.6 fF in place of 37.6 fF). ``scripts/spef_stitch.py`` therefore writes the tile's SPEF in which each of these nets also carries the partition's half, its pins named by their path from the top and the partition's port node turned into an inner node of the tile's net, and for each instance the partition's SPEF without the port nets so joined (a port that meets no tile net keeps its own). A coupling capacitor between a net of one file and a net of the other becomes a ground capacitor of the net that keeps it, since the timer finds no net of the other file. The session reads each instance's file with ``-path``, then the tile's. The joining fails on a line that it cannot parse, a unit that it does not know, a tile SPEF without a partition pin, or a partition pin that names no port of the partition's SPEF. Any warning of the link, of a SPEF or of the constraints fails the session, and so does a driver that is left without parasitics, whole or in part, except a driver whose net has no load (an unread input such as the upper ``kv_tkeep`` bits, or an output that nothing reads), which has no wire and no SPEF entry and is counted apart. The session then reads ``constraints/attn_tile_func.sdc`` or ``constraints/attn_tile_shift.sdc`` with ``clock_tree_built`` set, derates ``fakeram_256x64`` by 10% as sign-off does for a macro that has only a typical view, propagates the clocks and turns on on-chip variation with the recovery, removal and clock gating checks. It reads the SPEF files again after the constraints, because the timer keeps the nets that it reduced before ``set_load``. Every figure that passes through an SRAM rests on that typical view and is an estimate.

``flat_timing.tcl`` starts one such session for each mode and corner, four side by side on one thread each, and writes their logs with the worst setup and hold paths to ``build/checks/flat_timing/``. The clock and latency checks use one session at the slow corner in mode func.

The latency check finds its registers by name (``u_walker/req_*``, ``g_bank[0]``, ``u_score/key_op*`` and ``u_value/v0_row*``) and traces the stages between them. From the request registers it follows the timing graph one register at a time, with scan inputs and clock gate enables left out, until it reaches the SRAMs of the far bank, and from those SRAMs until it reaches the lane operand registers of each port. Each stage keeps only the registers that lie on a shortest path to the target, and the setup slack of a stage is the worst slack of any path from the stage before into it. Bank 0 lies in the north-west corner of the partition, which the mirrored ``u_part_ne`` turns to the tile's north-east corner, the farthest from the engine of ``u_part_sw``. The simulation of the read latency is part of the testbench.

With ``CHECK_ESTIMATE=1`` a session also runs before the final views exist. The netlists may then come from a placed database, the clocks stay ideal, and the parasitics may be estimated or missing (all five files at once). Every figure is then marked as an estimate. The clock check propagates the clocks even then, so a database without a clock tree fails it.

Self-tests
----------

Each script is seen to fail once on a small bad input in its own folder under ``tests/cases/``. ``make own-layout-self-tests`` runs them, and ``own-layout-checks`` runs them first. The Python scripts take ``--self-test``. OpenSTA passes no arguments to its script, so the Tcl scripts take the self-test from ``CHECK_SELF_TEST=1``. A self-test passes only if the script fails for the expected reason.

.. list-table::
   :header-rows: 1

   * - Script
     - Case
     - Bad input
     - Expected failure
   * - ``flat_timing.tcl``
     - ``flat_timing_bad``
     - a tile of four small partitions whose SPEF names a net (``key_q``) that the netlist lacks
     - the partition's SPEF is not read completely
   * - ``clock_report.tcl``
     - ``clock_report_bad``
     - the same tile with 48 buffers in the clock of ``u_part_ne``
     - insertion over 595 ps
   * - ``latency_timing.tcl``
     - ``latency_timing_bad``
     - the same tile with four response registers in the spine instead of three, and a value lane register
     - 11 stages
   * - ``slvt_share.py``
     - ``slvt_share_bad``
     - a partition of four cells, two of them SLVT
     - the partition and the whole tile over 35%
   * - ``part_outline_check.py``
     - ``part_outline_check_bad``
     - a square DEF with three cells
     - utilization and both aspects
   * - ``channels.py``
     - ``channels_bad``
     - a DEF with 20 um between the west partitions and a small partition LEF
     - the west channel alone
   * - ``ir_share.py``
     - ``ir_share_bad``
     - reports in which the partition drops 0.8% on VSS
     - the partition's VSS alone

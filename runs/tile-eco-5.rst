tile-eco-5: fifth repair round, with the third partition round's abstract in the tile database
=============================================================================================

The tile database keeps its own copy of each macro's abstract. Tile-eco-4 was timed against the third partition round's views and merged with its GDS, but its database still held the first round's abstract, whose obstruction box starts 117 nm inside the partition's south edge and ends 256 nm inside its north edge. The third round's box starts 31 nm and ends 211 nm inside them, and sign-off's macros check failed on the difference (tile-eco-4). The partition's fourth round, which would have kept the old box, is not used (part-eco-6). This round therefore takes the third round's abstract into the tile.

Run
---

``make tile-eco`` up to flow variant ``eco5`` (``TILE_ECO5_SETTINGS`` in ``flow/flow.mk``, 7 threads beside variant ``eco5b``), on tile-eco-4's database and extraction with the third partition round's views:

- ``flow/scripts/tile_part_master.tcl`` reads the third round's LEF as a library of its own, gives the four partition instances its ``attn_part`` (whose pins match), removes the old master and lists the tile nets with a wire that comes closer than 0.1 um to a new obstruction and closer than to the old one: 47 wire pieces of 24 nets, M2 to M6, at the south edges of the north partitions and the north edges of the south partitions (one M2 wire of ``bank_wr_addr[113]`` ran 60 to 78 nm inside ``u_part_ne``'s south edge, inside the new box). The same script with the first round's LEF changes no obstruction and lists no net, and a LEF read under the library name ``attn_part`` stops it.
- ``flow/scripts/tile_eco.tcl``: setup +15.1 ps and hold +1.8 ps on tile-eco-4's extraction, no slow pin; one delay cell for one register input below the 3 ps hold margin; the wires of the nets within 10 um of it and of the 24 listed nets removed (2,140 wires, 1,544 cells within reach).
- Detailed route: 7,318, 1,297, 860, 106, 30, 17, 10, 9, 9, 2, 2, 2 and 0 violations after iterations 0 to 12, 38 minutes.
- On the new extraction: setup +14.4 ps, hold +3.3 ps; the flavor pass changed nothing.
- The GDS merge stopped at first on ``Duplicate MACRO name: attn_part``, because KLayout reads every LEF in the results folder and the round had put its copy of the partition LEF there. The copy now goes to a subfolder (commit ``11e2d2a``), and the merge was run again on the same database.

The round took 72 minutes to its final report, and the GDS 3 minutes more. ``make tile-views`` then wrote the tile's views from it (``make check-views``: 839 signal pins and 273 clock-to-output arcs in each, ordered fast to slow).

Sign-off
--------

``signoff run signoff/attn_tile.toml -j 6 --record --out build/signoff/attn_tile`` (signoff 1.6d, variant ``eco5`` with ``part_variant = eco3``, 110 minutes beside variant ``eco5b``, the own checks and ``.ci/run``):

::

    PASS  macros       7 of 7 items passed, 1742 s
    PASS  drc          3 of 3 items passed, 6125 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN attn_tile (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

- Slack: every item of both modes at SS, TT and FF passes; setup +11.3 ps at SS (``kv_tdata[46]`` to ``u_fill/g_entry[0].stored_data[46]``), hold +3.8 ps at FF (``u_part_se/bank_rd_data[144]`` to ``u_xbar/u_south/bank_data[400]``), output setup +89.5 ps, output hold +45.7 ps.
- Electrical: no pin over 320 ps (worst 300.5 ps at SS); clocks: clock slew 48.3 ps at TT, port skew 17.4 ps at SS against 47.2 ps.
- Drop: 1.68% VDD and 1.50% VSS against 2.0%, with 63 bumps a rail.
- Deck: no marker outside the 18 stock classes in 300 of 1,496 windows (279,061 markers in them); the GDS holds every wire, via and pin of the database.
- Macros, LVS, equivalence, bench (16 of 16), gate-level simulation (24 of 24), coverage, mutants, routing, grid, power (264.1 mW at TT, 231.2 mW of it in the four partitions) pass.
- Levels stays open: the partition's run says OPEN (part-eco-5).

The own checks on this tile with the third partition round (``make`` targets as listed, logs under ``build/checks_eco5``): ``check-flat-timing`` FAIL (hold -19.5 ps at FF in func on 494 endpoints at the fill and command input ports, -2.8 ps at FF in shift on one; setup passes), ``check-clocks`` FAIL (insertion up to 617.0 ps, spread 153.1 ps), ``check-latency`` PASS (10 stages, tightest +88.9 ps), ``check-slvt`` PASS (25.6% spine, 22.9% whole), ``check-outline`` PASS (54.73%), ``check-channels`` PASS (11.838 um), ``check-views`` PASS, ``check-ir-share`` PASS (1.978% VDD, 1.816% VSS through both levels); the self-tests of all of them pass. ``make own-sim-checks``: scan shift of the partition's 4 and the tile's 6 chains with 0 wrong bits, the reset x-check on the synthesized and final netlists with no unknown control output after reset, and the read latency of 10 cycles for every bank pass, each with its self-test.

Variant ``eco5b``
-----------------

The same round with the partitions' input pins held to the slew limit as well (``ECO_SLEW_BLOCK_PINS = 1``). Tile-eco-4 drove 320 partition input pins on 192 nets over 320 ps at SS (worst 695.4 ps at ``u_part_nw/eng_cmd_data[232]``, from a timing session on its final database with the third round's views). The round gave 207 of those nets a ``BUFx4f`` repeater and four drivers a size up; the session then read no pin over 320 ps. 212 cells placed, 23,359 wires removed. The detailed route kept one short from iteration 28 to its last, 51, on M6 between a wire of ``u_bank_write/net14354`` and the east edge of ``u_part_nw`` (x 133.941 to 134.028 um, y 318.144 um). On its extraction setup read +10.3 ps and hold +3.2 ps after the flavor pass. With the short it cannot pass sign-off's routing check, and it is not used; its route took 78 minutes.

The same timing session (one corner, SS, the flow's extraction of each final database, the third round's views) counted the partition input pins over 320 ps after both rounds: 318 pins on 190 nets in ``eco5`` (worst 695.2 ps at ``u_part_nw/eng_cmd_data[232]``), and 239 pins on 115 nets in ``eco5b``, whose worst rose to 1,079.2 ps at the same pin. That pin's net reaches the same input of all four partitions: in ``eco5`` a ``BUFx6f`` (``eco_repeater_16``) drives its 428 um of wire, and in ``eco5b`` a new ``BUFx4f`` took all four loads from it, since the round splits loads only above 16, and drives 546 um. A fan-out to four partitions needs a repeater for each pair of them or each partition, which the round does not build. The pins stay open (README, open items).

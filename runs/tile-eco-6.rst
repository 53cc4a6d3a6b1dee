tile-eco-6: the fifth repair round's tile with the partition's fifth ECO round
==============================================================================

The tile's fifth repair round (tile-eco-5) passed every check of its whole run but levels, which stayed open while the partition's run said OPEN. The partition's fifth ECO round routed only its edited nets and passes its whole run (part-eco-7). Its LEF is the same file as the third round's, against which the tile was routed, so the tile's wiring stands and the round makes no edit.

Run
---

``make`` on ``$(TILE_ECO6_DIR)/6_final.gds`` (flow variant ``eco6``, 6 threads, commit ``41acdd6`` of its rule), on tile-eco-5's filled database:

- ``flow/scripts/tile_part_master.tcl`` with the fifth round's LEF: ``4 instances of attn_part take attn_part_eco5.lef, 0 of 12 obstructions changed`` and ``0 wire pieces of 0 nets within 0.1 um of the new obstructions``. The rule stops where that list is not empty.
- The final report and the GDS merge with the fifth round's partition GDS (9 minutes in all). The netlist and the flow's SPEF are those of tile-eco-5.
- ``make tile-views`` wrote the tile's LEF and Liberty views from it, and ``make check-views`` passes on both levels (839 signal pins and 273 clock-to-output arcs at the tile, 1,197 pins and 422 arcs at the partition).

Sign-off
--------

``signoff run signoff/attn_tile.toml -j 12 --record --out build/signoff/attn_tile`` (signoff 1.6d, variant ``eco6``, ``part_variant = eco5``, 55 minutes beside the own checks and ``.ci/run``), started after the partition's run had passed and the ``attn_tile:levels`` row had been removed. A first start had still found that row in ``signoff/pending`` and was stopped after a minute.

::

    PASS  slack        30 of 30 items passed, 326 s
    PASS  clocks       16 of 16 items passed, 1176 s
    PASS  ir           2 of 2 items passed, 1474 s
    PASS  drc          3 of 3 items passed, 3282 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS attn_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

- Slack: setup +11.3 ps at SS and hold +3.8 ps at FF in both modes, as in tile-eco-5, through the fifth round's views.
- Electrical: no pin over 320 ps (worst 300.5 ps at SS at ``u_xbar/u_north/port_data_n[44]`` D). Clocks: clock slew 48.3 ps at TT, port skew 17.4 ps at SS against 47.2 ps.
- Drop: 1.68% VDD and 1.50% VSS against the tile's 2.0%.
- Deck: no marker outside the 18 stock classes in 300 of 1,496 windows (279,062 markers in them). Macros, LVS, equivalence, bench (16 of 16), gate-level simulation (24 of 24), coverage, mutants, routing, grid and power (264.1 mW at TT, each partition at the 57.8 mW of its own run) pass.

Both levels now end in SIGNOFF PASS, the partition in part-eco-7 and the tile here.

Own checks
----------

``make own-layout-checks`` with ``CHECK_TILE_SIGNOFF`` pointed at a copy of tile-eco-5's sign-off folder (same tile netlist and wiring) and the partition's run of part-eco-7, logs under ``build/checks_eco6``. Every self-test passes.

.. list-table::
   :header-rows: 1

   * - Check
     - tile-eco-5, third partition round
     - this run, fifth partition round
   * - ``check-flat-timing``
     - FAIL: hold -19.5 ps at FF in func (494 endpoints), -2.8 ps in shift
     - FAIL: hold -18.6 ps at FF in func (474 endpoints, worst ``kv_tdata[158]`` to ``u_fill/g_entry[0].stored_data[158]``), -2.9 ps in shift (one endpoint); setup +12.4 ps at SS
   * - ``check-clocks``
     - FAIL: 617.0 ps, spread 153.1 ps
     - FAIL: 617.0 ps, spread 153.0 ps; SRAMs 464.0 to 504.0 ps, partition flops 482.7 to 599.1 ps, spine flops 565.1 to 617.0 ps; 8 of 32 SRAM offsets within 30 to 50 ps
   * - ``check-latency``
     - PASS, 10 stages
     - PASS, 10 stages
   * - ``check-slvt``
     - PASS
     - PASS: 22.1% partition, 25.6% spine, 22.9% whole
   * - ``check-outline``
     - PASS, 54.73%
     - PASS: 54.74%, core aspect 1.601
   * - ``check-channels``
     - PASS
     - PASS: 11.838 um
   * - ``check-ir-share``
     - PASS
     - PASS: 1.978% VDD, 1.816% VSS through both levels
   * - ``check-views``
     - PASS
     - PASS

``make own-sim-checks`` (logs under ``build/sim_checks_eco6``): scan shift through the partition's 4 and the tile's 6 chains, the reset x-check on the synthesized and final netlists, and the read latency of every bank pass, each with its self-test.

After the tile's run, ``make check-flat-timing check-clocks`` on this run's own sign-off folders (logs under ``build/checks_eco6b``) gave the same figures: hold -18.6 ps at FF on 474 endpoints in func and -2.9 ps in shift, insertion up to 617.0 ps and spread 153.0 ps.

Not run: ``make signoff`` from a clean checkout.

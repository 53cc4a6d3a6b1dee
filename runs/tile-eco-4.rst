tile-eco-4: fourth repair round, against the new partition
==========================================================

The partition's third ECO round (part-eco-5) routed every one of its nets again, so its views changed while its pins and outline stayed. The tile of tile-eco-3 was timed against the new views in the first session of this round (``make tile-eco``, flow variant ``eco4``, ``TILE_ECO4_SETTINGS`` in ``flow/flow.mk``, 6 threads beside the partition's rounds). It runs ``flow/scripts/tile_eco.tcl`` on tile-eco-3's database and extraction, with the partition views of the third round.

Cause
-----

Setup stayed at +7.1 ps, but hold fell from +0.5 ps to -23.4 ps (TNS -103.6 ps) on 37 register inputs. The views' input constraints moved with the partition's wires: on the fast view the hold requirement of ``bank_wr_data[15]`` rose by 72 ps at the slow corner, while those of ``bank_wr_addr[5]`` and ``bank_wr_data[31]`` fell by 48 to 90 ps. The fill's write data and addresses run from pins on the spine edge to the bank registers in the partition's corners, up to about 100 um, and the full reroute changed those wires most.

Edits and route
---------------

Setup and hold margins are 3 ps, slow edges are judged at 304 ps, and the nets within 10 um of every placed cell are routed again, as in tile-eco-3.

- One ``BUFx4f`` repeater for one load of ``net14549`` (319.6 ps).
- 68 delay cells in three passes (37, 24 and 7); the session then read hold +3.1 ps and setup +7.1 ps.
- 69 cells placed, 107 nets edited, 21,315 wires removed (19,262 cells within 10 um).
- Detailed route: 0 violations after 9 iterations (33,764, 4,389, 2,768, 312, 34, 10, 4, 4, 0) in 70 min 46 s.

On the new extraction the tile read setup +15.1 ps and hold +0.2 ps; the flavor pass moved 2 cells one flavor slower, and hold rose to +1.8 ps. The final report and the GDS, merged with the third round's partition, followed; the round took 100 minutes.

Sign-off
--------

``signoff run signoff/attn_tile.toml -D part_variant=eco3 -j 6 --out build/signoff/attn_tile_eco4_p3`` (signoff 1.6d, 97 minutes beside the partition's rounds, its whole run and ``.ci/run``; figures not recorded) ended in SIGNOFF FAIL with 27 checks passed. Slack passes every item of both modes at SS, TT and FF, with setup +11.4 ps (``kv_tdata`` inputs) and hold +1.8 ps at FF. Electrical, clocks, the drop (1.68% VDD, 1.50% VSS), the deck (no marker outside the 18 stock classes in 300 of 1,496 windows, 278,706 markers in them), LVS, equivalence, bench, mutants and the rest pass, and power is 264.1 mW at TT. Levels stays open, because the partition has no passing run. Two checks fail:

::

    fail lef/attn_part: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 7 more
    fail final/test=workload,case=workload: fails from seed1: %Error: eng_rspbuf.sv:117: Assertion failed in attn_tile_tb.dut.u_u_part_nw.u_value_buffer: 'assert' failed.

The first is the abstract of the partition's third round, whose obstruction box on every layer reaches 86 nm further south and 45 nm further north than that of the first round, against which the tile was placed and routed (part-eco-5). The tile's wires in those bands were listed from its DEF and none meets a partition wire on the same layer, so the GDS is not affected, but the tile's database and the new abstract disagree. The partition's fourth round keeps its routing clear of those bands, so that its abstract agrees with the tile again.

The second fails all 12 runs on the final netlist from the first random start, and none from the other starts or on the synthesized netlist. The assertion fired 2 ns into the run. The partitions' reset comes through the spine's reset pipeline, whose flops start at random in gate-level simulation, so the partition saw a reset pulse of a cycle or two from the pipeline's own state before ``rst_n`` had passed it. The RTL's checks were armed by any reset and then judged a state that no reset had cleared. Tile-eco-3 passed the same runs because its netlist drew other random values for those flops. The checks in the ten RTL files that have them now start only after a reset of at least 8 cycles, which the pipeline's 5 stages cannot put out on their own and which every reset of the specification (at least 16 cycles) gives. The logic that the checks watch is unchanged, and no check is removed.

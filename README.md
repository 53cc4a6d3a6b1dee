# Helike-ATTN

Helike-ATTN is the decode-attention tile of a data-center inference accelerator. Four mirrored hardened partitions (`attn_part`, each one decode engine and four KV banks of two 256 x 64 SRAMs) sit around a spine in the top level (`attn_tile`) that holds the 16-bank crossbar, its arbiters, the page tracker, the fill distribution, the command distribution, the result packing and the register ring node. It is built for ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 5% OCV.

![routed tile at run tile-route-2 (picture of the flow's final report): the four partition blocks around the 64 um spine, the spine's wiring, margins and channel](runs/img/tile-route-2.png)

The design is **not signed off**. The RTL of both levels is complete at full size with `LANES` = 4 and passes its testbench, coverage and mutant checks. The partition is routed, has had its ECO round (`make part-eco`: netlist edits, a reroute of every signal net, threshold-voltage changes) and a GDS, and its whole `signoff` run after the round (part-signoff-2) misses setup by 6.9 ps on 3 endpoints, hold by 8.1 ps on one scan hop, clock slew by 4.9 ps on 17 pins and its IR share. A second ECO round for those misses (`make part-eco2`) stopped twice in its detailed route on DRT-1231, and a third attempt was stopped unfinished (part-eco-3); it is not part of the partition's result. The tile, rebuilt against the partition's ECO views, routes with no violation and has a GDS (tile-route-2); its first whole `signoff` run fails on setup (-114 ps at SS), hold (-25 ps at FF), pin slew (912 pins at SS), clock port skew and slew, the IR drop (7.1%) and two scan ports without a buffer, while routing, DRC, LVS, equivalence, gate-level simulation, placement, size and the bench pass. The RTL is not frozen. Figures below come from the RTL of commit `26d6cb0` (function unchanged since `7be4ba0`), the partition flow of commit `db400ff`, the tile flow of commit `86ad795` to the route and of `02c11fd` for its final report and GDS, and the runs named in the table, each with a record in `runs/`.

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Token rate | 64 / LANES cycles a token per engine | 16.00 cycles at LANES = 4 (token_cycles x lanes = 64) | part-signoff-1 | met |
| Testbench on RTL | every run passes | 12 of 12 runs in 27.7 s, `signoff` bench 16 of 16 | bench check at `df50373` | met |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches (tile); 100% and 100% (partition) | part-signoff-1, `make ci` | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 29 of 30, 16 of 20; partition 93% and 95%; eight survivors listed in `signoff/pending` | part-signoff-1, `make ci` | met, survivors open |
| Constraints before layout | `signoff --early` with nothing failing | SIGNOFF PARTIAL, nothing failing, both levels | `make ci` at `04fac49` | met |
| Floorplan and scan targets | `scripts/check_floorplan.py` | FLOORPLAN PASS, 9,987 scan flops on 4 chains | `make ci` | met |
| Partition setup and hold | 0 ps at SS and FF, 5% OCV | setup -6.9 ps at SS (3 endpoints), hold -8.1 ps at FF (one scan hop between two u_result clock gate segments); before the ECO round -14.2 ps (38) and -4.0 ps (3) | part-signoff-2, part-signoff-1 | missed |
| Partition clock slew | 60 ps | 64.9 ps at TT on 17 u_result flop clock pins (68.7 ps on 14 before the ECO round) | part-signoff-2 | missed |
| Partition ports and gate-level simulation | sign-off | electrical passes with the ECO's port buffers; gatesim passes on the final netlist | part-signoff-2 | met |
| Partition DRC, LVS, routing, antennas | sign-off | no violation in the 55 of 273 windows checked; metal and vias traced to the cell pins; 0 router violations after the ECO's reroute | part-signoff-2 | met |
| Placed timing, tile | WNS -47 ps or better at SS, func | +2.0 ps (ideal clock) against the ECO's partition views | tile-route-2 | met |
| Tile route | no violation | global route overflow 155 after ten iterations, at the spine's east edge beside the channel; detailed route 0 violations after 24 iterations, 0 antenna violations; `signoff` routing: 0 opens, shorts or rule violations | tile-route-2 | met |
| Tile DRC, LVS, equivalence, gate-level simulation | sign-off | no marker outside the stock classes in 300 of 1,496 windows; metal and vias traced to the pins; equivalent with `scan_en` = 0; gatesim passes | tile-route-2 | met |
| Tile setup and hold | 0 ps at SS and FF, 5% OCV | setup -114.3 ps at SS (326 endpoints; TT and FF pass), hold -25.1 ps at FF (260 endpoints) and -10.8 ps at TT (1) | tile-route-2 | missed |
| Tile pin slew and ports | 320 ps; a buffer at every port | 912 pins over at SS (worst 614 ps), no repair after the route; `scan_out[4]` and `scan_out[5]` driven straight from flops | tile-route-2 | missed |
| `LANES` | nearest 26,000 cells a partition | 4: 44,875 cells, against 60,609 at 8 | part-cts-1 | set |
| Partition cells | about 26,000 (plan), size bar 78,000 | 44,867 after synthesis, 54,857 placed | part-signoff-1 | within the bar, over the plan |
| Spine cells | about 16,000 (plan), size bar 48,000 | 42,755 by the size count (49,187 with buffers) | tile-place-2 | within the bar, over the plan |
| Partition utilization | 53%, aspect about 1.6 | 54.72% after the ECO round; core 126.684 x 202.770 um (aspect 1.601), die 128.844 x 204.930 um; `make check-outline` PASS on the final partition | part-signoff-2 | met, outline not yet fixed at RTL freeze |
| Tile die | channels of at most 12 um | 331.722 x 432.000 um with a 64 um spine and 12 um channel; `make check-channels` PASS on the routed tile | tile-route-2 | channel met |
| Scan shift | every chain shifts | the partition's 4 chains on its final database after the ECO round, and the tile's 6 chains (4 through the four partitions, 2 of the spine) on the final tile, 0 wrong bits (`make scan-shift-part`, `make scan-shift-tile`, two-state, untimed) | part-signoff-2, tile-route-2 | met |
| Read latency | identical for all banks, at most 10 cycles | 10 cycles for every engine and bank in simulation (`make read-latency`); 10 stages, tightest +31.9 ps (`u_xbar/u_grant`) on the final views (`make check-latency`; SRAM stages estimates) | own checks on tile-route-2 | met |
| Clock insertion and skew | 595 ps, 100 ps over both levels | 451.8 to 638.3 ps at SS over both levels (spine flops up to 638.3, partition flops 468.8 to 569.8, SRAMs 451.8 to 491.9), spread 186.6 ps (`make check-clocks` on the final views); tile's own run: port skew 53.6 ps on one port register (47.15 allowed), clock slew 119 ps on 2 pins (60 allowed) | tile-route-2 | missed |
| SRAM clock offset | 30 to 50 ps ahead of the bank registers | on the final views over both levels, 8 of 32 SRAMs within (from 40.8 ps) and 24 at 52.3 to 58.5 ps ahead (`make check-clocks`) | tile-route-2 | missed |
| SLVT share | at most 35% of cells | 21.3% partition after the tree, 28.2% spine placed | part-cts-1, tile-place-2 | met so far |
| Static IR drop | 2.5% per rail (2.0% tile, 0.5% partition) | partition 0.71% VDD, 0.62% VSS, with SRAMs at 5.0 mW each (estimate, abstract SRAM model); tile 7.08% VSS, 3.94% VDD over `u_part_sw`, with bumps at 50 um | part-signoff-2, tile-route-2 | missed |
| Power | reported | tile 263.3 mW at TT in the workload, 231.1 mW of it in the four partitions at 57.8 mW each (estimate: SRAMs from Liberty and the limits) | tile-route-2, part-signoff-2 | reported |

The partition and spine are larger than planned, mostly in registers that the specification requires: the response buffers and credits of every read port, the full result buffer of each engine, and the crossbar's data and queue registers. Both are within the size bar of `signoff`. The sizes are recorded per module in `runs/tile-place-2.rst` and `runs/part-place-1.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | top-level testbench and the project's model of `fakeram_256x64` |
| `model/` | bit-exact reference model, case generator, Murphi models of the page protocol |
| `tests/cases/` | generated test cases (from `model/gen_cases.py`) |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configurations and Tcl hooks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification (reStructuredText), design review, integration notes |
| `runs/` | run table and records, layout pictures, report excerpts |
| `scripts/` | design file lists and the floorplan checker |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Python 3 and, for `make model`, the Debian package `rumur`. Only a run of `signoff` that ends in SIGNOFF PASS is signed off.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, checks that the generated cases and file lists are current, runs `signoff` on the RTL (lock, design, bench, coverage and mutants), places the partition, writes its views from the placed database, synthesizes the tile against them, runs `signoff --early` on the placed partition and on the synthesized tile, and holds the placed partition to the floorplan and scan targets with `scripts/check_floorplan.py`. `.ci/run`, which runs it on 8 threads, took about 57 minutes from a clean clone of commit `6418bf6` with an empty HOME; on 4 threads, from commit `04fac49`, it took 62 minutes (bench 10 minutes, coverage 10, mutants 21, the partition's flow and both `--early` runs the rest). The aim is 20 minutes.

| Command | Result |
|---|---|
| `make ci` | the landing checks above |
| `make part-place`, `make tile-place` | placement of each level under `build/flow/` |
| `make part-cts`, `make part-route`, `make part-final` | the partition's later stages and its GDS |
| `make part-eco`, `make part-abstract` | the ECO round on the routed partition in flow variant `eco` (netlist edits; a reroute of every signal net; an extraction; threshold-voltage changes on the routed database), and from it the LEF and Liberty that the tile reads (one session a corner) |
| `make tile-cts`, `make tile-route`, `make tile-final` | the tile's later stages from its placed database |
| `make signoff` | both levels to GDS, `signoff run` on each, then `own-layout-checks` and `own-sim-checks` |
| `make own-layout-checks`, `make own-sim-checks` | the project's own checks (`doc/checks.rst`, `doc/testbench.rst`), each with a self-test on a bad input |
| `make model` | the Murphi models and their planted faults |
| `make cases` | regenerates `tests/cases/` |

`make signoff` has not yet been run to its end from a clean checkout; the partition's stages up to its first whole `signoff` run were run one by one. Of the own layout checks on the final views of tile-route-2 and part-signoff-2, the SLVT share, the channels, the partition outline and latency timing (10 stages, tightest +31.9 ps) pass; the clock report (insertion 638.3 ps, spread 186.6 ps) and the IR share (VSS 7.70% in all) fail, and so does flat timing (setup -114.3 ps at SS, hold -72.4 ps at FF over both levels, against -25.1 ps that `signoff` reads at the tile through the partition's timing view). The flat sessions first stopped on 2,798 drivers with no load and no SPEF entry (unread inputs such as the upper `kv_tkeep` bits), which `scripts/flat_load.tcl` now counts apart. Of the own simulation checks on the final tile, the scan shift (6 chains, 0 wrong bits) and the reset x-check (200 clk and 38 ring_clk edges after the reset, no unknown control output; `scan_out` not judged) pass.

`build/` holds every generated file and is never committed.

## Open items

- The tile's timing. The tree step balanced the spine taps against a trunk estimate (`set_wire_rc -clock -layer M5`) about 90 ps slower than the routed trunk on M6 and M7, so the taps got uneven delay (7, 7 and 4 stages of 20 ps); the skew between them and the hold cells placed against the estimated skew make most of the setup miss of -114 ps and of the hold misses at the partitions' read data ports (`runs/tile-route-2.rst`). The next tree step needs a clock wire model that matches the routed trunk.
- The tile's pin slew (912 pins over 320 ps with no repair after the route), its clock port skew and clock slew, and the buffers missing at `scan_out[4]` and `scan_out[5]`, where `flow/scripts/scan_stitch.tcl` ends the tile's own chains on a flop.
- The tile's IR drop (7.08% on VSS, 3.94% on VDD against 2%), worst over `u_part_sw`; not yet analysed.
- The partition's last setup misses (-6.9 ps, 3 endpoints), its hold miss (-8.1 ps on one scan hop) and its clock slew (64.9 ps on 17 pins). The second ECO round that mends them in its edits stopped twice on DRT-1231 at `u_accum/entry[444]` SE; with that pin's net rerouted too it passed there and stood at 2,045 violations in its second iteration when it was stopped unfinished (`runs/part-eco-3.rst`).
- The partition's IR drop (0.71% against 0.5%). The limits add 2.0 mW to each SRAM on top of the 3.0 mW that its Liberty view gives, so the run assumes 5.0 mW against the 2 mW of the requirements.
- 24 of the 32 SRAM clocks are 52.3 to 58.5 ps ahead of their registers on the final views, against 30 to 50 ps.
- Flat timing over both levels: hold -72.4 ps at FF from partition read data registers into `u_xbar/u_north`, whose clocks come 120 ps later through the balance's delay stages; the tile's own run reads -25.1 ps on the same ports through the partition's timing view, which hides about 47 ps of it (`runs/tile-route-2.rst`).
- Clock insertion over both levels (638.3 ps against 595) and its spread (186.6 ps against 100); the IR share (VDD 4.65%, VSS 7.70% in all against 2.5%).
- The hand-off views of the tile.
- Eight surviving mutants: the reasons for the tile's five are in `doc/testbench.rst`, and the partition's three have no new test yet.
- The RTL is not frozen, and the outline is not fixed.

# Helike-ATTN

Helike-ATTN is the decode-attention tile of a data-center inference accelerator. Four mirrored hardened partitions (`attn_part`, each one decode engine and four KV banks of two 256 x 64 SRAMs) sit around a spine in the top level (`attn_tile`) that holds the 16-bank crossbar, its arbiters, the page tracker, the fill distribution, the command distribution, the result packing and the register ring node. It is built for ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 5% OCV.

![routed tile at run tile-route-3 (picture of the flow's final report): the four partition blocks around the 64 um spine, the spine's wiring, margins and channel](runs/img/tile-route-3.png)

The design is **not signed off**. The RTL of both levels is complete at full size with `LANES` = 4 and passes its testbench, coverage and mutant checks, and it is frozen at commit `26d6cb0`: the routed runs of both levels called for no RTL change, and a later change needs a reason from a report, a review or a failing test. The partition is routed, has had its ECO round (`make part-eco`) and a GDS, and its whole `signoff` run (part-signoff-2) misses setup by 6.9 ps on 3 endpoints, hold by 8.1 ps on one scan hop, clock slew by 4.9 ps on 17 pins and its IR share. Its timing views now carry an early clock-to-output arc on every output, so that the tile reads hold at the partition outputs with the earliest register. The tile was rebuilt (tile-route-3) with the spine's common clock delay ahead of one buffer and a trim on each clock gate, repair margins, port buffers on its own scan outputs and a wider upper grid; it routes with no violation and has a GDS. Its whole `signoff` run passes routing, DRC, LVS, equivalence, gate-level simulation, placement, size, power, the bench and the clock checks (port skew and clock slew, missed in tile-route-2), and leaves setup (-65.7 ps at SS, from -114.3), hold (-23.6 ps at FF), pin slew (75 pins at SS, from 912) and the IR drop (2.63% VDD, 2.09% VSS, from 7.08%) open. It ended in SIGNOFF FAIL because the pending row of the clocks check, with nothing left under it, was still listed; the row is removed, and `signoff run --only clocks` on the same layout then passed (16 of 16). Every other check that did not pass failed only on its pending row. A repair stage on the routed tile (`make tile-eco`, run tile-eco-1) then changed flavors for setup, sized up drivers or added repeaters for slow edges and added delay cells for hold on the tile's own extraction, routed every net afresh and changed flavors once more. On its result, `signoff run --only slack,electrical,clocks` reads setup -4.8 ps at SS (2 endpoints), hold -6.1 ps at FF (9 endpoints) and slew over the limit on 74 pins at SS, and passes the clock checks; the other checks were not run on it, so the rest of the table still gives tile-route-3. Figures below come from the RTL of commit `26d6cb0`, the partition flow of commit `db400ff` with the views of `20942da`, the tile flow of commit `b35925f` with its repair stage as in commit `3c20bbc`, and the runs named in the table, each with a record in `runs/`.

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
| Placed timing, tile | WNS -47 ps or better at SS, func | +3.5 ps (ideal clock) against the ECO's partition views | tile-route-3 | met |
| Tile route | no violation | global route overflow 234 after ten iterations, at the spine's east edge beside the channel; detailed route 0 violations after 9 iterations; `signoff` routing: 0 opens, shorts or rule violations | tile-route-3 | met |
| Tile DRC, LVS, equivalence, gate-level simulation | sign-off | no marker outside the 16 stock classes in 300 of 1,496 windows; metal and vias traced to the pins; 267 outputs and 11,493 registers equivalent with `scan_en` = 0; gatesim passes | tile-route-3 | met |
| Tile setup and hold | 0 ps at SS and FF, 5% OCV | setup -4.8 ps at SS (2 endpoints, TNS -9.2 ps), hold -6.1 ps at FF (9 endpoints, partition read data into `u_xbar`) after the repair stage; tile-route-3: -65.7 ps (173 endpoints) and -23.6 ps (373), with the partition views' early arcs | tile-eco-1 (`--only slack,electrical,clocks`), tile-route-3 | missed |
| Tile pin slew and ports | 320 ps; a buffer at every port | 74 pins over at SS (worst 451 ps at a placement buffer's input; 60 of them are loads of one new repeater, a `BUFx4f` on a 120-load select in `u_res`), 37 at TT, 36 at FF after the repair stage; tile-route-3: 75, 7 and 39; every port buffered | tile-eco-1, tile-route-3 | slew missed, ports met |
| `LANES` | nearest 26,000 cells a partition | 4: 44,875 cells, against 60,609 at 8 | part-cts-1 | set |
| Partition cells | about 26,000 (plan), size bar 78,000 | 44,867 after synthesis, 54,857 placed | part-signoff-1 | within the bar, over the plan |
| Spine cells | about 16,000 (plan), size bar 48,000 | 42,755 by the size count (49,187 with buffers) | tile-place-2 | within the bar, over the plan |
| Partition utilization | 53%, aspect about 1.6 | 54.72% after the ECO round; core 126.684 x 202.770 um (aspect 1.601), die 128.844 x 204.930 um; `make check-outline` PASS on the final partition | part-signoff-2 | met, outline not yet fixed at RTL freeze |
| Tile die | channels of at most 12 um | 331.722 x 432.000 um with a 64 um spine and 12 um channel; `make check-channels` PASS on the routed tile | tile-route-3 | channel met |
| Scan shift | every chain shifts | the partition's 4 chains on its final database after the ECO round, and the tile's 6 chains (4 through the four partitions, 2 of the spine, each now ending in a port buffer) on the final tile, 0 wrong bits (`make scan-shift-part`, `make scan-shift-tile`, two-state, untimed) | part-signoff-2, tile-route-3 | met |
| Read latency | identical for all banks, at most 10 cycles | 10 cycles for every engine and bank in simulation (`make read-latency`); 10 stages, tightest +76.6 ps (`u_xbar/u_grant`) on the final views (`make check-latency`; SRAM stages estimates) | own checks on tile-route-3 | met |
| Clock insertion and skew | 595 ps, 100 ps over both levels | 452.6 to 617.2 ps at SS over both levels (spine flops 567.0 to 617.2, partition flops 469.6 to 571.4, SRAMs 452.6 to 493.5), spread 164.7 ps (`make check-clocks` on the final views; tile-route-2: 638.3 and 186.6 ps); the tile's own `signoff` clocks check passes (port skew, clock slew) | tile-route-3 | missed |
| SRAM clock offset | 30 to 50 ps ahead of the bank registers | on the final views over both levels, 8 of 32 SRAMs within (from 40.8 ps) and 24 at 52.3 to 58.5 ps ahead (`make check-clocks`); set inside the partition, unchanged by the tile | tile-route-3 | missed |
| SLVT share | at most 35% of cells | 22.2% partition, 26.1% spine, 23.0% of the whole tile on the final netlists (`make check-slvt`) | part-signoff-2, tile-route-3 | met |
| Static IR drop | 2.5% per rail (2.0% tile, 0.5% partition) | tile 2.63% VDD (at `u_part_se`), 2.09% VSS (at `u_part_nw`) with 63 bumps a rail at 50 um; partition 0.71% VDD, 0.62% VSS, with SRAMs at 5.0 mW each (estimate, abstract SRAM model); 3.34% and 2.72% through both levels (`make check-ir-share`) | tile-route-3, part-signoff-2 | missed |
| Power | reported | tile 264.0 mW at TT in the workload, 231.1 mW of it in the four partitions at 57.8 mW each (estimate: SRAMs from Liberty and the limits) | tile-route-3, part-signoff-2 | reported |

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

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, checks that the generated cases and file lists are current, runs `signoff` on the RTL (lock, design, bench, coverage and mutants), places the partition, writes its views from the placed database, synthesizes the tile against them, runs `signoff --early` on the placed partition and on the synthesized tile, and holds the placed partition to the floorplan and scan targets with `scripts/check_floorplan.py`. `.ci/run`, which runs it on 8 threads, took about 45 minutes from a clean clone of commit `84d54c2` with an empty HOME, about 58 minutes from commit `8faed41` (beside two detailed routes), about 52 minutes from commit `c34481f` (beside a sign-off run of the clocks and the tile's views), 63 minutes from commit `b35925f` beside the tile's detailed route, and about 57 minutes alone from commit `6418bf6`; on 4 threads, from commit `04fac49`, it took 62 minutes (bench 10 minutes, coverage 10, mutants 21, the partition's flow and both `--early` runs the rest). The aim is 20 minutes.

| Command | Result |
|---|---|
| `make ci` | the landing checks above |
| `make part-place`, `make tile-place` | placement of each level under `build/flow/` |
| `make part-cts`, `make part-route`, `make part-final` | the partition's later stages and its GDS |
| `make part-eco`, `make part-abstract` | the ECO round on the routed partition in flow variant `eco` (netlist edits; a reroute of every signal net; an extraction; threshold-voltage changes on the routed database), and from it the LEF and Liberty that the tile reads (one session a corner, then `flow/scripts/part_view_min.tcl` adds each output's early clock-to-output in a session of the same corner) |
| `make tile-cts`, `make tile-route`, `make tile-final` | the tile's later stages from its placed database |
| `make tile-eco` | the repair of the routed tile in flow variant `eco` (flavor changes, larger drivers, repeaters and delay cells on its own extraction, a new route of every net, an extraction and a last round of flavor changes), whose results `signoff` and the own checks read |
| `make tile-views` | the tile's LEF and Liberty (slow, typical, fast) from its routed database, with early clock-to-output arcs |
| `make signoff` | both levels to GDS, `signoff run` on each, then `own-layout-checks` and `own-sim-checks` |
| `make own-layout-checks`, `make own-sim-checks` | the project's own checks (`doc/checks.rst`, `doc/testbench.rst`), each with a self-test on a bad input |
| `make model` | the Murphi models and their planted faults |
| `make cases` | regenerates `tests/cases/` |

`make signoff` has not yet been run to its end from a clean checkout; the tile of tile-route-3 was run stage by stage from its grid step on the synthesized netlist of tile-route-2 (the RTL and the tile's synthesis settings are unchanged since). Of the own layout checks on the final views of tile-route-3 and part-signoff-2, the SLVT share, the channels, the partition outline and latency timing pass; the clock report (insertion 617.2 ps, spread 164.7 ps), the IR share and flat timing (setup -65.7 ps at SS, hold -62.4 ps at FF over both levels) fail. Of the own simulation checks on the final tile, the scan shift (6 chains, 0 wrong bits) and the reset x-check (no unknown control output; `scan_out` not judged) pass.

`build/` holds every generated file and is never committed.

## Open items

- The tile's setup (-4.8 ps at SS, 2 endpoints) and hold (-6.1 ps at FF, 9 endpoints, partition read data into `u_xbar`) after the repair stage (tile-eco-1), from -65.7 ps and -23.6 ps in tile-route-3. Only the slack, electrical and clocks checks were run on the repaired tile. Next: a second round of delay cells and flavor changes on its own extraction, and regional taps for the spine's flops so that their tree is shallower than eight `BUFx24` levels (`runs/tile-route-3.rst`).
- The tile's pin slew (74 pins over 320 ps at SS, worst 451 ps). The repair stage judged the slow edges on tile-route-3's wires before its full reroute, and its repeater on a 120-load select in `u_res` is too small (60 of the pins). Next: repeaters sized by their load, and the slew repair repeated on the rerouted tile.
- The tile's IR drop (2.63% on VDD, 2.09% on VSS against 2%), at the partitions: the analysis feeds each partition's current into its M6 supply pins along the partition's centre line, and the M6 pin from there to the nearest M7 strap of the rail (up to 1.7 um) and its via array carry most of the drop. The bumps' position and the upper grid were mended in tile-route-3 (from 7.08%). Sign-off's own analysis of tile-route-3 with the grid rebuilt by hand read 1.75% on both rails with M7 straps of 1.088 um every 5.4 um for each rail over the partitions alone, and 2.06% VDD with the present straps at half their pitch over the whole tile (estimates, run tile-ir-1). Next: those straps in the tile's grid step, which needs a new placement, tree and route of the tile.
- Flat timing over both levels: setup -65.7 ps at SS and hold -62.4 ps at FF in func (`make check-flat-timing`), against -23.6 ps that `signoff` reads at the tile through the partition's timing view, now with its early arcs. The flat sessions leave 4,384 nets at partition pins partially annotated, which drops part of their wire delay; the difference is not yet separated.
- The partition's last setup misses (-6.9 ps, 3 endpoints), its hold miss (-8.1 ps on one scan hop) and its clock slew (64.9 ps on 17 pins). The second ECO round, now with a full reroute (`make part-eco2`, run part-eco-4 in variant `eco2`), routes clean and passes the clock checks with hold at -0.7 ps, but its reroute costs the `u_correct` to `u_result` paths 11 ps (setup -17.9 ps, `--only slack,clocks`), so the first round's partition stays the one that the tile reads.
- The partition's IR drop (0.71% against 0.5%). The limits add 2.0 mW to each SRAM on top of the 3.0 mW that its Liberty view gives, so the run assumes 5.0 mW against the 2 mW of the requirements.
- 24 of the 32 SRAM clocks are 52.3 to 58.5 ps ahead of their registers on the final views, against 30 to 50 ps.
- Clock insertion over both levels (617.2 ps against 595) and its spread (164.7 ps against 100), most of it inside the partition (its flops span 100 ps and its SRAMs stand up to 58 ps ahead of them).
- The tile's hand-off views are written (`make tile-views`) but belong to a tile that is not signed off, and nothing but the script that wrote them has read them back.
- Eight surviving mutants: the reasons for the tile's five are in `doc/testbench.rst`, and the partition's three have no new test yet.
- The outline is not fixed. The routed partition stands at 54.72% (aspect 1.601); at 53% with the same cells and macros its core would be about 128.8 x 206.0 um, which needs a new partition and tile layout.

# Helike-ATTN

Helike-ATTN is the decode-attention tile of a data-center inference accelerator. Four mirrored hardened partitions (`attn_part`, each one decode engine and four KV banks of two 256 x 64 SRAMs) sit around a spine in the top level (`attn_tile`) that holds the 16-bank crossbar, its arbiters, the page tracker, the fill distribution, the command distribution, the result packing and the register ring node. It is built for ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 5% OCV.

![routed tile after its third repair round, run tile-eco-3 (picture of the flow's final report): the four partition blocks under their M7 straps around the 64 um spine, the spine's wiring, margins and channel](runs/img/tile-eco-3.png)

The design is **not signed off**. The RTL of both levels is complete at full size with `LANES` = 4 and passes its testbench, coverage and mutant checks, and it is frozen at commit `26d6cb0`: the routed runs of both levels called for no RTL change, and a later change needs a reason from a report, a review or a failing test. The partition is routed, has had its ECO round (`make part-eco`) and a GDS, and its whole `signoff` run (part-signoff-2) misses setup by 6.9 ps on 3 endpoints, hold by 8.1 ps on one scan hop, clock slew by 4.9 ps on 17 pins and its IR share. Its timing views now carry an early clock-to-output arc on every output, so that the tile reads hold at the partition outputs with the earliest register. The tile (tile-route-3) routes with no violation, and three repair rounds on its routed database (`make tile-eco`, runs tile-eco-1 to tile-eco-3) then changed flavors, sized up drivers and added repeaters and delay cells on its own extraction, added M7 straps every 2.7 um for each rail over the partitions, routed again and changed flavors once more. Its whole `signoff` run on the third round's database (tile-eco-3) passes setup (+7.1 ps) and hold (+0.6 ps) in both modes at every corner, pin slew, the drop analysis (1.68% VDD, 1.50% VSS against the tile's 2.0%) and every other check of its own (28 passed, SIGNOFF OPEN); only the levels check stays open, because the partition has no passing run. The tile is not signed off while the partition is not, and its own checks over both levels still miss the clock insertion and spread and flat timing. Figures below come from the RTL of commit `26d6cb0`, the partition flow of commit `db400ff` with the views of `20942da`, the tile flow of commit `b35925f` with its repair stage as in commit `927ce03`, the own checks of commit `7858474`, and the runs named in the table, each with a record in `runs/`.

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
| Tile route | no violation | global route overflow 234 after ten iterations, at the spine's east edge beside the channel; detailed route 0 violations after 9 iterations; the repair rounds' routes end with 0 violations (full reroutes with overflow 105 and 99, then a route of the nets within 10 um of the third round's edits); `signoff` routing: 0 opens, shorts or rule violations | tile-route-3, tile-eco-1 to tile-eco-3 | met |
| Tile DRC, LVS, equivalence, gate-level simulation | sign-off | no marker outside the 18 stock classes in 300 of 1,496 windows; metal and vias traced to the pins; 267 outputs and 11,493 registers equivalent with `scan_en` = 0; gatesim passes | tile-eco-3 | met |
| Tile setup and hold | 0 ps at SS and FF, 5% OCV | setup +7.1 ps, hold +0.6 ps, every item of both modes at SS, TT and FF passes after three repair rounds, with the partition views' early arcs; tile-eco-1: -4.8 ps and -6.1 ps; tile-route-3: -65.7 ps (173 endpoints) and -23.6 ps (373) | tile-eco-3, tile-eco-1, tile-route-3 | met |
| Tile pin slew and ports | 320 ps; a buffer at every port | no pin over the limit at SS, TT or FF after the third repair round (tile-eco-1: 74 pins at SS, tile-eco-2: 4); every port buffered. The partitions' input pins carry no limit in their views, and 322 of them stay over 320 ps at SS (worst 689 ps on the north partitions' command data) | tile-eco-3 | met |
| `LANES` | nearest 26,000 cells a partition | 4: 44,875 cells, against 60,609 at 8 | part-cts-1 | set |
| Partition cells | about 26,000 (plan), size bar 78,000 | 44,867 after synthesis, 54,857 placed | part-signoff-1 | within the bar, over the plan |
| Spine cells | about 16,000 (plan), size bar 48,000 | 42,755 by the size count (49,187 with buffers) | tile-place-2 | within the bar, over the plan |
| Partition utilization | 53%, aspect about 1.6 | 54.72% after the ECO round; core 126.684 x 202.770 um (aspect 1.601), die 128.844 x 204.930 um; `make check-outline` PASS on the final partition | part-signoff-2 | met, outline not yet fixed at RTL freeze |
| Tile die | channels of at most 12 um | 331.722 x 432.000 um with a 64 um spine and 11.838 um channels; `make check-channels` PASS on the repaired tile | tile-eco-3 | channel met |
| Scan shift | every chain shifts | the partition's 4 chains on its final database after the ECO round, and the tile's 6 chains (4 through the four partitions, 2 of the spine) on the repaired tile, 0 wrong bits (`make scan-shift-part`, `make scan-shift-tile`, two-state, untimed) | part-signoff-2, tile-eco-3 | met |
| Read latency | identical for all banks, at most 10 cycles | 10 cycles for every engine and bank in simulation (`make read-latency`); 10 stages, tightest +88.2 ps (`u_xbar/u_grant`) on the final views (`make check-latency`; SRAM stages estimates) | own checks on tile-eco-3 | met |
| Clock insertion and skew | 595 ps, 100 ps over both levels | 464.5 to 617.4 ps at SS over both levels (spine flops 564.6 to 617.4, partition flops 483.8 to 585.7, SRAMs 464.5 to 505.6), spread 152.8 ps (`make check-clocks` on the final views, nets across partition pins joined; tile-route-3: 617.2 and 164.7 ps); the tile's own `signoff` clocks check passes (port skew, clock slew) | tile-eco-3 | missed |
| SRAM clock offset | 30 to 50 ps ahead of the bank registers | on the final views over both levels, 8 of 32 SRAMs within (40.8 and 41.1 ps) and 24 at 52.3 to 58.5 ps ahead (`make check-clocks`); set inside the partition, unchanged by the tile | tile-eco-3 | missed |
| SLVT share | at most 35% of cells | 22.2% partition, 25.7% spine, 22.9% of the whole tile on the final netlists (`make check-slvt`) | part-signoff-2, tile-eco-3 | met |
| Static IR drop | 2.5% per rail (2.0% tile, 0.5% partition) | tile 1.68% VDD, 1.50% VSS with M7 straps every 2.7 um over the partitions and 63 bumps a rail at 50 um (tile-route-3: 2.63% and 2.09%); partition 0.71% VDD, 0.62% VSS, with SRAMs at 5.0 mW each (estimate, abstract SRAM model); 2.40% and 2.12% through both levels (`make check-ir-share`) | tile-eco-3, part-signoff-2 | tile and sum met, partition missed |
| Power | reported | tile 264.1 mW at TT in the workload, 231.1 mW of it in the four partitions at 57.8 mW each (estimate: SRAMs from Liberty and the limits) | tile-eco-3, part-signoff-2 | reported |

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

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, checks that the generated cases and file lists are current, runs `signoff` on the RTL (lock, design, bench, coverage and mutants), places the partition, writes its views from the placed database, synthesizes the tile against them, runs `signoff --early` on the placed partition and on the synthesized tile, and holds the placed partition to the floorplan and scan targets with `scripts/check_floorplan.py`. `.ci/run` runs it as `make -j3 ci` with 7 threads a job, so that the RTL checks of `signoff` run beside the partition's flow; it passed from a clean clone of commit `7858474` with an empty HOME in 37 minutes, from `b9ff459` in 34 minutes (the RTL checks of `signoff` 12 minutes, the partition's flow beside them and both `--early` runs after it), and from `b4769cc` in 31.5 minutes beside a whole sign-off run of the tile; the commits after `7858474` change only documents. Run serially on 8 threads it took about 45 minutes (commit `84d54c2`). The aim is 20 minutes.

| Command | Result |
|---|---|
| `make ci` | the landing checks above |
| `make part-place`, `make tile-place` | placement of each level under `build/flow/` |
| `make part-cts`, `make part-route`, `make part-final` | the partition's later stages and its GDS |
| `make part-eco`, `make part-abstract` | the ECO round on the routed partition in flow variant `eco` (netlist edits; a reroute of every signal net; an extraction; threshold-voltage changes on the routed database), and from it the LEF and Liberty that the tile reads (one session a corner, then `flow/scripts/part_view_min.tcl` adds each output's early clock-to-output in a session of the same corner) |
| `make tile-cts`, `make tile-route`, `make tile-final` | the tile's later stages from its placed database |
| `make tile-eco` | the repair of the routed tile in three rounds, each on the previous round's extraction in a flow variant of its own (`eco`, `eco2`, `eco3`): flavor changes, larger drivers, repeaters and delay cells, in the second round also M7 straps over the partitions, a new route (of every net in the first two rounds, of the nets near the edits in the third), an extraction and a last round of flavor changes; `signoff` and the own checks read the third round's results |
| `make tile-views` | the tile's LEF and Liberty (slow, typical, fast) from the repaired tile, one session a corner, with early clock-to-output arcs |
| `make signoff` | both levels to GDS, `signoff run` on each, then `own-layout-checks` and `own-sim-checks` |
| `make own-layout-checks`, `make own-sim-checks` | the project's own checks (`doc/checks.rst`, `doc/testbench.rst`), each with a self-test on a bad input |
| `make model` | the Murphi models and their planted faults |
| `make cases` | regenerates `tests/cases/` |

`make signoff` has not yet been run to its end from a clean checkout; the tile of tile-route-3 was run stage by stage from its grid step on the synthesized netlist of tile-route-2 (the RTL and the tile's synthesis settings are unchanged since), and its repair rounds each from the previous round's results. Of the own layout checks on the final views of tile-eco-3 and part-signoff-2, the SLVT share, the channels, the partition outline and latency timing pass; the clock report (insertion 617.4 ps, spread 152.8 ps) and flat timing fail. Flat timing now joins each net that crosses a partition pin from both levels' SPEF (`scripts/spef_stitch.py`), which the sessions had timed without any parasitics. It reads setup -3.4 ps at SS on the partitions' own `u_correct` to `u_result` paths and hold -19.4 ps at FF at the fill and command input ports, whose minimum input delay counts from the register nearest the mean clock arrival of both levels; between registers the only hold miss is the partition's scan hop (-8.1 ps). Of the own simulation checks on the repaired tile, the scan shift (6 chains, 0 wrong bits), the reset x-check (no unknown control output; `scan_out` not judged) and the read latency pass.

`build/` holds every generated file and is never committed.

## Open items

- The partition is not signed off, so neither is the tile (sign-off's levels check). Its last setup misses (-6.9 ps, 3 endpoints from `u_correct/op_low` into `u_result/entries`) come from the clock tree: the launching register hangs on the partition's main register tree and the capturing ones behind a `u_result` clock gate 57 ps earlier at SS. Its hold miss is one scan hop between two `u_result` gate segments (-8.1 ps), and its clock slew is 64.9 ps on 17 pins against 60. The second ECO round (part-eco-4) closes the slew and nearly closes hold, but its reroute costs those setup paths 11 ps, so the tile still reads the first round's partition. Next: a new partition build that balances the `u_result` gate segments against the main tree.
- The partition's IR drop (0.71% VDD, 0.62% VSS against its 0.5% share). Sign-off's own analysis with the M5 straps at half their pitch reads 0.26% and 0.32% (estimates on the routed partition, run part-ir-1); the straps belong in the partition's grid step at its next build. The limits add 2.0 mW to each SRAM on top of the 3.0 mW of its Liberty view, so the run assumes 5.0 mW against the 2 mW of the requirements.
- The outline is not fixed. The routed partition stands at 54.72% (aspect 1.601); at 53% with the same cells and macros its core would be about 128.8 x 206.0 um. That build, with the grid and tree changes above, needs a new layout of both levels, and the tile's M7 straps over the partitions then move into its grid step.
- Clock insertion over both levels (617.4 ps against 595, at the spine's flops) and its spread (152.8 ps against 100), and 24 of the 32 SRAM clocks 52.3 to 58.5 ps ahead of their registers against 30 to 50 ps.
- Flat timing over both levels: the partition's own setup and scan-hop hold misses, and hold at the fill and command input ports against the register nearest the mean clock arrival of both levels, which in a flat session is a partition register, clocked about 80 ps before the fill registers that capture those inputs at FF. Sign-off, which reads the partitions through their views, passes every port of the tile.
- The partitions' input pins carry no transition limit in their views, and the tile drives 322 of them over 320 ps at SS in tile-eco-3 (worst 689 ps at `u_part_nw/eng_cmd_data[232]`, most on the north partitions' command data). Sign-off times the partitions' inputs against that transition through their views but holds no pin of a view to the limit.
- The tile's hand-off views (`make tile-views`, from tile-eco-3) belong to a tile that is not signed off, and nothing but the script that wrote them has read them back.
- Eight surviving mutants: the reasons for the tile's five are in `doc/testbench.rst`, and the partition's three have no new test yet.
- `make signoff` has not been run from a clean checkout.

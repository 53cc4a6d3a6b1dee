# Helike-ATTN

Helike-ATTN is the decode-attention tile of a data-center inference accelerator. Four mirrored hardened partitions (`attn_part`, each one decode engine and four KV banks of two 256 x 64 SRAMs) sit around a spine in the top level (`attn_tile`) that holds the 16-bank crossbar, its arbiters, the page tracker, the fill distribution, the command distribution, the result packing and the register ring node. It is built for ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 5% OCV.

![the partition of part-eco-19, its third repair round, which the fourth changed by one clock buffer and eight delay cells on the mended RTL (flow/scripts/layout_image.tcl): the four banks of two SRAMs in the corners, the engine in the middle band, the pins on the east edge facing the spine](runs/img/part-eco-19.png)

**Status.** The design is **not finished**. After RTL freeze two hangs with legal input were found and mended in the RTL (commit `ed156d4`, run bench-rtl-3), so both levels were laid out again. The build folder of the first layout of the mended RTL was lost, and both levels were built again from an empty folder with the committed flow: the partition's final stage (part-route-3) and the tile's (tile-route-6) repeat part-route-2 and tile-route-5 figure for figure. The partition's first repair round now routes every net that its edit made (part-eco-17: 0 open nets, where 61 had stayed open in part-eco-14), and the second and third rounds followed (part-eco-18, part-eco-19: setup +12.5 ps at SS, hold +5.0 ps at FF on their own extraction). Its `signoff` run (part-signoff-5) passed routing, lvs, parasitics and slack (setup +8.5 ps, hold +3.8 ps) and failed only on clock slew: 79.7 ps at TT against 60 on 13 pins of one `u_result` leaf, whose driver the second round had resized and whose net it had routed again. A fourth round put a clock buffer on those pins (part-eco-20), and on it the partition's whole `signoff` run ends in **SIGNOFF PASS** (part-signoff-7: 27 checks, setup +8.5 ps at SS, hold +3.8 ps at FF, slowest clock pin 43.3 ps at TT), after a run that failed only on the stale pending row of that slew (part-signoff-6). The tile's repair round against the partition's first round (tile-eco-11) repeats tile-eco-10: setup -7.7 ps at SS and hold -38.6 ps at FF on 2 endpoints on its own extraction, the worst behind a clock buffer that the round's clock step added. A partial `signoff` run of the tile on that round, against the partition's third round, read the same misses (setup -7.7 ps, hold -38.6 ps at FF on 4 endpoints) and passed clocks, lvs, routing, ir and electrical. A second tile round, the tile's whole `signoff` run, the own layout checks and flat timing over both levels are not yet done, so the tile is not signed off. Figures of the mended layout come from the flow of commits `83d71b8` to `90fd758` (signoff 1.6d) on the RTL of `ed156d4`. The figures marked *before the mend* come from the layout of the RTL of commit `050e328` (flow of commits `0ed0838` to `7d12e14`, rounds now in `flow/rounds_before_stall_mend.mk`), whose databases were not kept: there the partition (part-signoff-3) failed only clocks and the tile (tile-signoff-1) failed slack (hold -0.955 ps at FF on one endpoint), clocks (87.2 ps at TT on 3 pins) and levels. The partition's port budgets are still the first split and were not set again against flat timing (a miss, `signoff/pending`). Dimensions: partition core 128.790 x 206.010 um, die 130.950 x 208.170 um (aspect 1.600); tile die 335.934 x 438.480 um, 11.862 um channels, 63.738 um spine.

The RTL of both levels is complete at full size with `LANES` = 4 and passes its testbench, coverage and mutant checks. It was frozen at commit `26d6cb0`, and a later change needs a reason from a report, a review or a failing test. Two changes followed. `050e328` starts the RTL's simulation checks only after a reset of at least 8 cycles, because the tile's gate-level simulation of tile-eco-4 failed from a random start on a reset pulse that the reset pipeline's own random state had put out. `ed156d4` mends two hangs that failing tests showed: a result's first word now waits until all its row pairs are drained, so a started result owes nothing to a walk that the pair stall can hold, and the stall request and pair stall are two bits, so that a key stall holds the key walk alone (Microarchitecture, Read flow control). The tile's bench gained three cases that hung before the mend (`result_hold`, `result_hold_mirror`, `own_queries`), and the partition bench (`make part-bench`, in `make ci`) runs one partition at eight and at four lanes with late value reads. The rounds and lessons of the earlier outline (runs part-eco-1 to part-eco-7 and tile-eco-1 to tile-eco-6, flow of commit `fe7bd46`) stand in the flow's own stages: the partition's M5 straps every 2.7 um, the tile's M7 straps over the partitions, and the tree balance of `flow/scripts/part_clock_balance.tcl`. One repair round at each level follows the route (`make part-eco`, `make tile-eco`), and further rounds are added only for what the routed results call for. Each run has a record in `runs/`.

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Sign-off, partition | whole `signoff` run, SIGNOFF PASS | Mended RTL (fourth round): **SIGNOFF PASS**, 27 checks passed, among them drc (no judged marker on 59 of 294 windows), lvs, routing (0 open nets), slack, clocks, gatesim (24 of 24), bench (15 of 15) and mutants (part-signoff-7). The third round failed on clock slew alone (part-signoff-5). *Before the mend:* SIGNOFF FAIL on clocks alone (part-signoff-3) | part-signoff-7 | **met** |
| Sign-off, tile | whole `signoff` run, SIGNOFF PASS | Mended RTL: only a partial run (timing, layout, lvs, equiv and levels, against the partition's third round) on the tile's repair round: slack and levels open, 14 passed (tile-eco-11); the whole run is not yet done. *Before the mend:* SIGNOFF FAIL on the fixed outline: 26 checks passed; slack (hold -0.955 ps at FF on 1 endpoint), clocks (slew 87.189 ps at TT on 3 pins) and levels (the partition's FAIL) failed; on the earlier outline SIGNOFF PASS, 29 checks (tile-eco-6) | tile-eco-11, tile-signoff-1 | missed, open |
| Token rate | 64 / LANES cycles a token per engine | 16.00 cycles at LANES = 4 (token_cycles x lanes = 64) | bench-rtl-3 | met |
| Testbench on RTL | every run passes | 12 of 12 runs in 20.5 to 23.1 s, `signoff` bench 16 of 16 (tile) and 15 of 15 (partition); the three cases that hung before the stall mend pass | bench-rtl-3 | met |
| Coverage | 90% of lines and branches | 99.87% of lines, 99.88% of branches (tile); 100% and 100% (partition) | bench-rtl-3 | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 30 of 30, 17 of 20 in control; partition 28 of 30, 20 of 20; five survivors listed in `signoff/pending`, each changing only the timing of the ports | bench-rtl-3 | met, survivors open |
| Partition bench | every started query returns its result with late value reads | 34 of 34 runs at eight and four lanes (`make part-bench`); 6 of 17 runs hang at eight lanes on the RTL before the mend | bench-rtl-3 | met |
| Constraints before layout | `signoff --early` with nothing failing | SIGNOFF PARTIAL, nothing failing, both levels | `make ci` at `ebbaf2e` | met |
| Floorplan and scan targets | `scripts/check_floorplan.py` | FLOORPLAN PASS, 9,987 scan flops on 4 chains | `make ci` | met |
| Partition setup and hold | 0 ps at SS and FF, 5% OCV | Mended RTL: `signoff` read setup +8.5 ps at SS (`u_correct/op_low` to `u_accum/entry[597]`) and hold +3.8 ps over the corners on the third and the fourth round (part-signoff-5, part-signoff-7), every net routed; the rounds' own extraction read +12.5 and +4.9 ps (part-eco-20). *Before the mend:* setup +10.5 ps, hold +3.6 ps after the third repair round (part-signoff-3) | part-signoff-7 | met |
| Partition clock slew | 60 ps | Mended RTL: 79.7 ps at TT on 13 of 9,990 pins of one `u_result` leaf after the third round (part-signoff-5), whose driver the second round had resized and whose net it had routed again; the fourth round put a clock buffer on them, judged on the routed wire (part-eco-20), and `signoff` reads the slowest clock pin at 43.3 ps at TT, 0 of 9,990 over (part-signoff-7). *Before the mend:* 64.9 ps at TT on 16 pins (part-signoff-3) | part-signoff-5, part-signoff-7 | met |
| Partition slew, ports and gate-level simulation | 320 ps; sign-off | Mended RTL: electrical 13 of 13, every port buffered; gatesim 24 of 24 (part-signoff-7) | part-signoff-7 | met |
| Partition DRC, LVS, routing, antennas | sign-off | Mended RTL: 0 of 57,024 signal nets open, 0 router violations, 0 shorts; drc with no judged marker on 59 of 294 windows (33,060 markers in 15 stock classes); lvs 7 of 7 items (part-signoff-5, and the same in part-signoff-7). *Before the mend:* the deck's 258 rules with no judged marker, routing 6 of 6 (part-signoff-3) | part-signoff-7 | met |
| Placed timing, tile | WNS -47 ps or better at SS, func | *Before the mend:* +9.8 ps (ideal clock) against the partition's base views | tile-place-5 | met before the mend; not yet run on the mended RTL |
| Tile route | no violation | Mended RTL: global route overflow 0; detailed route 0 violations after 8 iterations (tile-route-6, as tile-route-5); the repair round's route of the nets near its edits 0 after 8 iterations (tile-eco-11, as tile-eco-10). A partial `signoff` run on that round passed routing (6 of 6) and lvs (tile-eco-11). *Before the mend:* `signoff` routing 6 of 6 (tile-signoff-1) | tile-route-6, tile-eco-11 | met by the router |
| Tile DRC, LVS, equivalence, gate-level simulation | sign-off | Mended RTL, partial `signoff` run without drc and gatesim: lvs 7 of 7 items, routing 6 of 6, equiv passes (tile-eco-11). *Before the mend:* the deck's 258 rules on 300 of 1,496 windows with no judged marker (281,175 in 17 stock classes); 0 shorts, 0 of 59,628 nets open (metal and vias traced to the pins); 267 outputs and 11,493 registers equivalent with `scan_en` = 0; gatesim 24 of 24 | tile-signoff-1 | drc and gatesim not yet run on the mended RTL |
| Partition abstract at the tile | the LEF that the tile was routed against (`signoff` macros) | *Before the mend:* the first repair round's abstract replaced the base one in the tile database (12 of 12 obstructions smaller, no tile wire near them); the third round's abstract is the same file (`cmp`); macros 7 of 7 | tile-eco-7, tile-eco-8, tile-signoff-1 | met before the mend; not yet run on the mended RTL |
| Tile setup and hold | 0 ps at SS and FF, 5% OCV | Mended RTL: setup -7.7 ps at SS and hold -38.6 ps at FF on 2 endpoints (`u_xbar/rsp_data_n[418]/SI`, captured through a clock buffer that the round's clock step added, and `rsp_data_n[411]/D`) on the repair round's own extraction (tile-eco-11, as tile-eco-10). A partial `signoff` run read the same against the partition's third round: setup -7.7 ps on 1 endpoint (`u_bank_write/bank_wr_data_n[755]`), hold -38.6 ps at FF on 4 endpoints and -11.1 ps at TT (tile-eco-11). *Before the mend:* hold -0.955 ps at FF on 1 endpoint, setup +10.4 ps (tile-signoff-1) | tile-eco-11, tile-signoff-1 | missed, open: a second round is needed |
| Tile pin slew and ports | 320 ps; a buffer at every port | Mended RTL: electrical 13 of 13 in a partial `signoff` run (tile-eco-11). *Before the mend:* electrical 13 of 13: no tile pin over the limit; every port buffered. The first round held the partitions' input pins to 320 ps as well and left 491 pins over it (partition input pins among them; tile-eco-7); their views carry no limit and sign-off does not hold them to it | tile-eco-11, tile-signoff-1, tile-eco-7 | met for the tile's pins |
| `LANES` | nearest 26,000 cells a partition | 4: 44,875 cells, against 60,609 at 8 | part-cts-1 | set |
| Partition cells | about 26,000 (plan), size bar 78,000 | 44,777 after synthesis of the mended RTL (44,867 before the mend), 54,857 placed before the mend | part-route-2, part-signoff-1 | within the bar, over the plan |
| Spine cells | about 16,000 (plan), size bar 48,000 | 42,755 by the size count (49,187 with buffers) | tile-place-2 | within the bar, over the plan |
| Partition utilization | 53%, aspect about 1.6 | outline fixed at RTL freeze from the routed area of part-eco-7: core 128.790 x 206.010 um (aspect 1.600), die 130.950 x 208.170 um; the mended RTL routed **53.32%** (part-route-2; before the mend 53.31% routed and 53.36% after the third repair round) | part-route-2, own-checks-2 | met |
| Partition port budgets | rebudgeted against flat timing with extracted parasitics across both levels | not rebudgeted: the six shares of `constraints/attn_part_flow.sdc` and `signoff/attn_part.toml` are the first split from the read pipeline and the floorplan; no run has taken each port group's spine-side and partition-side delays; flat timing over both levels before the mend gave setup +14.1 ps and hold -3.5 ps at FF on 3 command-port endpoints | own-checks-2 | missed, pending |
| Tile die | channels of at most 12 um | *Before the mend:* 335.934 x 438.480 um with a 63.738 um spine, 11.862 um channels and margins of 5.094 to 5.184 um on the final tile (`make check-channels` PASS) | own-checks-2 | met before the mend; not yet run on the mended RTL |
| Scan shift | every chain shifts | *Before the mend:* the partition's 4 chains (2,496 to 2,497 flops) and the tile's 6 chains (4 of 9,984 to 9,988 flops through the four partitions, 11,319 and 174 in the spine) on the final netlists of part-eco-10 and tile-eco-8, 0 wrong bits (`make scan-shift`, two-state, untimed) | own-checks-2 | met before the mend; not yet run on the mended RTL |
| Read latency | identical for all banks, at most 10 cycles | *Before the mend:* 10 cycles for every engine and bank in simulation, 32,768 reads, slowest 11 with contention or a busy lane (`make read-latency`); 10 stages to the key and the value lanes in timing on the final netlists (`make check-latency`, SRAM stages estimates) | own-checks-2 | met before the mend; not yet run on the mended RTL |
| Clock insertion and skew | 595 ps, 100 ps over both levels | *Before the mend:* 475.7 to 625.2 ps at SS over both levels (spine flops 515.8 to 575.9, partition flops 506.9 to 625.2 with `u_result/entries[550]` latest, SRAMs 475.7 to 517.8), spread 149.6 ps (`make check-clocks`); the spine is inside the cap since the balance reads the partition's mean insertion (tile-cts-6); earlier outline 617.0 and 153.0 ps (tile-eco-6) | own-checks-2 | missed, pending before the mend; not yet run on the mended RTL |
| SRAM clock offset | 30 to 50 ps ahead of the bank registers | *Before the mend:* 12 of 32 within (37.9, 43.5 and 43.6 ps), 20 at 56.3 to 63.8 ps ahead, the same pattern in each partition (`make check-clocks`); earlier outline 8 of 32 within | own-checks-2 | missed, pending before the mend; not yet run on the mended RTL |
| SLVT share | at most 35% of cells | *Before the mend:* 20.9% partition, 26.1% spine, 21.9% of the whole tile on the final netlists (`make check-slvt`) | own-checks-2 | met before the mend; not yet run on the mended RTL |
| Static IR drop | 2.5% per rail (2.0% tile, 0.5% partition) | Mended RTL: tile 1.608% VDD, 1.490% VSS (partial `signoff` run, tile-eco-11); partition 0.263% VDD, 0.207% VSS (part-signoff-5), with SRAMs at the limits' power (estimate); the sum through both levels not yet taken. *Before the mend:* tile 1.61% VDD, 1.47% VSS with 63 bumps a rail; partition 0.255% VDD, 0.219% VSS, with SRAMs at the limits' power (estimate, abstract SRAM model); 1.861% VDD and 1.690% VSS through both levels (`make check-ir-share`) | tile-eco-11, part-signoff-5 | met by level on the mended RTL |
| Power | reported | Mended RTL: tile 267.8 mW at TT in the workload (tile-eco-11); partition alone 58.68 mW, 39.87 mW of it in its SRAMs (part-signoff-5, estimate). *Before the mend:* tile 267.4 mW at TT in the workload; partition alone 58.64 mW, 39.87 mW of it in its SRAMs (estimate: SRAMs from Liberty and the limits' 2.0 mW) | tile-eco-11, part-signoff-5 | reported |
| Hand-off views | a LEF and a Liberty a corner, each written in a session of its own | *Before the mend:* both levels' LEF and slow, typical and fast Liberty share their signal pins, and every clock-to-output and tree latency grows from fast to slow (`make check-views`: partition 1,197 signal pins and 422 clock-to-output arcs, tile 839 and 273; the partition's Liberty also lists VDD and VSS as inputs) | own-checks-2 | met before the mend; not yet run on the mended RTL |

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

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, checks that the generated cases and file lists are current, runs `signoff` on the RTL (lock, design, bench, coverage and mutants), runs the partition bench at eight and at four lanes (`make part-bench`, about a minute), takes the partition through global placement, writes its views from that database, synthesizes the tile beside it, runs `signoff --early` on the placed partition and on the synthesized tile against those views, and holds the placed partition to the floorplan and scan targets with `scripts/check_floorplan.py`. `.ci/run` runs it as `make -j3 ci` with 7 threads a job, so that the RTL checks of `signoff` (12 minutes) run beside the partition's flow. It passed from a clean clone of commit `83d71b8` with an empty HOME in 16.4 minutes on a new machine beside the partition's synthesis and placement, from `4d50518` in 26.5 minutes at a low priority beside the tile's detailed route and a partition round, from `37192c3` in 42.0 minutes beside two detailed routes, and from `ebbaf2e` in 23.5 minutes; before the stall mend it took 18.3 minutes from `99d92f4` and 18.6 minutes from `b013225` on an idle machine. The aim is 20 minutes.

| Command | Result |
|---|---|
| `make ci` | the landing checks above |
| `make part-bench` | the partition bench (`tb/part_stall_tb.sv`, `scripts/part_bench.py`) at eight and at four lanes, 17 runs each, in `build/part_bench/` |
| `make part-place`, `make tile-place` | placement of each level under `build/flow/` |
| `make part-cts`, `make part-route`, `make part-final` | the partition's later stages and its GDS; the tree stage's hook balances the register groups and hangs each macro clock 40 ps ahead of its registers |
| `make part-eco`, `make part-eco2`, `make part-eco3`, `make part-eco4`, `make part-views` | the partition's four repair rounds in flow variants `eco` to `eco4` (netlist edits, clock buffers on slow leaves in the second and fourth, delay cells; a route of the edited nets; an extraction; threshold-voltage changes on the routed database), and from the last round the LEF and Liberty that the tile's final stage, both sign-off runs and the own checks read (one session a corner, then `flow/scripts/part_view_min.tcl` adds each output's early clock-to-output in a session of the same corner); the tile's repair edit and route read the first round's views, and its earlier stages the views of the partition's own final stage (`base`). `make part-abstract` writes the first round's views again. The later rounds of the layout before the stall mend stand in `flow/rounds_before_stall_mend.mk`, which the flow does not include; they ran as part of `flow/flow.mk` at commit `804bba1` |
| `make tile-cts`, `make tile-route`, `make tile-final` | the tile's later stages from its placed database |
| `make tile-eco`, `make tile-eco1` | the repair round of the routed tile in flow variant `eco` (both names): the partition's first-round abstract in place of the one that the tile was laid out against (`flow/scripts/tile_part_master.tcl`), flavor changes, larger drivers, repeaters, clock buffers on slow leaves and delay cells, a route of the signal nets within 10 um of the edits, an extraction and a last round of flavor changes; its final stage and GDS read the partition's last round. `signoff` and the own checks read its results (`TILE_FINAL_DIR` in `flow/flow.mk`). The templates `TILE_ECO_ROUND` and `PART_REPAIR_ROUND` make further rounds from a round's results |
| `make tile-views` | the tile's LEF and Liberty (slow, typical, fast) from the tile's last round, one session a corner, with early clock-to-output arcs |
| `make signoff` | both levels to GDS, `signoff run` on each, then `own-layout-checks` and `own-sim-checks` |
| `make own-layout-checks`, `make own-sim-checks` | the project's own checks (`doc/checks.rst`, `doc/testbench.rst`), each with a self-test on a bad input |
| `make model` | the Murphi models and their planted faults |
| `make cases` | regenerates `tests/cases/` |
| `make restamp` | gives each tracked file the modification time that `build/restamp.json` records for its content (`scripts/restamp.py`) and records new or changed files with their own, so that in a new checkout beside a kept `build/` the flow's date-based stage rules redo only the stages whose inputs changed in content |

`make signoff` has not yet been run to its end from a clean checkout. The mended RTL's layout was last built from the committed flow on an empty build folder in this order: the partition to its final stage (`make part-final`, part-route-3, 2 hours), then side by side the partition's first three rounds (`make part-eco3`, part-eco-17 to part-eco-19) and the tile to its final stage (`make tile-final`, tile-route-6, 1.5 hours), then the tile's repair round (tile-eco-11) beside the partition's views and `signoff` run (part-signoff-5), the tile's final stage against the third round, its views and a partial `signoff` run, and the partition's fourth round, views and `signoff` runs (part-eco-20, part-signoff-6, part-signoff-7). An earlier build of the same RTL, whose folder was lost, is recorded in part-route-2, part-eco-12 to part-eco-16, part-signoff-4, tile-route-4, tile-route-5 and tile-eco-9 to tile-eco-10. The layout before the mend ran the partition from synthesis to its final stage (part-cts-2, part-route-1), its three repair rounds and views (part-eco-8 to part-eco-10), the tile's tree, route and two repair rounds (tile-cts-6, tile-eco-7, tile-eco-8), both `signoff` runs (part-signoff-3, tile-signoff-1), the tile's views and the own checks (own-checks-2). Flat timing joins each net that crosses a partition pin from both levels' SPEF (`scripts/spef_stitch.py`).

`build/` holds every generated file and is never committed.

## Open items

- The tile of the mended RTL is not signed off: its repair round left setup -7.7 ps at SS on 1 endpoint and hold -38.6 ps at FF on 4 endpoints, in its own figures and in a partial `signoff` run (tile-eco-11), so a second round is needed, then the final stage against the partition's last round, the tile's views, its whole `signoff` run, the own layout and simulation checks and flat timing over both levels. The partition of the mended RTL failed sign-off on clock slew alone (part-signoff-5: 79.7 ps at TT on 13 pins of one `u_result` leaf); the fourth round buffered those pins (part-eco-20), and the partition now passes its whole `signoff` run (part-signoff-7). Each miss stands in `signoff/pending` with its run.
- Partition port budgets: the six shares are the first split from the read pipeline and the floorplan and were not set again against flat timing of both levels with extracted parasitics (`port_budgets` in `signoff/pending`). No run has taken each port group's spine-side and partition-side delays.
- Before the mend: clock insertion and skew over both levels: at most 625.2 ps against 595 and a spread of 149.6 ps against 100 (own-checks-2). The spine's flops lay at 515.8 to 575.9 ps, since the balance reads the partition's mean insertion (269.0 ps from its view; it had read the latest path, 319.9 ps, and set the spine 39 ps late, tile-cts-6). The late end is the partition's `u_result` entries (up to 372 ps inside the partition at SS, against a register mean of 281 ps), whose leaves carry the repair rounds' clock buffers; the early end is the SRAMs (475.7 ps), which the plan puts 30 to 50 ps ahead. The tile trunk still reaches the partition pins at 296 ps on estimates, against the plan's 230.
- Before the mend: SRAM clock offset: 12 of 32 SRAMs within 30 to 50 ps ahead of their registers, 20 at 56.3 to 63.8 ps (own-checks-2). The tree stage hung them 40 ps ahead on placement estimates; the first repair round resized five macro clock buffers, and the offsets were not set again after the rounds.
- Before the mend: flat timing over both levels: hold -3.5 ps at FF on 3 command-port endpoints, whose minimum input delay counts from the register nearest the mean clock arrival of both levels, a partition register (own-checks-2; -18.6 ps on 474 endpoints on the earlier outline). Setup +14.1 ps. Sign-off, which reads the partitions through their views, passes every port of the tile.
- The partitions' input pins carry no transition limit in their views. Before the mend the tile's first repair round held them to 320 ps as well and left 491 pins over it after its repeaters (tile-eco-7; the worst before repair 858.8 ps at `u_part_ne/bank_wr_addr[5]`); the second round left them out. Sign-off times the partitions' inputs against that transition through their views but holds no pin of a view to the limit.
- Five surviving mutants, each with its reason in `signoff/pending`: by reading the RTL, each changes only the timing of the ports, which the interface leaves open.
- `make signoff` has not been run from a clean checkout. Its chain took about 2 hours for the partition to its final stage, then 1.5 hours for the partition's first three rounds beside the tile's 1.5 hours to its final stage, 1.5 hours for the tile's repair round, and the sign-off runs (17 minutes for the partition, about an hour for the tile with drc), on 15 cores.
- The partition bench's run with the fixed 30-cycle value delay alone does not hang the RTL before the mend; in its model of the spine the hang needs the jittered delays of its 16 seeds. It models the partner engine as idle and the spine's command timing approximately (bench-rtl-3).
- The tile bench's three new cases run inside the lockstep run, because `signoff` takes at most 12 bench runs.

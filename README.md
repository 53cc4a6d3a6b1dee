# Helike-ATTN

Helike-ATTN is the decode-attention tile of a data-center inference accelerator. Four mirrored hardened partitions (`attn_part`, each one decode engine and four KV banks of two 256 x 64 SRAMs) sit around a spine in the top level (`attn_tile`) that holds the 16-bank crossbar, its arbiters, the page tracker, the fill distribution, the command distribution, the result packing and the register ring node. It is built for ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 5% OCV.

![the partition of part-eco-19, its third repair round, which the fourth changed by one clock buffer and eight delay cells on the mended RTL (flow/scripts/layout_image.tcl): the four banks of two SRAMs in the corners, the engine in the middle band, the pins on the east edge facing the spine](runs/img/part-eco-19.png)

**Status.** Both levels of the mended RTL pass their whole `signoff` run: the partition on its fourth repair round (part-signoff-7, SIGNOFF PASS, 27 checks) and the tile on its second (tile-signoff-2, SIGNOFF PASS, 29 checks: setup +16.6 ps at SS, hold +3.8 ps at FF). The design is **not finished**, because the clock targets that the project's own clock report measures over both levels are missed: insertion up to 641.7 ps against 595 and a spread of 162.2 ps against 100, with 8 of 32 SRAM clocks inside their 30 to 50 ps offset (own-checks-3), and the partition's port budgets were not set again against flat timing. After RTL freeze two hangs with legal input were found and mended in the RTL (commit `ed156d4`, run bench-rtl-3), so both levels were laid out again from an empty build folder with the committed flow: the partition's final stage and four repair rounds (part-route-3, part-eco-17 to part-eco-20) and the tile's final stage and two repair rounds (tile-route-6, tile-eco-11, tile-eco-13). The tile's second round fed a clock buffer of the first round from its leaf's own driver, 6 um away instead of 94 um, which mended hold at FF from -38.6 ps, and sized one driver and the capture register on the one setup path from -7.7 ps; its route covers one `u_res` register at which every detailed route of the first round's database stopped on DRT-1231 (tile-eco-12). Flat timing over both levels passes (setup +11.7 ps, hold +0.8 ps at FF), and so do the read latency, SLVT share, IR drop through both levels, channels, scan shift and reset checks (own-checks-3). Figures of the mended layout come from the flow of commits `83d71b8` to `4c6187a` (signoff 1.6d) on the RTL of `ed156d4`. The figures marked *before the mend* come from the layout of the RTL of commit `050e328` (flow of commits `0ed0838` to `7d12e14`, rounds now in `flow/rounds_before_stall_mend.mk`), whose databases were not kept. Dimensions: partition core 128.790 x 206.010 um, die 130.950 x 208.170 um (aspect 1.600); tile die 335.934 x 438.480 um, 11.862 um channels, 63.738 um spine.

The RTL of both levels is complete at full size with `LANES` = 4 and passes its testbench, coverage and mutant checks. It was frozen at commit `26d6cb0`, and a later change needs a reason from a report, a review or a failing test. Two changes followed. `050e328` starts the RTL's simulation checks only after a reset of at least 8 cycles, because the tile's gate-level simulation of tile-eco-4 failed from a random start on a reset pulse that the reset pipeline's own random state had put out. `ed156d4` mends two hangs that failing tests showed: a result's first word now waits until all its row pairs are drained, so a started result owes nothing to a walk that the pair stall can hold, and the stall request and pair stall are two bits, so that a key stall holds the key walk alone (Microarchitecture, Read flow control). The tile's bench gained three cases that hung before the mend (`result_hold`, `result_hold_mirror`, `own_queries`), and the partition bench (`make part-bench`, in `make ci`) runs one partition at eight and at four lanes with late value reads. The rounds and lessons of the earlier outline (runs part-eco-1 to part-eco-7 and tile-eco-1 to tile-eco-6, flow of commit `fe7bd46`) stand in the flow's own stages: the partition's M5 straps every 2.7 um, the tile's M7 straps over the partitions, and the tree balance of `flow/scripts/part_clock_balance.tcl`. One repair round at each level follows the route (`make part-eco`, `make tile-eco`), and further rounds are added only for what the routed results call for. Each run has a record in `runs/`.

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Sign-off, partition | whole `signoff` run, SIGNOFF PASS | Mended RTL (fourth round): **SIGNOFF PASS**, 27 checks passed, among them drc (no judged marker on 59 of 294 windows), lvs, routing (0 open nets), slack, clocks, gatesim (24 of 24), bench (15 of 15) and mutants (part-signoff-7). The third round failed on clock slew alone (part-signoff-5). *Before the mend:* SIGNOFF FAIL on clocks alone (part-signoff-3) | part-signoff-7 | **met** |
| Sign-off, tile | whole `signoff` run, SIGNOFF PASS | Mended RTL (second round): **SIGNOFF PASS**, 29 checks passed, among them slack, clocks, drc (no judged marker on 300 of 1,496 windows), lvs, routing (0 open nets), gatesim (24 of 24), bench (16 of 16), mutants and levels (tile-signoff-2), after a run that failed only on the stale pending row of slack. *Before the mend:* SIGNOFF FAIL on the fixed outline (tile-signoff-1) | tile-signoff-2 | met |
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
| Placed timing, tile | WNS -47 ps or better at SS, func | *Before the mend:* +9.8 ps (ideal clock) against the partition's base views | tile-place-5 | met before the mend; the placed figure of the mended RTL was not taken again |
| Tile route | no violation | Mended RTL: global route overflow 0; detailed route 0 violations after 8 iterations (tile-route-6); the first round's route 0 after 8 iterations (tile-eco-11), the second round's 0 after 6 (tile-eco-13); `signoff` routing 6 of 6, 0 of 60,289 signal nets open, 0 shorts (tile-signoff-2) | tile-route-6, tile-eco-13, tile-signoff-2 | met |
| Tile DRC, LVS, equivalence, gate-level simulation | sign-off | Mended RTL: the deck's 258 rules on 300 of 1,496 windows with no judged marker (282,545 in 19 stock classes); lvs 7 of 7 items (metal and vias traced to the pins, the kit has no LVS deck); equiv with `scan_en` = 0; gatesim 24 of 24 (tile-signoff-2) | tile-signoff-2 | met |
| Partition abstract at the tile | the LEF that the tile was routed against (`signoff` macros) | Mended RTL: the fourth partition round's abstract replaced the first round's in the tile database before the second round (0 of 12 obstructions changed, tile-eco-13); macros 7 of 7 (tile-signoff-2) | tile-eco-13, tile-signoff-2 | met |
| Tile setup and hold | 0 ps at SS and FF, 5% OCV | Mended RTL: setup +16.6 ps at SS (`u_xbar/g_queue[7].u_queue/head_valid` to `g_queue[5].u_queue/head_request[7]`), hold +3.8 ps at FF (`cmd_data[159]` to `u_cmd/data_high[143]`), +11.7 ps at SS, +10.6 ps at TT (tile-signoff-2); the first round had left setup -7.7 ps and hold -38.6 ps at FF (tile-eco-11) | tile-signoff-2 | met |
| Tile pin slew and ports | 320 ps; a buffer at every port | Mended RTL: electrical 13 of 13, worst 300.9 ps at SS (tile-signoff-2). The partitions' input pins carry no limit in their views and sign-off does not hold them to it; the first round holds them to 320 ps | tile-signoff-2 | met for the tile's pins |
| `LANES` | nearest 26,000 cells a partition | 4: 44,875 cells, against 60,609 at 8 | part-cts-1 | set |
| Partition cells | about 26,000 (plan), size bar 78,000 | 44,777 after synthesis of the mended RTL (44,867 before the mend), 54,857 placed before the mend | part-route-2, part-signoff-1 | within the bar, over the plan |
| Spine cells | about 16,000 (plan), size bar 48,000 | 42,755 by the size count (49,187 with buffers) | tile-place-2 | within the bar, over the plan |
| Partition utilization | 53%, aspect about 1.6 | outline fixed at RTL freeze from the routed area of part-eco-7: core 128.790 x 206.010 um (aspect 1.600), die 130.950 x 208.170 um; the mended RTL routed **53.32%** (part-route-2; before the mend 53.31% routed and 53.36% after the third repair round) | part-route-2, own-checks-2 | met |
| Partition port budgets | rebudgeted against flat timing with extracted parasitics across both levels | not rebudgeted: the six shares of `constraints/attn_part_flow.sdc` and `signoff/attn_part.toml` are the first split from the read pipeline and the floorplan; no run has taken each port group's spine-side and partition-side delays; flat timing over both levels before the mend gave setup +14.1 ps and hold -3.5 ps at FF on 3 command-port endpoints | own-checks-2 | missed, pending |
| Tile die | channels of at most 12 um | 335.934 x 438.480 um with a 63.738 um spine, 11.862 um channels and margins of 5.094 to 5.184 um on the final tile (`make check-channels` PASS) | own-checks-3 | met |
| Scan shift | every chain shifts | the partition's 4 chains (9,990 scan flops) and the tile's 6 chains (11,499 scan flops in the spine and the four partitions' chains) on the final netlists of part-eco-20 and tile-eco-13, 0 wrong bits (`make scan-shift`, two-state, untimed) | own-checks-3 | met |
| Read latency | identical for all banks, at most 10 cycles | 10 cycles for every engine and bank in simulation (`make read-latency`); 10 stages to the key and the value lanes in timing on the final netlists (`make check-latency`, SRAM stages estimates) | own-checks-3 | met |
| Clock insertion and skew | 595 ps, 100 ps over both levels | 479.5 to 641.7 ps at SS over both levels (spine flops 499.9 to 580.8, partition flops 504.4 to 641.7 with `u_result/entries[292]` latest, SRAMs 479.5 to 510.3), spread 162.2 ps (`make check-clocks`); before the mend 625.2 and 149.6 ps (own-checks-2) | own-checks-3 | missed, pending |
| SRAM clock offset | 30 to 50 ps ahead of the bank registers | 8 of 32 within (40.8 and 40.9 ps), 24 at 50.7 to 61.4 ps ahead, the same pattern in each partition (`make check-clocks`); before the mend 12 of 32 within | own-checks-3 | missed, pending |
| SLVT share | at most 35% of cells | 21.1% partition, 25.9% spine, 22.1% of the whole tile on the final netlists (`make check-slvt`) | own-checks-3 | met |
| Static IR drop | 2.5% per rail (2.0% tile, 0.5% partition) | tile 1.608% VDD, 1.490% VSS (tile-signoff-2); partition 0.263% VDD, 0.207% VSS (part-signoff-7); 1.871% VDD and 1.697% VSS through both levels (`make check-ir-share`), with SRAMs at the limits' power (estimate) | tile-signoff-2, own-checks-3 | met |
| Power | reported | tile 267.8 mW at TT in the workload, 234.7 mW of it in the SRAMs (tile-signoff-2); partition alone 58.68 mW, 39.87 mW of it in its SRAMs (part-signoff-7); estimates, SRAMs from Liberty and the limits' 2.0 mW | tile-signoff-2, part-signoff-7 | reported |
| Hand-off views | a LEF and a Liberty a corner, each written in a session of its own | both levels' LEF and slow, typical and fast Liberty share their signal pins, and every clock-to-output and tree latency grows from fast to slow (`make check-views`: partition 1,199 signal pins and 423 clock-to-output arcs, tile 839 and 273; the partition's Liberty also lists VDD and VSS as inputs) | own-checks-3 | met |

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
| `make tile-eco`, `make tile-eco1` | the repair rounds of the routed tile. `make tile-eco1` makes the first in flow variant `eco`: the partition's first-round abstract in place of the one that the tile was laid out against (`flow/scripts/tile_part_master.tcl`), flavor changes, larger drivers, repeaters, clock buffers on slow leaves and delay cells, a route of the signal nets within 10 um of the edits, an extraction and a last round of flavor changes. `make tile-eco` adds the second in variant `eco2` (the partition's last-round abstract, a far clock buffer fed from its leaf's driver, an SLVT capture register and trial sizing on failing setup paths, delay cells, a route of the edited nets) and its final stage and GDS. `signoff` and the own checks read its results (`TILE_FINAL_DIR` in `flow/flow.mk`). The templates `TILE_ECO_ROUND` and `PART_REPAIR_ROUND` make further rounds from a round's results |
| `make tile-views` | the tile's LEF and Liberty (slow, typical, fast) from the tile's last round, one session a corner, with early clock-to-output arcs |
| `make signoff` | both levels to GDS, `signoff run` on each, then `own-layout-checks` and `own-sim-checks` |
| `make own-layout-checks`, `make own-sim-checks` | the project's own checks (`doc/checks.rst`, `doc/testbench.rst`), each with a self-test on a bad input |
| `make model` | the Murphi models and their planted faults |
| `make cases` | regenerates `tests/cases/` |
| `make restamp` | gives each tracked file the modification time that `build/restamp.json` records for its content (`scripts/restamp.py`) and records new or changed files with their own, so that in a new checkout beside a kept `build/` the flow's date-based stage rules redo only the stages whose inputs changed in content |

`make signoff` has not yet been run to its end from a clean checkout. The mended RTL's layout was last built from the committed flow on an empty build folder in this order: the partition to its final stage (`make part-final`, part-route-3, 2 hours), then side by side the partition's first three rounds (`make part-eco3`, part-eco-17 to part-eco-19) and the tile to its final stage (`make tile-final`, tile-route-6, 1.5 hours), then the tile's first round (tile-eco-11) beside the partition's views and `signoff` run (part-signoff-5), the partition's fourth round, views and `signoff` runs (part-eco-20, part-signoff-6, part-signoff-7), then the tile's first round's final stage against the fourth partition round, the tile's second round (tile-eco-12, tile-eco-13, 20 minutes), its final stage and views, its `signoff` run (tile-signoff-2, 42 minutes) and the own checks (own-checks-3). An earlier build of the same RTL, whose folder was lost, is recorded in part-route-2, part-eco-12 to part-eco-16, part-signoff-4, tile-route-4, tile-route-5 and tile-eco-9 to tile-eco-10. The layout before the mend ran the partition from synthesis to its final stage (part-cts-2, part-route-1), its three repair rounds and views (part-eco-8 to part-eco-10), the tile's tree, route and two repair rounds (tile-cts-6, tile-eco-7, tile-eco-8), both `signoff` runs (part-signoff-3, tile-signoff-1), the tile's views and the own checks (own-checks-2). Flat timing joins each net that crosses a partition pin from both levels' SPEF (`scripts/spef_stitch.py`).

`build/` holds every generated file and is never committed.

## Open items

- Clock insertion and skew over both levels: at most 641.7 ps against 595 and a spread of 162.2 ps against 100 (own-checks-3). The late end is the partitions' `u_result/entries` registers, 133 ps after the earliest register of the same partition; the spine's flops lie at 499.9 to 580.8 ps and the SRAMs at 479.5 to 510.3 ps. Mending it needs a new partition tree and layout, which was not run. Before the mend: 625.2 and 149.6 ps (own-checks-2).
- Partition port budgets: the six shares are the first split from the read pipeline and the floorplan and were not set again against flat timing of both levels with extracted parasitics (`port_budgets` in `signoff/pending`). No run has taken each port group's spine-side and partition-side delays.
- SRAM clock offset: 8 of 32 SRAMs within 30 to 50 ps ahead of their registers, 24 at 50.7 to 61.4 ps (own-checks-3). The tree stage hangs them 40 ps ahead on placement estimates, and the offsets were not set again after the route and the rounds.
- Flat timing over both levels passes with little margin at FF: hold +0.8 ps from `cmd_data[159]` to `u_cmd/data_high[143]`, whose minimum input delay counts from the mean clock arrival of both levels; setup +11.7 ps (own-checks-3). Sign-off, which reads the partitions through their views, reads that path at +3.8 ps.
- The partitions' input pins carry no transition limit in their views. Before the mend the tile's first repair round held them to 320 ps as well and left 491 pins over it after its repeaters (tile-eco-7; the worst before repair 858.8 ps at `u_part_ne/bank_wr_addr[5]`); the second round left them out. Sign-off times the partitions' inputs against that transition through their views but holds no pin of a view to the limit.
- Five surviving mutants, each with its reason in `signoff/pending`: by reading the RTL, each changes only the timing of the ports, which the interface leaves open.
- `make signoff` has not been run from a clean checkout. Its chain took about 2 hours for the partition to its final stage, then 1.5 hours for the partition's first three rounds beside the tile's 1.5 hours to its final stage, 1.5 hours for the tile's first round, 20 minutes for its second, and the sign-off runs (15 to 23 minutes for the partition, about 45 minutes for the tile with drc), on 15 cores.
- The partition bench's run with the fixed 30-cycle value delay alone does not hang the RTL before the mend; in its model of the spine the hang needs the jittered delays of its 16 seeds. It models the partner engine as idle and the spine's command timing approximately (bench-rtl-3).
- The tile bench's three new cases run inside the lockstep run, because `signoff` takes at most 12 bench runs.

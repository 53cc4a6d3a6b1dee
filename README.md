# Helike-ATTN

Helike-ATTN is the decode-attention tile of a data-center inference accelerator. Four mirrored hardened partitions (`attn_part`, each one decode engine and four KV banks of two 256 x 64 SRAMs) sit around a spine in the top level (`attn_tile`) that holds the 16-bank crossbar, its arbiters, the page tracker, the fill distribution, the command distribution, the result packing and the register ring node. It is built for ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 5% OCV.

![routed tile after its fifth repair round, run tile-eco-5, whose wiring the last round (tile-eco-6) keeps (picture of the flow's final report): the four partition blocks under their M7 straps around the 64 um spine, the spine's wiring, margins and channel](runs/img/tile-eco-5.png)

**Status.** The design is **not finished**. The outline is now fixed at 53% utilization (partition core 128.790 x 206.010 um, die 130.950 x 208.170 um, aspect 1.600), and the partition is being laid out again on it: its clock tree is balanced by the flow's own hook (run part-cts-2), and its route ends with 0 router violations at 53.31% utilization, +2.9 ps of setup and hold misses of up to -5.7 ps at FF (run part-route-1); its repair round, views and sign-off are still to run. The tile is placed around it (run tile-place-5: 335.934 x 438.480 um, channels 11.862 um, +9.8 ps with ideal clocks); its tree is built (run tile-cts-5: the trunk reaches the partition pins at 296 ps and the spine's flops lie at 594.5 to 639.9 ps on placement estimates, over the 595 ps cap); its route, repair round and sign-off are still to run. Every layout figure in the table below that names a run other than part-cts-2 belongs to the layout on the earlier outline (partition core 126.684 x 202.770 um at 54.74%), whose flow is that of commit `fe7bd46`; on it both levels passed the machine's sign-off (partition: SIGNOFF PASS, 27 checks, run part-eco-7; tile: SIGNOFF PASS, 29 checks, run tile-eco-6), and the project's own checks over both levels missed three targets that `signoff` does not measure: clock insertion and skew over both levels (617.0 ps and 153.0 ps against 595 and 100 ps), the SRAM clock offset (24 of 32 SRAMs 51 to 58 ps ahead of their registers against 30 to 50 ps) and flat hold at the fill and command input ports (-18.6 ps at FF). Those databases are not kept; `make signoff` now builds the fixed outline.

The RTL of both levels is complete at full size with `LANES` = 4 and passes its testbench, coverage and mutant checks, and it is frozen at commit `26d6cb0`: the routed runs of both levels called for no change of its logic, and a later change needs a reason from a report, a review or a failing test. The one change since (`050e328`) starts the RTL's simulation checks only after a reset of at least 8 cycles, because the tile's gate-level simulation of tile-eco-4 failed from a random start on a reset pulse that the reset pipeline's own random state had put out. On the earlier outline the partition had five ECO rounds on its routed database and the tile six repair rounds on its own (runs part-eco-1 to part-eco-7 and tile-eco-1 to tile-eco-6, flow of commit `fe7bd46`). What they learned now stands in the flow's own stages: the partition's grid has the M5 straps every 2.7 um that its third round built again, the tile's grid the M7 straps over the partitions that its second round added, and the partition's tree is balanced when it is built (`flow/scripts/part_clock_balance.tcl`), which on the same placement took the setup miss after the tree stage from -23.9 ps to -3.2 ps and the hold buffers from 8,346 to 5,378 (part-cts-2). One repair round at each level follows the route (`make part-eco`, `make tile-eco`); further rounds are added only for what the routed results call for. Figures below come from the RTL of commit `26d6cb0` (with the checks of `050e328` where named); those of the earlier outline from the partition flow of commit `db400ff` with its ECO rounds as in commit `dcc8413`, the tile flow of commit `b35925f` with its repair stage as in commit `41acdd6` and the own checks of commit `153a079`; those of part-cts-2 and part-route-1 from the flow of commit `6350abd` and those of tile-place-5 from `f75bc3a`. Each run has a record in `runs/`.

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Sign-off, partition | whole `signoff` run, SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, on the fifth ECO round (third round: SIGNOFF OPEN, electrical and clocks open) | part-eco-7 | met |
| Sign-off, tile | whole `signoff` run, SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, levels among them, with the partition's fifth round (tile-eco-5: SIGNOFF OPEN, levels open) | tile-eco-6 | met |
| Token rate | 64 / LANES cycles a token per engine | 16.00 cycles at LANES = 4 (token_cycles x lanes = 64) | part-signoff-1 | met |
| Testbench on RTL | every run passes | 12 of 12 runs in 27.7 s, `signoff` bench 16 of 16 | bench check at `df50373` | met |
| Coverage | 90% of lines and branches | 99.87% of lines, 99.87% of branches (tile); 100% and 100% (partition) | `signoff --only coverage` at `f6df3a0`, part-signoff-1 | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 29 of 30, 17 of 20; partition 93% and 95%; six survivors listed in `signoff/pending`, each changing only the timing of the ports | `signoff --only mutants` at `f6df3a0`, part-eco-7, tile-eco-6 | met, survivors open |
| Constraints before layout | `signoff --early` with nothing failing | SIGNOFF PARTIAL, nothing failing, both levels | `make ci` at `3da8a1a` | met |
| Floorplan and scan targets | `scripts/check_floorplan.py` | FLOORPLAN PASS, 9,987 scan flops on 4 chains | `make ci` | met |
| Partition setup and hold | 0 ps at SS and FF, 5% OCV | setup +12.3 ps at SS, hold +0.3 ps at FF, both modes, after the fifth ECO round (third round: +12.2 ps and +3.2 ps; part-signoff-2: -6.9 ps on 3 endpoints and -8.1 ps on one scan hop) | part-eco-7 | met |
| Partition clock slew | 60 ps | 56.3 ps at TT after the fifth ECO round, whose clock buffers took the far pins of two slow leaves (third round: 69.9 ps on 10 u_result flop clock pins; part-signoff-2: 64.9 ps on 17) | part-eco-7 | met |
| Partition slew, ports and gate-level simulation | 320 ps; sign-off | no pin over the limit at SS, TT or FF after the fifth round's four repeaters on the u_result select (worst 282.5 ps at TT; third round: 7 loads at up to 323.1 ps at FF); every port buffered; gatesim passes on the final netlist | part-eco-7 | met |
| Partition DRC, LVS, routing, antennas | sign-off | the deck passes; metal and vias traced to the cell pins; 0 router violations after the fifth round's route of its edited nets (4 iterations) | part-eco-7 | met |
| Placed timing, tile | WNS -47 ps or better at SS, func | +3.5 ps (ideal clock) against the ECO's partition views | tile-route-3 | met |
| Tile route | no violation | global route overflow 234 after ten iterations, at the spine's east edge beside the channel; detailed route 0 violations after 9 iterations; the repair rounds' routes end with 0 violations (full reroutes with overflow 105 and 99, then a route of the nets within 10 um of the third round's edits); `signoff` routing: 0 opens, shorts or rule violations | tile-route-3, tile-eco-1 to tile-eco-3 | met |
| Tile DRC, LVS, equivalence, gate-level simulation | sign-off | no marker outside the 18 stock classes in 300 of 1,496 windows; metal and vias traced to the pins; 267 outputs and 11,493 registers equivalent with `scan_en` = 0; gatesim 24 of 24 | tile-eco-6 | met |
| Partition abstract at the tile | the LEF that the tile was routed against (`signoff` macros) | the third partition round's abstract, which obstructs 86 nm more at the south edge and 45 nm more at the north edge than the first round's, replaces it in the tile database, and 24 tile nets within 0.1 um of the larger obstructions are routed again (tile-eco-5); the fifth round's LEF is the same file; macros 7 of 7 | tile-eco-6 | met |
| Tile setup and hold | 0 ps at SS and FF, 5% OCV | setup +11.3 ps, hold +3.8 ps, every item of both modes at SS, TT and FF passes, against the fifth partition round's views (the same with the third round's in tile-eco-5; hold read -23.4 ps against them before the fourth repair round; tile-route-3: -65.7 ps on 173 endpoints and -23.6 ps on 373) | tile-eco-6 | met |
| Tile pin slew and ports | 320 ps; a buffer at every port | no pin over the limit at SS, TT or FF (worst 300.5 ps at SS; tile-eco-1: 74 pins at SS, tile-eco-2: 4); every port buffered. The partitions' input pins carry no limit in their views, and 318 of them on 190 nets stay over 320 ps at SS (worst 695.2 ps at `u_part_nw/eng_cmd_data[232]`, tile-eco-5); a variant of the fifth round with repeaters on them (`eco5b`) left one short and 239 pins over, and is not used | tile-eco-6 | met for the tile's pins |
| `LANES` | nearest 26,000 cells a partition | 4: 44,875 cells, against 60,609 at 8 | part-cts-1 | set |
| Partition cells | about 26,000 (plan), size bar 78,000 | 44,867 after synthesis, 54,857 placed | part-signoff-1 | within the bar, over the plan |
| Spine cells | about 16,000 (plan), size bar 48,000 | 42,755 by the size count (49,187 with buffers) | tile-place-2 | within the bar, over the plan |
| Partition utilization | 53%, aspect about 1.6 | outline fixed at RTL freeze from the routed area of part-eco-7 (14,061.6 um2 of cells and macros, 54.74% of its core): core 128.790 x 206.010 um (aspect 1.600), die 130.950 x 208.170 um; routed on it at **53.31%** (`scripts/part_outline_check.py` PASS) before the repair round | part-eco-7, part-route-1 | met by the flow's routed stage; the repair round's figure open |
| Tile die | channels of at most 12 um | on the fixed outline 335.934 x 438.480 um with a 63.738 um spine and 11.862 um channels, placed (`scripts/channels.py` PASS on the placed tile); on the earlier outline 331.722 x 432.000 um and 11.838 um, `make check-channels` PASS on the final tile (tile-eco-6) | tile-place-5, tile-eco-6 | met at placement; the routed tile open |
| Scan shift | every chain shifts | the partition's 4 chains on its fifth ECO round and the tile's 6 chains (4 through the four partitions, 2 of the spine) on tile-eco-6, 0 wrong bits (`make scan-shift-part`, `make scan-shift-tile`, two-state, untimed) | part-eco-7, tile-eco-6 | met |
| Read latency | identical for all banks, at most 10 cycles | 10 cycles for every engine and bank in simulation (`make read-latency`); 10 stages to the key and value lanes on tile-eco-6 with the fifth partition round (`make check-latency`; SRAM stages estimates) | own checks on tile-eco-6 | met |
| Clock insertion and skew | 595 ps, 100 ps over both levels | 464.0 to 617.0 ps at SS over both levels (spine flops 565.1 to 617.0, partition flops 482.7 to 599.1, SRAMs 464.0 to 504.0), spread 153.0 ps (`make check-clocks`, nets across partition pins joined; tile-eco-5: 617.0 and 153.1 ps); the tile's own `signoff` clocks check passes (port skew 17.4 ps at SS, clock slew 48.3 ps at TT); on the fixed outline the partition's registers lie within 280.6 to 336.2 ps and its macros at 256.7 to 275.5 ps after its balanced tree (part-cts-2, placement estimates at SS; 239 to 328 ps and 247 to 264 ps in part-cts-1), the tile not yet built | tile-eco-6, part-cts-2 | missed on the earlier outline, open on the fixed one |
| SRAM clock offset | 30 to 50 ps ahead of the bank registers | over both levels, 8 of 32 SRAMs within (44.3 and 44.8 ps) and 24 at 51.1 to 58.2 ps ahead (`make check-clocks`); set inside the partition, unchanged by the tile; on the fixed outline the macros are hung 33 to 46 ps ahead of their source registers' mean after the partition's tree (part-cts-2, placement estimates), not yet measured over both levels | tile-eco-6, part-cts-2 | missed on the earlier outline, open on the fixed one |
| SLVT share | at most 35% of cells | 22.1% partition, 25.6% spine, 22.9% of the whole tile on the final netlists (`make check-slvt`) | part-eco-7, tile-eco-6 | met |
| Static IR drop | 2.5% per rail (2.0% tile, 0.5% partition) | tile 1.68% VDD, 1.50% VSS with M7 straps every 2.7 um over the partitions and 63 bumps a rail at 50 um (tile-route-3: 2.63% and 2.09%); partition 0.29% VDD, 0.32% VSS with M5 straps every 2.7 um (part-signoff-2: 0.71% and 0.62%), with SRAMs at 5.0 mW each (estimate, abstract SRAM model); 1.978% VDD and 1.816% VSS through both levels (`make check-ir-share`) | tile-eco-6, part-eco-7 | met |
| Power | reported | tile 264.1 mW at TT in the workload, 231.2 mW of it in the four partitions at 57.8 mW each (estimate: SRAMs from Liberty and the limits) | tile-eco-6, part-eco-7 | reported |
| Hand-off views | a LEF and a Liberty a corner, each written in a session of its own | both levels' LEF and slow, typical and fast Liberty share their signal pins, and every clock-to-output and tree latency grows from fast to slow (`make check-views`; the partition's Liberty also lists VDD and VSS as inputs) | part-eco-7, tile-eco-6 | met |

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

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, checks that the generated cases and file lists are current, runs `signoff` on the RTL (lock, design, bench, coverage and mutants), takes the partition through global placement, writes its views from that database, synthesizes the tile beside it, runs `signoff --early` on the placed partition and on the synthesized tile against those views, and holds the placed partition to the floorplan and scan targets with `scripts/check_floorplan.py`. `.ci/run` runs it as `make -j3 ci` with 7 threads a job, so that the RTL checks of `signoff` (12 minutes) run beside the partition's flow. It passed from a clean clone of commit `b013225` with an empty HOME in 18.6 minutes with the machine otherwise idle, from `3404725` in 21.7 minutes at a lower priority beside the partition's repair round on 8 threads, from `6350abd` in 20.8 minutes beside the partition's route, from `3029ea2` in 28.0 minutes with the machine otherwise idle (the partition's global placement 7 minutes, its views 4.5 minutes, the two early runs 3.5 minutes after them), from `5be5abb` in 23.2 minutes beside the own flat timing checks, and from `3da8a1a` in 21.7 minutes at a lower priority beside a partition ECO round, against 34 minutes from `e0733ea` when the partition was still placed in detail and the tile synthesized after its views. The aim is 20 minutes.

| Command | Result |
|---|---|
| `make ci` | the landing checks above |
| `make part-place`, `make tile-place` | placement of each level under `build/flow/` |
| `make part-cts`, `make part-route`, `make part-final` | the partition's later stages and its GDS; the tree stage's hook balances the register groups and hangs each macro clock 40 ps ahead of its registers |
| `make part-eco`, `make part-abstract`, `make part-views` | the repair round on the routed partition in flow variant `eco` (netlist edits; a reroute of every signal net; an extraction; threshold-voltage changes on the routed database), and from it the LEF and Liberty that the tile's repair round, its GDS, the tile's sign-off and the own checks read (one session a corner, then `flow/scripts/part_view_min.tcl` adds each output's early clock-to-output in a session of the same corner); the tile's earlier stages read the same views of the partition's own final stage (`base`) |
| `make tile-cts`, `make tile-route`, `make tile-final` | the tile's later stages from its placed database |
| `make tile-eco` | the repair round of the routed tile in flow variant `eco`: the partition abstract of `make part-views` in place of the one that the tile was laid out against (`flow/scripts/tile_part_master.tcl`), flavor changes, larger drivers, repeaters and delay cells, a route of every net, an extraction and a last round of flavor changes; `signoff` and the own checks read its results (`TILE_FINAL_DIR` in `flow/flow.mk`). The template `TILE_ECO_ROUND` (and `PART_REPAIR_ROUND` for the partition) makes further rounds from a round's results |
| `make tile-views` | the tile's LEF and Liberty (slow, typical, fast) from the tile's last round, one session a corner, with early clock-to-output arcs |
| `make signoff` | both levels to GDS, `signoff run` on each, then `own-layout-checks` and `own-sim-checks` |
| `make own-layout-checks`, `make own-sim-checks` | the project's own checks (`doc/checks.rst`, `doc/testbench.rst`), each with a self-test on a bad input |
| `make model` | the Murphi models and their planted faults |
| `make cases` | regenerates `tests/cases/` |
| `make restamp` | gives each tracked file the modification time that `build/restamp.json` records for its content (`scripts/restamp.py`) and records new or changed files with their own, so that in a new checkout beside a kept `build/` the flow's date-based stage rules redo only the stages whose inputs changed in content |

`make signoff` has not yet been run to its end from a clean checkout. On the fixed outline the partition was built from synthesis to its clock tree by `make part-place` and `make part-cts` from the committed files (part-cts-2). On the earlier outline the tile was run stage by stage and its repair rounds and the partition's ECO rounds each from the previous round's results; the own checks were run on tile-eco-6 with the fifth partition round: the latency, the SLVT share, the channels, the partition outline (54.74%, within the check's band), the IR share and the views passed, and the clock report (insertion 617.0 ps, spread 153.0 ps) and flat timing (hold -18.6 ps at FF at the fill and command input ports, setup +12.4 ps) failed. Flat timing joins each net that crosses a partition pin from both levels' SPEF (`scripts/spef_stitch.py`). The own simulation checks (`make own-sim-checks`: the scan shift of 4 and 6 chains with 0 wrong bits, the reset x-check on the synthesized and final netlists, the read latency) passed on the same results, each with its self-test.

`build/` holds every generated file and is never committed.

## Open items

- The layout on the fixed outline is not finished: the partition is routed (part-route-1) and the tile has its clock tree (tile-cts-5); the partition's repair round, views and whole `signoff` run, the tile's route and repair round, the tile's `signoff` run and the own layout and simulation checks on it are still to run. Until then no level of the current flow is signed off. The earlier outline's results (both levels SIGNOFF PASS, the own checks' three misses) stand in their records.
- Clock insertion and skew over both levels (617.0 ps and 153.0 ps against 595 and 100 ps on the earlier outline) and the SRAM clock offset (24 of 32 SRAMs 51.1 to 58.2 ps ahead against 30 to 50 ps). On the fixed outline the partition's registers lie within 280.6 to 336.2 ps (5% to 95% within 25 ps) and its macros at 256.7 to 275.5 ps after the tree, on placement estimates; over both levels this needs the tile's spine to be balanced to the partitions' registers, whose insertion the tile reads from the partition's views, and a faster tile trunk: on the earlier outline it brought the clock to the partition pins in 325 ps at SS before any delay stage, on placement estimates, against the plan's 230 ps (`doc/floorplan.rst`, Clock tree). The 336 ps end of the partition's range is one group of 8 registers spread over 44 um. On the fixed outline's placed tile the trunk reaches the partition pins at 296 ps and, with the partition's insertion of 319.9 ps from its view, the spine's flops lie at 594.5 to 639.9 ps (tile-cts-5, estimates): the trunk or the partition's balance target has to come down.
- Flat timing over both levels on the earlier outline: hold at the fill and command input ports (-18.6 ps at FF on 474 endpoints) against the register nearest the mean clock arrival of both levels, which in a flat session is a partition register clocked about 80 ps before the fill registers, and one shift-mode hold path at -2.9 ps. Setup passed (+12.4 ps at SS). Sign-off, which reads the partitions through their views, passed every port of the tile.
- The partitions' input pins carry no transition limit in their views, and on the earlier outline the tile drove 318 of them on 190 nets over 320 ps at SS (worst 695.2 ps at `u_part_nw/eng_cmd_data[232]`, a net that one buffer drives to all four partitions); they need a repeater for each partition. Sign-off times the partitions' inputs against that transition through their views but holds no pin of a view to the limit.
- The tile's hand-off views of the earlier outline (tile-eco-6) are not kept; `make tile-views` makes them again from the tile's repair round.
- Six surviving mutants, each with its reason in `signoff/pending`: by reading the RTL, each changes only the timing of the ports, which the interface leaves open.
- `make signoff` has not been run from a clean checkout. `.ci/run` took 18.6 minutes from a clean clone of `b013225` on an idle machine, within the aim of 20, 21.7 minutes from `3404725` beside the partition's repair round, 20.8 minutes from `6350abd` beside the partition's route, 21.7 minutes from `3da8a1a` beside one layout run, 45 minutes from `b42482f` beside the tile's whole sign-off run and the own checks, 23.2 minutes from `5be5abb` beside the own flat checks and 28.0 minutes from `3029ea2` on an idle machine, against an aim of 20. The partition's early run could start beside the view sessions, which it does not read.

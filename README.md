# Helike-ATTN

Helike-ATTN is the decode-attention tile of a data-center inference accelerator. Four mirrored hardened partitions (`attn_part`, each one decode engine and four KV banks of two 256 x 64 SRAMs) sit around a spine in the top level (`attn_tile`) that holds the 16-bank crossbar, its arbiters, the page tracker, the fill distribution, the command distribution, the result packing and the register ring node. It is built for ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 5% OCV.

![the routed tile of tile-eco-8 (flow/scripts/tile_layout_image.tcl): the four partition blocks around the 64 um spine and the tile's routed clock, from the pin at the south-west corner along the south margin and up the spine](runs/img/tile-eco-8-clock.png)

**Status.** The design is **not finished**: both levels are laid out to GDS on the fixed outline (partition core 128.790 x 206.010 um, die 130.950 x 208.170 um, aspect 1.600; tile die 335.934 x 438.480 um, 11.862 um channels, 63.738 um spine) and were run through the whole `signoff`, and neither is signed off. The partition (run part-signoff-3, on its third repair round part-eco-10) fails one check, clocks: 16 `u_result` clock pins at 64.9 ps at TT against 60 ps; the other 26 checks pass, among them slack (setup +10.5 ps, hold +3.6 ps), IR (0.26%), DRC, LVS and gate-level simulation. The tile (run tile-signoff-1, on its second repair round tile-eco-8 with that partition) fails three checks: hold by 0.955 ps at FF on one endpoint (a partition output into a spine register), clock slew (87.2 ps at TT on 3 clock pins against 60) and levels (the partition is not signed off); setup passes at +10.4 ps, and 26 checks pass, among them IR (1.61% VDD, 1.47% VSS), DRC, LVS, equivalence and gate-level simulation. The project's own checks over both levels (run own-checks-2) pass latency (10 stages), SLVT share (21.9%), partition outline (53.36%), channels and views, and miss flat hold (-3.5 ps at FF on 3 command-port endpoints), clock insertion and skew (625.2 ps and 149.6 ps against 595 and 100) and the SRAM offset (12 of 32 within 30 to 50 ps). On the earlier outline (partition core 126.684 x 202.770 um at 54.74%, flow of commit `fe7bd46`) both levels had passed the machine's sign-off (part-eco-7, tile-eco-6); those databases are not kept. Figures of the fixed outline come from the flow of commits `0ed0838` (tile tree) to `7d12e14` (last repair round) and the own checks of `9781614`; those of part-cts-2 and part-route-1 from `6350abd`, of tile-place-5 from `f75bc3a`.

The RTL of both levels is complete at full size with `LANES` = 4 and passes its testbench, coverage and mutant checks, and it is frozen at commit `26d6cb0`: the routed runs of both levels called for no change of its logic, and a later change needs a reason from a report, a review or a failing test. The one change since (`050e328`) starts the RTL's simulation checks only after a reset of at least 8 cycles, because the tile's gate-level simulation of tile-eco-4 failed from a random start on a reset pulse that the reset pipeline's own random state had put out. On the earlier outline the partition had five ECO rounds on its routed database and the tile six repair rounds on its own (runs part-eco-1 to part-eco-7 and tile-eco-1 to tile-eco-6, flow of commit `fe7bd46`). What they learned now stands in the flow's own stages: the partition's grid has the M5 straps every 2.7 um that its third round built again, the tile's grid the M7 straps over the partitions that its second round added, and the partition's tree is balanced when it is built (`flow/scripts/part_clock_balance.tcl`), which on the same placement took the setup miss after the tree stage from -23.9 ps to -3.2 ps and the hold buffers from 8,346 to 5,378 (part-cts-2). One repair round at each level follows the route (`make part-eco`, `make tile-eco`); further rounds are added only for what the routed results call for. Figures below come from the RTL of commit `26d6cb0` (with the checks of `050e328` where named); those of the earlier outline from the partition flow of commit `db400ff` with its ECO rounds as in commit `dcc8413`, the tile flow of commit `b35925f` with its repair stage as in commit `41acdd6` and the own checks of commit `153a079`; those of part-cts-2 and part-route-1 from the flow of commit `6350abd` and those of tile-place-5 from `f75bc3a`. Each run has a record in `runs/`.

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Sign-off, partition | whole `signoff` run, SIGNOFF PASS | SIGNOFF FAIL on the fixed outline: 26 checks passed, clocks failed (slew 64.856 ps at TT on 16 of 9,987 clock pins, `u_result/entries[1012]`, at most 60); on the earlier outline SIGNOFF PASS, 27 checks (part-eco-7) | part-signoff-3 | missed (clock slew), pending |
| Sign-off, tile | whole `signoff` run, SIGNOFF PASS | SIGNOFF FAIL on the fixed outline: 26 checks passed; slack (hold -0.955 ps at FF on 1 endpoint), clocks (slew 87.189 ps at TT on 3 pins) and levels (the partition's FAIL) failed; on the earlier outline SIGNOFF PASS, 29 checks (tile-eco-6) | tile-signoff-1 | missed, pending |
| Token rate | 64 / LANES cycles a token per engine | 16.00 cycles at LANES = 4 (token_cycles x lanes = 64) | part-signoff-1 | met |
| Testbench on RTL | every run passes | 12 of 12 runs in 27.7 s, `signoff` bench 16 of 16 | bench check at `df50373` | met |
| Coverage | 90% of lines and branches | 99.87% of lines, 99.87% of branches (tile); 100% and 100% (partition) | `signoff --only coverage` at `f6df3a0`, part-signoff-1 | met |
| Mutants | 85% of 30, 70% of 20 in control | tile 29 of 30, 17 of 20; partition 93% and 95%; six survivors listed in `signoff/pending`, each changing only the timing of the ports | `signoff --only mutants` at `f6df3a0`, part-eco-7, tile-eco-6 | met, survivors open |
| Constraints before layout | `signoff --early` with nothing failing | SIGNOFF PARTIAL, nothing failing, both levels | `make ci` at `3da8a1a` | met |
| Floorplan and scan targets | `scripts/check_floorplan.py` | FLOORPLAN PASS, 9,987 scan flops on 4 chains | `make ci` | met |
| Partition setup and hold | 0 ps at SS and FF, 5% OCV | setup +10.5 ps at SS, hold +3.6 ps at FF, both modes, after the third repair round (first round: hold -16.5 ps at FF after its route of every net, part-eco-8; second: -13.0 ps, part-eco-9) | part-signoff-3 | met |
| Partition clock slew | 60 ps | 64.9 ps at TT on 16 `u_result` clock pins (67.3 ps at SS in an own session) after the second round's clock buffers, which its edit had estimated below 58 ps at SS; a fourth round with the limit at 50 ps at SS stopped in its route on DRT-1231 (part-eco-11) (earlier outline: 56.3 ps, part-eco-7) | part-signoff-3 | missed |
| Partition slew, ports and gate-level simulation | 320 ps; sign-off | electrical 13 of 13 (no pin over the limit at any corner; the second round's six repeaters on the u_result select), every port buffered; gatesim 24 of 24 on the final netlist | part-signoff-3 | met |
| Partition DRC, LVS, routing, antennas | sign-off | the deck's 258 rules on 59 of 294 windows with no judged marker (33,636 in 15 stock classes); metal and vias traced to the cell pins; routing 6 of 6; 0 router violations after each round (7, 4 and 2 iterations) | part-signoff-3, part-eco-8 to part-eco-10 | met |
| Placed timing, tile | WNS -47 ps or better at SS, func | +9.8 ps (ideal clock) against the partition's base views | tile-place-5 | met |
| Tile route | no violation | global route overflow 0 on every layer; detailed route 0 violations after 8 iterations; the repair rounds' routes 0 after 9 and 9 iterations (every net, then the nets within 10 um of the edits); `signoff` routing 6 of 6 | tile-eco-7, tile-eco-8, tile-signoff-1 | met |
| Tile DRC, LVS, equivalence, gate-level simulation | sign-off | the deck's 258 rules on 300 of 1,496 windows with no judged marker (281,175 in 17 stock classes); 0 shorts, 0 of 59,628 nets open (metal and vias traced to the pins); 267 outputs and 11,493 registers equivalent with `scan_en` = 0; gatesim 24 of 24 | tile-signoff-1 | met |
| Partition abstract at the tile | the LEF that the tile was routed against (`signoff` macros) | the first repair round's abstract replaced the base one in the tile database (12 of 12 obstructions smaller, no tile wire near them); the third round's abstract is the same file (`cmp`); macros 7 of 7 | tile-eco-7, tile-eco-8, tile-signoff-1 | met |
| Tile setup and hold | 0 ps at SS and FF, 5% OCV | hold -0.955 ps at FF in func and shift on 1 of 26,280 endpoints (`u_part_se/bank_rd_data[207]` to `u_xbar/u_south/bank_data[463]`); setup and every other item pass (the round's own extraction: setup +10.5 ps); the first round left -13.5 ps after its route of every net (tile-eco-7) | tile-signoff-1 | missed by 1 ps, pending |
| Tile pin slew and ports | 320 ps; a buffer at every port | electrical 13 of 13: no tile pin over the limit; every port buffered. The first round held the partitions' input pins to 320 ps as well and left 491 pins over it (partition input pins among them; tile-eco-7); their views carry no limit and sign-off does not hold them to it | tile-signoff-1, tile-eco-7 | met for the tile's pins |
| `LANES` | nearest 26,000 cells a partition | 4: 44,875 cells, against 60,609 at 8 | part-cts-1 | set |
| Partition cells | about 26,000 (plan), size bar 78,000 | 44,867 after synthesis, 54,857 placed | part-signoff-1 | within the bar, over the plan |
| Spine cells | about 16,000 (plan), size bar 48,000 | 42,755 by the size count (49,187 with buffers) | tile-place-2 | within the bar, over the plan |
| Partition utilization | 53%, aspect about 1.6 | outline fixed at RTL freeze from the routed area of part-eco-7: core 128.790 x 206.010 um (aspect 1.600), die 130.950 x 208.170 um; routed **53.31%** (part-route-1) and **53.36%** after the third repair round (`scripts/part_outline_check.py` PASS: 60,923 cells, 8 macros) | part-route-1, own-checks-2 | met |
| Tile die | channels of at most 12 um | 335.934 x 438.480 um with a 63.738 um spine, 11.862 um channels and margins of 5.094 to 5.184 um on the final tile (`make check-channels` PASS) | own-checks-2 | met |
| Scan shift | every chain shifts | the partition's 4 chains (2,496 to 2,497 flops) and the tile's 6 chains (4 of 9,984 to 9,988 flops through the four partitions, 11,319 and 174 in the spine) on the final netlists of part-eco-10 and tile-eco-8, 0 wrong bits (`make scan-shift`, two-state, untimed) | own-checks-2 | met |
| Read latency | identical for all banks, at most 10 cycles | 10 cycles for every engine and bank in simulation, 32,768 reads, slowest 11 with contention or a busy lane (`make read-latency`); 10 stages to the key and the value lanes in timing on the final netlists (`make check-latency`, SRAM stages estimates) | own-checks-2 | met |
| Clock insertion and skew | 595 ps, 100 ps over both levels | 475.7 to 625.2 ps at SS over both levels (spine flops 515.8 to 575.9, partition flops 506.9 to 625.2 with `u_result/entries[550]` latest, SRAMs 475.7 to 517.8), spread 149.6 ps (`make check-clocks`); the spine is inside the cap since the balance reads the partition's mean insertion (tile-cts-6); earlier outline 617.0 and 153.0 ps (tile-eco-6) | own-checks-2 | missed, pending |
| SRAM clock offset | 30 to 50 ps ahead of the bank registers | 12 of 32 within (37.9, 43.5 and 43.6 ps), 20 at 56.3 to 63.8 ps ahead, the same pattern in each partition (`make check-clocks`); earlier outline 8 of 32 within | own-checks-2 | missed, pending |
| SLVT share | at most 35% of cells | 20.9% partition, 26.1% spine, 21.9% of the whole tile on the final netlists (`make check-slvt`) | own-checks-2 | met |
| Static IR drop | 2.5% per rail (2.0% tile, 0.5% partition) | tile 1.61% VDD, 1.47% VSS with 63 bumps a rail; partition 0.255% VDD, 0.219% VSS, with SRAMs at the limits' power (estimate, abstract SRAM model); 1.861% VDD and 1.690% VSS through both levels (`make check-ir-share`) | tile-signoff-1, part-signoff-3 | met |
| Power | reported | tile 267.4 mW at TT in the workload; partition alone 58.64 mW, 39.87 mW of it in its SRAMs (estimate: SRAMs from Liberty and the limits' 2.0 mW) | tile-signoff-1, part-signoff-3 | reported |
| Hand-off views | a LEF and a Liberty a corner, each written in a session of its own | both levels' LEF and slow, typical and fast Liberty share their signal pins, and every clock-to-output and tree latency grows from fast to slow (`make check-views`: partition 1,197 signal pins and 422 clock-to-output arcs, tile 839 and 273; the partition's Liberty also lists VDD and VSS as inputs) | own-checks-2 | met |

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

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, checks that the generated cases and file lists are current, runs `signoff` on the RTL (lock, design, bench, coverage and mutants), takes the partition through global placement, writes its views from that database, synthesizes the tile beside it, runs `signoff --early` on the placed partition and on the synthesized tile against those views, and holds the placed partition to the floorplan and scan targets with `scripts/check_floorplan.py`. `.ci/run` runs it as `make -j3 ci` with 7 threads a job, so that the RTL checks of `signoff` (12 minutes) run beside the partition's flow. It passed from a clean clone of commit `99d92f4` with an empty HOME in 18.3 minutes with the machine otherwise idle, from `c97c4c2` in 17.4 minutes, from `9781614` in 26.3 minutes at a lower priority beside the tile's sign-off run and a partition repair round, from `b013225` in 18.6 minutes with the machine otherwise idle, from `3404725` in 21.7 minutes at a lower priority beside the partition's repair round on 8 threads, from `6350abd` in 20.8 minutes beside the partition's route, from `3029ea2` in 28.0 minutes with the machine otherwise idle (the partition's global placement 7 minutes, its views 4.5 minutes, the two early runs 3.5 minutes after them), from `5be5abb` in 23.2 minutes beside the own flat timing checks, and from `3da8a1a` in 21.7 minutes at a lower priority beside a partition ECO round, against 34 minutes from `e0733ea` when the partition was still placed in detail and the tile synthesized after its views. The aim is 20 minutes.

| Command | Result |
|---|---|
| `make ci` | the landing checks above |
| `make part-place`, `make tile-place` | placement of each level under `build/flow/` |
| `make part-cts`, `make part-route`, `make part-final` | the partition's later stages and its GDS; the tree stage's hook balances the register groups and hangs each macro clock 40 ps ahead of its registers |
| `make part-eco`, `make part-eco2`, `make part-eco3`, `make part-abstract`, `make part-views` | the repair round on the routed partition in flow variant `eco`, then two more rounds (`eco2`, `eco3`: the tile's repair script with delay cells, repeaters and clock buffers, and a route of the edited nets only; `make part-views` makes them first) (netlist edits; a reroute of every signal net; an extraction; threshold-voltage changes on the routed database), and from it the LEF and Liberty that the tile's repair round, its GDS, the tile's sign-off and the own checks read (one session a corner, then `flow/scripts/part_view_min.tcl` adds each output's early clock-to-output in a session of the same corner); the tile's earlier stages read the same views of the partition's own final stage (`base`) |
| `make tile-cts`, `make tile-route`, `make tile-final` | the tile's later stages from its placed database |
| `make tile-eco1`, `make tile-eco` | the repair rounds of the routed tile; the first (`make tile-eco1`) in flow variant `eco`: the partition abstract of `make part-views` in place of the one that the tile was laid out against (`flow/scripts/tile_part_master.tcl`), flavor changes, larger drivers, repeaters and delay cells, a route of every net, an extraction and a last round of flavor changes; the second (`eco2`) against the partition's last round, with a route of the nets within 10 um of its edits; `signoff` and the own checks read its results (`TILE_FINAL_DIR` in `flow/flow.mk`). The template `TILE_ECO_ROUND` (and `PART_REPAIR_ROUND` for the partition) makes further rounds from a round's results |
| `make tile-views` | the tile's LEF and Liberty (slow, typical, fast) from the tile's last round, one session a corner, with early clock-to-output arcs |
| `make signoff` | both levels to GDS, `signoff run` on each, then `own-layout-checks` and `own-sim-checks` |
| `make own-layout-checks`, `make own-sim-checks` | the project's own checks (`doc/checks.rst`, `doc/testbench.rst`), each with a self-test on a bad input |
| `make model` | the Murphi models and their planted faults |
| `make cases` | regenerates `tests/cases/` |
| `make restamp` | gives each tracked file the modification time that `build/restamp.json` records for its content (`scripts/restamp.py`) and records new or changed files with their own, so that in a new checkout beside a kept `build/` the flow's date-based stage rules redo only the stages whose inputs changed in content |

`make signoff` has not yet been run to its end from a clean checkout. On the fixed outline every stage of both levels was run from the committed flow in this order: the partition from synthesis to its final stage (part-cts-2, part-route-1), its three repair rounds and views (`make part-eco`, `make part-eco2`, `make part-views`: part-eco-8 to part-eco-10), the tile's tree, route and first repair round against the first round's views (`make tile-final`, `make tile-eco1`: tile-cts-6, tile-eco-7), its second round against the third partition round (`make tile-eco`: tile-eco-8), both `signoff` runs (part-signoff-3, tile-signoff-1), the tile's views and the own checks (own-checks-2). As the flow defines, the tile's stages up to its route read the partition's base views and its first round the views of the partition's first round. Flat timing joins each net that crosses a partition pin from both levels' SPEF (`scripts/spef_stitch.py`). The own simulation checks (`make own-sim-checks`: the scan shift of 4 and 6 chains with 0 wrong bits, the reset x-check on the synthesized and final netlists, the read latency) passed on the final netlists, each with its self-test.

`build/` holds every generated file and is never committed.

## Open items

- Neither level of the fixed outline is signed off. The partition fails clocks: 16 `u_result` clock pins at 64.9 ps at TT against 60 (part-signoff-3). Its second repair round put clock buffers on those leaves against 58 ps at SS on the edit's estimate, and the routed wires came out about 9 ps slower; a fourth round with the limit at 50 ps at SS stopped in its route on DRT-1231 at a register input without an access point (part-eco-11), and needs that pin's net routed again as well. The tile fails slack (hold -0.955 ps at FF on one partition output into `u_xbar/u_south/bank_data[463]`), clocks (3 clock pins at 87.2 ps at TT, `u_bank_write/bank_wr_data_n[800]`, not traced) and levels (the partition's FAIL) (tile-signoff-1). Each stands in `signoff/pending`.
- Clock insertion and skew over both levels: at most 625.2 ps against 595 and a spread of 149.6 ps against 100 (own-checks-2). The spine's flops now lie at 515.8 to 575.9 ps, since the balance reads the partition's mean insertion (269.0 ps from its view; it had read the latest path, 319.9 ps, and set the spine 39 ps late, tile-cts-6). The late end is the partition's `u_result` entries (up to 372 ps inside the partition at SS, against a register mean of 281 ps), whose leaves carry the repair rounds' clock buffers; the early end is the SRAMs (475.7 ps), which the plan puts 30 to 50 ps ahead. The tile trunk still reaches the partition pins at 296 ps on estimates, against the plan's 230.
- SRAM clock offset: 12 of 32 SRAMs within 30 to 50 ps ahead of their registers, 20 at 56.3 to 63.8 ps (own-checks-2). The tree stage hung them 40 ps ahead on placement estimates; the first repair round resized five macro clock buffers, and the offsets were not set again after the rounds.
- Flat timing over both levels: hold -3.5 ps at FF on 3 command-port endpoints, whose minimum input delay counts from the register nearest the mean clock arrival of both levels, a partition register (own-checks-2; -18.6 ps on 474 endpoints on the earlier outline). Setup +14.1 ps. Sign-off, which reads the partitions through their views, passes every port of the tile.
- The partitions' input pins carry no transition limit in their views. The tile's first repair round held them to 320 ps as well and left 491 pins over it after its repeaters (tile-eco-7; the worst before repair 858.8 ps at `u_part_ne/bank_wr_addr[5]`); the second round left them out. Sign-off times the partitions' inputs against that transition through their views but holds no pin of a view to the limit.
- Six surviving mutants, each with its reason in `signoff/pending`: by reading the RTL, each changes only the timing of the ports, which the interface leaves open.
- `make signoff` has not been run from a clean checkout (the chain is longer than a session). `.ci/run` took 18.3 minutes from a clean clone of `99d92f4`, 17.4 minutes from `c97c4c2`, 26.3 minutes from `9781614` beside the tile's sign-off run, 18.6 minutes from `b013225` on an idle machine, within the aim of 20, 21.7 minutes from `3404725` beside the partition's repair round, 20.8 minutes from `6350abd` beside the partition's route, 21.7 minutes from `3da8a1a` beside one layout run, 45 minutes from `b42482f` beside the tile's whole sign-off run and the own checks, 23.2 minutes from `5be5abb` beside the own flat checks and 28.0 minutes from `3029ea2` on an idle machine, against an aim of 20. The partition's early run could start beside the view sessions, which it does not read.

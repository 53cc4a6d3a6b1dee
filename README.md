# Helike-ATTN

Helike-ATTN is the decode-attention tile of a data-center inference accelerator. Four mirrored hardened partitions (`attn_part`, each one decode engine and four KV banks of two 256 x 64 SRAMs) sit around a spine in the top level (`attn_tile`) that holds the 16-bank crossbar, its arbiters, the page tracker, the fill distribution, the command distribution, the result packing and the register ring node. It is built for ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 5% OCV.

![tile placed at run tile-place-2: the four partition blocks around the spine, cell density in the spine and channels](runs/img/tile-place-2.png)

The design is **not signed off**. The RTL of both levels is complete at full size with `LANES` = 4 and passes its testbench, coverage and mutant checks. Both levels are placed within 5% of the period at 943 ps. The partition has its clock tree and a global route without overflow, and its detailed route has not finished. The tile has a clock trunk built by script on a stand-in partition view, and its global route does not converge yet. Nothing is routed in detail, so there is no GDS, no hand-off view and no whole `signoff` run. The RTL is not frozen. Figures below come from the RTL of commit `7be4ba0` and the flow of commit `894472c`, from the runs named in the table, each with a record in `runs/`.

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Token rate | 64 / LANES cycles a token per engine | 16.00 cycles at LANES = 4 (token_cycles x lanes = 64) | bench-rtl-2 | met |
| Testbench on RTL | every run passes | 12 of 12 runs in 27.4 s, `signoff` bench 16 of 16 | bench-rtl-2 | met |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.0% of branches | bench-rtl-2 | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 16 of 20, five survivors listed | bench-rtl-2 | met, survivors open |
| Constraints before layout | `signoff --early` with nothing failing | SIGNOFF PARTIAL, nothing failing, both levels (sdc, constrained, exceptions, taps) | `make ci` at `5e1d3ef` | met |
| Floorplan and scan targets | `scripts/check_floorplan.py` | FLOORPLAN PASS, 9,987 scan flops on 4 chains | part-cts-1 | met |
| Placed timing, partition | WNS -47 ps or better at SS, func | +3.96 ps (ideal clock) | part-cts-1 | met |
| Placed timing, tile | WNS -47 ps or better at SS, func | -3.7 ps, partition views from its clock tree (estimate) | tile-place-2 | met |
| `LANES` | nearest 26,000 cells a partition | 4: 44,875 cells, against 60,609 at 8 | part-cts-1 | set |
| Partition cells | about 26,000 (plan), size bar 78,000 | 44,875 after synthesis | part-cts-1 | within the bar, over the plan |
| Spine cells | about 16,000 (plan), size bar 48,000 | 42,755 by the size count (49,187 with buffers) | tile-place-2 | within the bar, over the plan |
| Partition utilization | 53%, aspect about 1.6 | 51.1% placed, 54.5% after the tree; core 126.7 x 202.8 um (aspect 1.60) | part-cts-1 | routed figure open, outline not fixed |
| Channels | at most 12 um | 11.9 um (placed tile of the earlier RTL) | tile-place-1 | met on placement |
| Read latency | identical for all banks, at most 10 cycles | 10 cycles for every engine and bank in simulation (`make read-latency`); 10 stages, tightest +58.5 ps on placed estimates | own checks | met in simulation, timing open |
| Clock insertion and skew | 595 ps, 100 ps over both levels | partition 239 to 328 ps; tile trunk reaches the partition pins at 620 ps on a stand-in view | part-cts-1, tile-cts-1 | missed |
| SRAM clock offset | 30 to 50 ps ahead of the bank registers | 34 to 44 ps for B1 to B3, 15 to 64 ps for B0, no hold buffer on an SRAM input | part-cts-1 | B0 open |
| SLVT share | at most 35% of cells | 21.3% partition after the tree, 28.2% spine placed | part-cts-1, tile-place-2 | met so far |
| Static IR drop | 2.5% per rail (2.0% tile, 0.5% partition) | not run | | open |
| Setup and hold at SS and FF, DRC, LVS, routing | sign-off | not run (no routed database) | | open |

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

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, checks that the generated cases and file lists are current, runs `signoff` on the RTL (lock, design, bench, coverage and mutants), places the partition, writes its views from the placed database, synthesizes the tile against them, runs `signoff --early` on the placed partition and on the synthesized tile, and holds the placed partition to the floorplan and scan targets with `scripts/check_floorplan.py`. It took 61 minutes on 4 threads from a clean clone of commit `5e1d3ef` with an empty HOME (bench 10 minutes, coverage 10, mutants 21, the partition's flow and both `--early` runs the rest), against the aim of 20 minutes.

| Command | Result |
|---|---|
| `make ci` | the landing checks above |
| `make part-place`, `make tile-place` | placement of each level under `build/flow/` |
| `make part-cts`, `make part-route`, `make part-final`, `make part-abstract` | the partition's later stages, its GDS, and its LEF and Liberty (one session a corner) |
| `make tile-cts`, `make tile-route`, `make tile-final` | the tile's later stages from its placed database |
| `make signoff` | both levels to GDS, `signoff run` on each, then `own-layout-checks` and `own-sim-checks` |
| `make own-layout-checks`, `make own-sim-checks` | the project's own checks (`doc/checks.rst`, `doc/testbench.rst`), each with a self-test on a bad input |
| `make model` | the Murphi models and their planted faults |
| `make cases` | regenerates `tests/cases/` |

`make signoff` has not yet been run to its end. The own checks have run only on placed databases and synthesized netlists, and their figures there are estimates.

`build/` holds every generated file and is never committed.

## Open items

- Detailed route, GDS and abstract of the partition. The first detailed route left about 11,000 violations in its second iteration when it was stopped (`runs/part-cts-1.rst`).
- The tile's global route does not converge yet, and its clock trunk reaches the partition pins at 620 ps at SS, over the insertion limit once the partition's own tree is added (`runs/tile-cts-1.rst`). The gated spine flops spread over 116 ps.
- Flop insertion inside the partition spreads over 89 ps, and bank B0's SRAM clocks are 15 to 64 ps ahead of their registers, against 30 to 50 ps.
- 7,321 hold buffers in the partition, mostly on scan paths stitched by location before the tree.
- Setup of `scan_en` into the `ring_clk` flops after the tile tree (-311.7 ps), where the flow SDC times `scan_en` from the mean `clk` arrival.
- The whole sign-off run at both levels, the flat timing, clock, IR and scan checks on final views, and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC).
- Five surviving mutants need better tests (`runs/bench-rtl-2.rst`).
- The RTL is not frozen, and the outline is not fixed yet.

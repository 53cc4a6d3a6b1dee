# Helike-ATTN

Helike-ATTN is the decode-attention tile of a data-center inference accelerator. Four mirrored hardened partitions (`attn_part`, each one decode engine and four KV banks of two 256 x 64 SRAMs) sit around a spine in the top level (`attn_tile`) that holds the 16-bank crossbar, its arbiters, the page tracker, the fill distribution, the command distribution, the result packing and the register ring node. It is built for ASAP7 with OpenROAD-flow-scripts and the project's own Tcl hooks, at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 5% OCV.

![partition placed at run part-place-2: the eight SRAMs in four corner banks, cell density between them](runs/img/part-place-2.png)

The design is **not signed off**. The RTL of both levels is complete at full size and passes its testbench, coverage and mutant checks. The partition is placed within 5% of the period. The tile is placed but misses its timing by half a period, and nothing is routed yet. Figures below come from the RTL of commit `c92db8d` and from the runs named in the table, each with a record in `runs/`.

## Targets and results

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Token rate | 64 / LANES cycles a token per engine | 8.00 cycles at LANES = 8 (token_cycles x lanes = 64) | bench-rtl-1 | met |
| Testbench on RTL | every run passes | 12 of 12 runs, `signoff` bench 16 of 16 | bench-rtl-1 | met |
| Coverage | 90% of lines and branches | passed (3 of 3 items) | bench-rtl-1 | met |
| Mutants | 26 of 30, 14 of 20 control | passed, 3 survivors listed | bench-rtl-1 | met, survivors open |
| Constraints before layout | `signoff --early` with nothing failing | SIGNOFF PARTIAL, nothing failing, both levels | part-place-2 | met |
| Floorplan and scan targets | `scripts/check_floorplan.py` | FLOORPLAN PASS, 10,638 scan flops on 4 chains | part-place-2 | met |
| Placed timing, partition | WNS -47 ps or better at SS, func | -7.3 ps (ideal clock) | part-place-2 | met |
| Placed timing, tile | WNS -47 ps or better at SS, func | -473 ps | tile-place-1 | open |
| Partition cells | about 26,000 (plan) | 60,609 after synthesis (hierarchical, no ABC) | part-place-2 | over, see below |
| Spine cells | about 16,000 (plan) | 49,909 after synthesis | tile-place-1 | over, see below |
| Partition utilization | 53%, aspect about 1.6 | 51% placed, core 136.5 x 218.4 um (aspect 1.60) | part-place-2 | near, outline not yet fixed |
| Read latency | identical for all banks, at most 10 cycles | 10 cycles in every uncontended read (unit simulation) | not in the committed bench | open |
| Clock insertion and skew | 595 ps, 100 ps | no clock tree yet | | open |
| Static IR drop | 2.5% per rail (2.0% tile, 0.5% partition) | not run | | open |
| SLVT share | at most 35% of cells | not measured | | open |
| Setup and hold at SS and FF, DRC, LVS, routing | sign-off | not run (no routed database) | | open |

The partition and spine are about twice their planned size, mostly in registers that the specification requires: the response buffers and credits of every read port, the full result buffer of each engine, and the crossbar's data and queue registers. The sizes are recorded per module in `runs/part-place-1.rst` and `runs/tile-place-1.rst`. `LANES` is 8 in this build. Synthesized with `LANES` = 4 the partition has 44,814 cells, against 60,609 at 8, so 4 is the nearer to the planned 26,000 and is the choice that the rule gives. The switch is not made yet, because it changes the partition, the testbench figures and the placement that were verified here, and it stands on the pending list.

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

The test command is `make ci`, which `.ci/run` calls. It runs the reference model's self-test, checks that the generated cases and file lists are current, runs `signoff` on the RTL (lock, design, bench and mutants), places the partition, runs `signoff --early` on the placed partition and on the synthesized tile, and holds the placed partition to the floorplan and scan targets with `scripts/check_floorplan.py`. It took 55 minutes on 4 threads from a clean clone (part-place-2), of which 17 were the mutants and 25 the partition's flow.

| Command | Result |
|---|---|
| `make ci` | the landing checks above |
| `make part-place`, `make tile-place` | placement of each level under `build/flow/` |
| `make model` | the Murphi models and their planted faults |
| `make cases` | regenerates `tests/cases/` |

`build/` holds every generated file and is never committed.

## Open items

- Placed timing of the tile. Its worst paths run from each crossbar request queue through the bank arbiters back to the queue, which no fence yet holds at the middle of the spine (`runs/tile-place-1.rst`). The partition's worst paths, 7 ps short before the clock tree, run through the correction multipliers into the accumulator file (`runs/part-place-2.rst`).
- Clock tree, routing, GDS and the full sign-off run at both levels, with the project's own checks for the targets that `signoff` does not measure.
- Three surviving mutants need a property at the ports to test them against (listed in `runs/bench-rtl-1.rst`).
- `LANES` = 4 comes nearer the planned partition size and is still to be switched to.
- The RTL is not frozen, and the outline is not fixed yet.
- The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) need a routed database.

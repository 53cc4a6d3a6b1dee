Floorplan
=========

The tile is built in two levels. The partition ``attn_part`` is placed and routed on its own, and its abstract is placed four times in the tile ``attn_tile``, two copies on each side of a spine that runs north to south. The east copies are mirrored about the vertical axis, so every partition turns its pin edge towards the spine and one abstract serves all four places. Every size below is derived by the flow scripts from the design itself, so the figures in this chapter follow the RTL they were taken from.

Partition
---------

Outline
~~~~~~~

The outline is fixed at RTL freeze. The routed partition on the earlier outline, derived from the synthesized area (run part-eco-7), held 14,061.6 um2 of cells, taps and macros in a core of 126.684 x 202.770 um, 54.74%. At 53% that area needs 26,531 um2, which at an aspect ratio (height over width) of 1.6, in whole sites (0.054 um) and rows (0.27 um), is the core below. ``flow/scripts/part_outline.tcl`` takes it from ``PART_CORE_WIDTH`` and ``PART_CORE_HEIGHT`` in the configuration, checks it against the site and row grid and adds a margin of 1.08 um on every side for the die. Without those settings it derives the outline as before: the standard-cell area grown by 20% for the scan flops, buffering and the clock tree, plus the eight macros, over 53%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area after synthesis
     - 6,655.8 um2 (44,875 cells)
   * - Macro area, 8 x 16.72 x 42.0 um
     - 5,618 um2
   * - Routed area on the earlier outline (part-eco-7)
     - 14,061.6 um2
   * - Core, 2,385 sites by 763 rows
     - 128.790 x 206.010 um (26,532 um2, aspect 1.600)
   * - Die
     - 130.950 x 208.170 um

The plan sized the partition at about 110 x 176 um for 26,000 cells of about 0.145 um2 each. The present RTL, with four lanes, synthesizes to 6,655 um2, which is why the outline is larger. The placed utilization, which counts cells, taps and macros over the core, must lie between 48% and 53% (``scripts/check_floorplan.py``), since the tree, the hold buffers and the route add 3.6 to 3.8 points (part-cts-1; part-route-1: 49.5% placed, 53.31% routed). It is 49.5% after global placement and 49% after detailed placement (part-cts-2).

Macros
~~~~~~

Each bank is a pair of ``fakeram_256x64`` macros that face each other across an 8 um channel, the west one mirrored (MY) and the east one in R0. Every signal pin of the macro lies on one edge on M4, so the pair brings all 278 pins of the bank into the channel, where the bank's address, write data and read data registers are placed. The banks sit in the four corners of the core.

.. list-table::
   :header-rows: 1

   * - Bank
     - Corner
     - West macro (MY)
     - East macro (R0)
   * - B0
     - north-west, against the west and north edges
     - half 0
     - half 1
   * - B1
     - north-east, 12 um from the east edge
     - half 0
     - half 1
   * - B2
     - south-west, against the west and south edges
     - half 0
     - half 1
   * - B3
     - south-east, 12 um from the east edge
     - half 0
     - half 1

A bank is 2 x 16.72 + 8 = 41.44 um wide and 42 um tall. The strip of 12 um between B1 or B3 and the east edge holds the port registers of the banks' interfaces and of the engine. The engine fills the band between the north and south banks. The macros are found by their master and the bank index in their instance name, and placed with the lower edge on a multiple of 0.048 um, so that their M4 pins lie on the M4 tracks. Every macro has a keep-out of 1 um, and the rows stop 1 um from every macro.

Two kinds of placement blockage guide global placement. Each bank channel is limited to 50% density, which leaves room for the hold buffers of the SRAM inputs after the clock tree, and the gap between the west and east banks of a row is limited to 30%, because the outer banks' wires pass through it to the spine. The legalizer treats a partial blockage as a hard one, so the blockages are made soft before detailed placement.

Pins
~~~~

Every pin lies on the east edge, alternating between M4 and M6 so that each layer carries every second pin. ``clk`` and ``rst_n`` are placed at the middle of the edge. The other pins are grouped by interface and spread evenly over the half of the edge that the group belongs to, in this order from north to south.

.. list-table::
   :header-rows: 1

   * - Half
     - Group
     - Pins
   * - north
     - bank 0 read and write
     - 148
   * - north
     - bank 1 read and write
     - 148
   * - north
     - ``eng_res_*``
     - 132
   * - north
     - ``xbar_req_*``, ``xbar_rsp_*``
     - 158
   * - north
     - ``page_*``, ``pair_stall``, ``stall_req``
     - 16
   * - north
     - ``cfg_*``
     - 13
   * - middle
     - ``clk``, ``rst_n``
     - 2
   * - south
     - ``scan_*``
     - 9
   * - south
     - ``eng_cmd_*``
     - 275
   * - south
     - bank 3 read and write
     - 148
   * - south
     - bank 2 read and write
     - 148

The north half holds 615 pins and the south half 580, about 0.18 um of edge for each pin. The banks' pins sit in the half of their banks, so that the wires of the outer banks cross the inner banks on M6, which the macros leave free.

Routing layers
~~~~~~~~~~~~~~

Signals of the partition route on M2 to M6. The abstract blocks M1 to M6 over the box of the partition's shapes, from the core's west edge to the spine edge and from the lowest to the highest wire, and the tile crosses a partition only on M7. A partition routed again can use tracks nearer its north and south edges and so grow that box (by 86 nm and 45 nm in its third ECO round). The tile database keeps its own copy of the abstract, so the tile's repair round that reads such a partition first puts the new abstract in its place and routes again the tile nets that come within 0.1 um of the larger obstructions (``flow/scripts/tile_part_master.tcl``, 24 nets in run tile-eco-5).

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on the rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, also over the macros, where they meet the macros' M4 supply rails
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps, which are the supply pins of the abstract

Every macro supply pin is connected by ``global_connect`` and by a macro grid that places the M4 to M5 vias. The static drop allowed inside the partition is 0.5% of the supply.

Each rail has an M5 strap every 2.7 um, two sets of straps 5.4 um apart each. With the first set alone the routed partition dropped 0.71% on VDD (part-signoff-2), mostly in the M2 rails between two via stacks and in the stacks themselves; the third ECO round on the earlier outline built the grid again with the second set, and the drop was then 0.29% on VDD and 0.32% on VSS (part-eco-5), with the straps taking about 14% of the M5 tracks. The fixed outline's grid has both sets from the floorplan on.

Scan
~~~~

After the floorplan every ``DFFHQN`` flop is replaced by the ``SDFH`` flop of the same drive and threshold voltage. Both have only an inverted output, so the function is kept and each chain inverts at every stage. Synthesis never uses ``DFFHQx4``, which has no scan counterpart. After global placement the flops are split into four bands of equal count from north to south, one chain on ``scan_in[i]`` and ``scan_out[i]`` for each, and each band is stitched in rows of about 5 um, east to west and back, so that a chain starts and ends near the scan pins. The partition has the clock ``clk`` alone and needs no lockup latch.

Clock tree
~~~~~~~~~~

The tree starts at the ``clk`` pin in the middle of the east edge, which faces the spine, and is built by ``clock_tree_synthesis`` after placement. It uses ``BUFx12_ASAP7_75t_L`` alone, and its sinks are clustered in groups of at most 12 registers within 40 um. With the default clusters the late arrivals at SS spread over 75 ps, and with these over 49 ps, on the same placement. The tree builder estimates clock wires as M5 (``set_wire_rc -clock -layer M5``, 19 ohm/um), because the platform's clock wire of 51 ohm/um overstates the delay of the wide upper layers on which the tree is routed.

The clock gates of the accumulator file, the result buffer and the bank read data registers each get a subtree of their own. The tree builder balances these against the free branches only coarsely, so the earliest and the latest registers both sit behind clock gates.

The tree builder builds one tree for the clock gates and one for the free registers, and balances the two with delay buffers at the root of the registers' tree. On the fixed outline (run part-cts-2) it put two there (43 ps), so the free registers came at 301 to 320 ps at SS and the gated groups of ``u_query``, ``u_value``, ``u_result``, ``u_accum`` and the bank data registers at 267 to 286 ps; inside each leaf the registers differ by at most 9.5 ps. ``flow/scripts/part_clock_balance.tcl``, in the tree stage's hook, therefore takes the builder's delay buffers out and brings every register group to one target, the 90th percentile of the register arrivals, with ``BUFx2_ASAP7_75t_L`` stages ahead of the group's gate clock pin or leaf buffer. A group is the registers of one clock gate or the free registers of one leaf buffer; where a leaf buffer also drives buffers or gates, its registers are a group attached at their own clock pins. The first of two rounds adds whole stages of an assumed 20 ps, the second rounds each gap to the stage delay measured in the first (22.5 ps). The macros are hung afterwards against the balanced registers.

.. list-table::
   :header-rows: 1

   * - After the tree stage, SS, placement estimates
     - tree as built
     - balanced
   * - Registers
     - 256 to 356 ps (before repair)
     - 280.6 to 336.2 ps
   * - Registers, 5% to 95%
     - 270 to 330 ps (before repair)
     - 288.0 to 312.6 ps
   * - Macro clock pins
     - 272.5 to 299.1 ps (before repair)
     - 256.7 to 275.5 ps
   * - Setup after the repair
     - -23.9 ps
     - -3.2 ps
   * - Hold buffers
     - 8,346
     - 5,378

Tries of the builder's own settings on the same placement (clusters of 20 um, several buffer sizes, ``-delay_buffer_derate``, ``-no_insertion_delay``) left the spread as it was or widened it, and moving late leaves one level up made the latest registers later, since each move loads the driver above (part-cts-2).

The paragraphs and the table below are those of the earlier outline, before the balance.

.. list-table::
   :header-rows: 1

   * - Arrival after the tree (ps)
     - SS
     - FF
   * - Registers, latest
     - 328
     - 212
   * - Registers, mean
     - 285
     - 171
   * - Registers, earliest
     - 239
     - 143
   * - SRAM clock pins
     - 247 to 264
     - 148 to 170

The insertion stays under the cap of 595 ps with the top's trunk of 230 ps, but the full spread of 89 ps at SS is above the 50 ps that the plan leaves for the tree beside the SRAM offset. Nine tenths of the registers lie within 46 ps at SS (260 to 306 ps). Grouped by the clock gate that they sit behind, the registers without a gate alone span 246.9 to 327.8 ps after the tree, the ``u_result`` segments 241.0 to 328.2 ps and the value buffer words 239.0 to 304.8 ps, so the spread lies inside the subtrees as much as between them. The builder's ``-balance_levels`` option is obsolete in the installed OpenROAD and gave the same tree.

On the earlier outline two registers were clocked one tree level earlier on the routed partition. ``u_correct/op_low`` and ``u_value/slot`` each fan out to the correction or value lanes and started 126 of the 128 paths with less than 30 ps of setup slack, ending at gated ``u_result`` and ``u_accum`` segments that the tree had clocked 25 to 40 ps early. The third ECO round connected their clock pins to the input net of their leaf buffer, which makes them 39 and 36 ps earlier at SS, within their own input setup slack (at least 382 ps) and the hold slack of their paths (at least 33 ps). Delaying the early segments instead would have broken hold on several hundred scan hops between segments, because the chains are stitched by position (part-eco-5).

The partition's last ECO round on the earlier outline (part-eco-7, flow of commit ``fe7bd46``) mended the slow edges that the third round's full reroute left. A select net in ``u_result`` with 37 loads gets four repeaters, two slow clock leaves get a clock buffer for their far pins, and one leaf driver is sized up. Only the changed nets are routed again, so every other wire and its timing stay as they are. Before that route the clock nets lose the tree's rule of double spacing, because the router reads their kept wires as too close to the supply rails where they leave their drivers' pins, rips up their neighbours in every iteration, and stopped on DRT-1231 (a pin without an access point) at registers far from the edits. The wires keep their shapes.

Macro clocks
~~~~~~~~~~~~

The SRAM inputs need 50 ps of hold at every corner, 55 ps with the derate of the typical-only view. Each SRAM clock pin is therefore clocked 30 to 50 ps before the bank registers that drive its 74 inputs, rather than buffering the inputs. The tree builder would put the macros on a tree of their own, so ``flow/scripts/part_cts_prepare.tcl`` disconnects the ``clk`` pin of every ``fakeram_256x64`` before the tree is built. Afterwards ``flow/scripts/part_cts_repair.tcl`` places a buffer beside each macro's clock pin and drives it from the register tree. The tap is a net on the path from the port to the leaf of the bank register nearest the pin. Each tap and each of ``BUFx4``, ``BUFx6f``, ``BUFx8`` and ``BUFx12`` (LVT) is timed on placement parasitics, and the pair that places the pin 40 ps before the mean of its source registers' late arrivals at SS is kept (on the earlier outline the midpoint of the earliest and the latest, against which the routed partition of part-eco-7 read 44 to 58 ps over both levels; the clock report counts from the mean). A balance stage is never a tap, since it is too weak to take a load. A second round repeats the choice with every macro in place, because each buffer loads the taps of the others.

.. list-table::
   :header-rows: 1

   * - Bank
     - Tap and buffer
     - Offset at SS (ps)
     - Offset at FF (ps)
   * - B0
     - ``clknet_2_2_0_clk_regs``, BUFx6f
     - 15 to 64
     - 10 to 43
   * - B1
     - ``clknet_2_3_0_clk_regs``, BUFx12
     - 39 to 43
     - 18 to 23
   * - B2
     - ``clknet_2_0_0_clk_regs``, BUFx4
     - 34 to 43
     - 25 to 31
   * - B3
     - ``clknet_2_1_0_clk_regs``, BUFx4
     - 38 to 44
     - 27 to 31

The offset is the arrival at a source register less the arrival at the SRAM clock pin, over the 84 registers that drive the macro, and both macros of a bank share one figure. The source registers of B0 hang on leaves whose late arrivals differ by 49 ps, so no single tap puts all of them in the window. After the tree the worst hold slack on an SRAM input is 9.9 ps at FF, and no hold buffer was needed on any SRAM input.

Timing repair after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's own repair after the tree is skipped, because the port budgets count from the tree's mean arrival. The hook sets ``::clock_tree_built``, reads the flow SDC again (its path is passed as ``PART_FLOW_SDC``, since ``SDC_FILE`` is unset by then), repairs setup and hold at both corners and legalizes the result. Hold is repaired with a margin of 6 ps, because hold inside a hardened block reads 4 to 6 ps worse in flat timing than alone.

.. list-table::
   :header-rows: 1

   * - After the tree
     - Value
   * - Setup at SS, worst and total
     - -1.8 ps, -4.6 ps
   * - Hold, worst at FF
     - 5.2 ps
   * - Hold buffers
     - 7,321
   * - Cells
     - 54,220
   * - Utilization
     - 54.5%

Most hold buffers sit on scan paths. A chain is stitched by location before the tree exists, so neighbours in a chain often hang on branches whose arrivals differ by 40 to 60 ps at FF, for instance a register behind a clock gate followed by a bank register.

Routing
~~~~~~~

Global routing keeps the platform's layer adjustment of 0.25 on M2 to M6 and ends with no overflow. The usage below is the router's own count after the repairs at global route. M2 and M3 carry most of the wiring.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
   * - M2
     - 27.0%
   * - M3
     - 33.6%
   * - M4
     - 13.3%
   * - M5
     - 8.0%
   * - M6
     - 12.3%
   * - All
     - 19.7%

Setup is repaired once more on global-route parasitics, which read the paths from ``u_correct`` into ``u_result`` about 30 ps worse than placement parasitics did. The repair left 50 endpoints short by up to 25 ps at SS and added 474 hold buffers.

Tile
----

Outline
~~~~~~~

The tile outline is derived by ``flow/scripts/tile_outline.tcl`` from the size of the partition abstract.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Width
     - 2 x 5 um margin + 2 x partition width + 64 um spine
     - 331.722 um
   * - Height
     - 2 x 5 um margin + 2 x partition height + 12 um channel
     - 432.000 um

The values are those of the partition of 128.844 x 204.930 um on the earlier outline; the fixed outline's die of 130.950 x 208.170 um makes the tile about 4.3 um wider and 6.5 um taller. Between 1,300 and 1,700 crossbar wires run north and south through the middle of the spine. The plan's 40 um spine offers 1,111 tracks on M3 (0.036 um pitch), 833 on M5 (0.048 um) and 625 on M7 (0.064 um), 2,569 together, which left a third of the vertical tracks for the spine's own cells. The spine holds about 49,000 cells with buffers, three times the plan, and the placed tile's global route overflowed by 18,743 on the vertical layers in and beside a 40 um spine (run tile-place-3, design review DR-20). At 52 um the spine offers about 3,340 vertical tracks, and the same global route ends with an overflow of 53 after ten iterations (tile-place-4). At 64 um (run tile-route-1) the tile with its clock tree routes globally with an overflow of 71 after ten iterations, at the spine's east edge beside the channel.

The tile's global route keeps more of the vertical layers than the stock cut of 25% (``flow/scripts/tile_fastroute.tcl``): M3 and M5 lose 10%, M7 5%, M4 and M6 20% and M2 30%. On the placed tile M3 carries 46% of its tracks, M5 40% and M7 29%, and the horizontal layers 11 to 23%. The channel of 12 um between the north and south partitions carries the east-west wiring of the top, which cannot cross a partition below M7. It offers 250 tracks on M4 and 187 on M6.

Partitions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Engine
     - Orientation
     - Lower-left corner
   * - ``u_part_sw``
     - 0
     - R0
     - (5, 5)
   * - ``u_part_se``
     - 1
     - MY
     - (5 + width + 52, 5)
   * - ``u_part_nw``
     - 2
     - R0
     - (5, 5 + height + 12)
   * - ``u_part_ne``
     - 3
     - MY
     - (5 + width + 52, 5 + height + 12)

The partitions are found by instance name and master. Their corners lie on a 0.192 um grid, on which the M4 and M6 tracks of the tile and of the partition coincide, so every pin of either orientation stays on a track. Each corner is rounded so that no margin falls below 5 um and the channel stays at or below 12 um. Each partition has a keep-out of 1 um.

Spine
~~~~~

The request queues (``u_xbar/g_queue*``) and the bank arbiters (``u_xbar/u_grant``) are kept in an exclusive fence at the middle of the spine, 2 um narrower than the spine and 100 um tall, because the loop from a queue head through the arbiter to the pop of every queue takes one cycle. Their 1,530 um2 fill about a quarter of the fence. The rest of the spine is placed freely. Repair buffers that placement puts inside the fence join its group before legalization, and the fence is released before the clock tree, so that the tree's buffers and the delay cells of the fenced registers may use its free half: with the fence kept, the legalizer put them in the rows beside it, where the global route overflowed (run tile-cts-4).

Pins
~~~~

``clk`` is placed on the south edge at the south-west corner, where the chip's clock trunk ends. ``rst_n``, ``cmd_*``, ``ring_*`` and ``scan_*`` are placed on the south edge within the spine, and ``kv_*`` and ``res_*`` on the north edge within the spine. These pins rotate over M3, M5 and M7, so each layer takes every third pin. The north end holds 548 pins, about 0.07 um of edge each, or 0.22 um on each layer.

Routing layers
~~~~~~~~~~~~~~

Signals of the tile route on M2 to M7. M8 and M9 carry power alone.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails in the spine, channels and margins
   * - M5, M6
     - vertical, horizontal
     - 0.12, 0.288
     - 5.4
     - straps outside the partitions, as in the partition
   * - M7
     - vertical
     - 0.544
     - 10.8
     - straps over the whole tile, joined to the partitions' M6 pins
   * - M8
     - horizontal
     - 2.0
     - 12.5 for each rail
     - straps
   * - M9
     - vertical
     - 2.0
     - 25 for each rail
     - straps, bumps on every second one

The V6 arrays between M6 and M7 use a cut pitch of 0.34 x 0.08 um and the V8 arrays between M8 and M9 a pitch of 0.114 um, because the default arrays break the kit's via spacing rules. The platform gives M8 and M9 no resistance, so the extraction rules' values (8.4e-3 and 8.9e-3) are set before the final report.

The grid is fed from bumps on a 50 um pitch for each rail, 63 for VDD and 63 for VSS. Each bump stands on a crossing of an M9 strap and an M8 strap of its own rail, so its current reaches M8 through the via array under it, and each rail's array is centred on the die. The nearest bumps of the two rails stand 12.5 um apart in x and 6.25 um in y. ``flow/scripts/tile_sources.tcl`` writes these feed points after the grid is built, in the form of the sign-off configuration's ``power.sources``, to ``reports/asap7/attn_tile/base/power_sources.toml`` under the tile's work directory. The static drop allowed for the tile's own grid down to the partition pins is 2.0% of the supply.

M8 and M9 are 0.4 ohm a square in sign-off and may be at most 2 um wide, so the upper grid gains conductance only by its pitch. The first routed tile had 1.6 um straps at 25 um (M8) and 50 um (M9) with the VSS bumps 12.5 um from the nearest VSS M8 strap, and dropped 7.08% on VSS and 3.94% on VDD. With the bumps on the crossings alone the same layout read 3.16% and 3.86%, and with the present grid the placed tile reads 2.08% and 2.62% (estimates on placement, with the cell powers of the first routed tile). The worst drop then lies at the partitions. In the drop analysis's currents each partition's current enters its M6 supply pins along the partition's vertical centre line, so the M6 pin between that line and the nearest M7 strap of the rail, and that strap's via array, carry most of it. The routed tile (tile-route-3) reads 2.63% on VDD and 2.09% on VSS in sign-off. The repair stage therefore adds to the partition grid an M7 strap of each rail every 2.7 um over each partition (``flow/scripts/tile_pdn_partition.tcl``), 0.544 um wide, the widest M7 width that the technology's width table allows. The tile routes almost nothing over a partition on M7 (170 um of its 111,000 um in run tile-eco-1), so the straps take no tracks that it uses. With them the repaired tile reads 1.68% on VDD and 1.50% on VSS (tile-eco-2). In a new build of the tile these straps belong in the grid step.

Scan
~~~~

Chains 0 to 3 enter at ``scan_in[3:0]`` and pass the partitions in the order ``u_part_sw``, ``u_part_se``, ``u_part_nw``, ``u_part_ne`` as the RTL connects them. The spine's flops on ``clk`` form chain 4 and those on ``ring_clk`` form chain 5, each stitched by location, so no chain changes clock domain and no lockup latch is needed. A chain never ends on the first stage of a ``sync_2ff``.

Clock tree
~~~~~~~~~~

The trunk and its fork are built by ``flow/scripts/tile_cts.tcl`` before the tree builder runs, at coordinates that the script derives from the placed partitions and the ``clk`` pin. The fork is the mean of the four partition clock pins. The trunk leaves ``clk`` at the south-west corner, runs east along the middle of the south margin to the centre line of the spine and north along that line to the fork. Its buffers stand at equal steps of at most ``TILE_TRUNK_STEP`` (160 um), the first beside the pin. Three steps of 123.7 um reached the partition pins 10 ps sooner than five of 73 um on the same placement (run tile-cts-2), because each trunk buffer costs more than the wire between two of them. From the fork, a turn buffer for each row of partitions stands on the centre line at the height of the row's pins and drives one leaf buffer 2 um from each pin, so the four branches have the same length.

.. list-table::
   :header-rows: 1

   * - Segment
     - Length (um)
     - Buffers
   * - ``clk`` pin east along the south margin (y = 2.63 um)
     - 157.4
     - ``clk_trunk_0``, ``clk_trunk_1``
   * - north along the spine (x = 159.94 um) to the fork at y = 216.30 um
     - 213.7
     - ``clk_trunk_2``, ``clk_fork``
   * - fork to each partition pin
     - 108.4 north or south, then 26.1 east or west
     - ``clk_turn_south`` or ``clk_turn_north``, ``clk_leaf_<partition>``

These are the figures of run tile-cts-3 with the 52 um spine. The trunk is 371.1 um long, so it takes three steps of 123.7 um. The trunk and turn buffers are ``BUFx16f`` and the leaf buffers ``BUFx24``, all SLVT. The trunk's nets have a rule of double width and spacing on M4 to M7, which halves their resistance, and the trunk's cells and nets are marked don't-touch, so neither the tree builder nor repair changes them.

Three tap buffers carry the spine's registers on ``clk``: the ungated flops (6,199), the clock gates that drive 64 flops or fewer (188 gates, 2,056 flops) and the wider gates (20 gates, 3,064 flops). The first two hang on ``clk_spine``, a buffer at the fork, and the third hangs on the fork itself, because the wide gates' subtrees are the deepest. The tree builder works only on the three tap nets, on the output of each of the 208 gates and on ``ring_clk`` (174 flops at the south end), with the SLVT buffers in ``TILE_TREE_BUFFERS``. Clock wires are estimated as M5 (19 ohm/um) rather than with the platform's 51 ohm/um.

Balance
~~~~~~~

The partition's flops are clocked later than its clock pin by the partition's own insertion, which is read from the clock pin's clock tree path in the partition's slow Liberty view (the mean of its minimum and maximum). ``TILE_PART_INSERTION`` overrides it. After the tree, ``flow/scripts/tile_clock_balance.tcl`` fixes a target in its first round, the arrival at the partition pins plus that insertion or the latest tap's mean, whichever is later. It then brings each group of spine registers (the free flops of a tap, or the registers of one clock gate) to the target by ``BUFx2`` stages at three levels. Stages that every group below ``clk_spine`` needs go ahead of ``clk_spine``, so they are common to the paths between those groups and the on-chip variation derates do not count them as skew. What a tap's groups all still need goes ahead of the tap, and what a gate's registers still need goes ahead of the gate's clock pin. A group later than the target is left as it is. When the spine is the earlier side, the stages go ahead of both turn buffers instead. The first round adds whole stages below each gap, at an assumed 20 ps a stage, and later rounds round the gates' stages to the nearest one with the delay measured on the flops' tap (21.3 ps at SS). The port budgets are then read again against the built tree, slew and load are repaired, setup and hold are repaired and the cells are legalized.

The balance of tile-route-2 put 7, 7 and 4 stages ahead of each tap on its own and left the gated groups where the tree builder put them. Its worst setup path, from the flops' tap to a wide gate, lost about 46 ps to the derates on the unshared part of the tree. In tile-route-3 the balance put 5 stages ahead of ``clk_spine``, 1 ahead of the flops' tap and 339 ahead of clock gates (127 gates in the first round) in four rounds, the last of which added none. The figures below are on placement estimates at SS.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - tile-route-2
     - tile-route-3
   * - Partition pins
     - 292 ps
     - 292.3 to 293.4 ps
   * - Spine flops, ungated
     - 596 to 647 ps
     - 601.6 to 630.8 ps
   * - Spine flops, gated
     - 562 to 669 ps
     - 599.6 to 630.2 ps
   * - Group means
     - 565 to 649 ps
     - 595.7 to 614.2 ps

The first tree was built on an abstract of the placed partition, before its own tree existed. Its timing arcs therefore carry no insertion, so the tile was balanced with ``TILE_PART_INSERTION`` set to 0 and the partition pins, not the spine's taps, took most of the delay stages (15 ahead of each turn buffer, 3, 1 and 2 ahead of the three taps). The legalizer moved the fork and tap buffers 19 um east of the centre line, since the arbiter fence fills the middle of the spine. Arrivals after the tree, on placement parasitics, are given below.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - SS late (ps)
     - FF early (ps)
   * - Partition pins
     - 620 to 628
     - 355 to 358
   * - Spine flops on ``clk``, ungated (5,927)
     - 584 to 626, mean 602
     - 357 to 388, mean 370
   * - Spine flops on ``clk``, gated (5,176)
     - 561 to 677, mean 614
     - 339 to 416, mean 370
   * - ``ring_clk`` flops (174)
     - 87 to 90
     - 47 to 49

With the views of the routed partition and the 52 um spine (run tile-cts-3), the partition insertion read from Liberty is 289.6 ps, the spine's taps come later than the partition pins plus that insertion, and the delay stages go ahead of the turn buffers. The partition pins are then clocked at 337 ps at SS, the ungated spine flops at 611 to 645 ps and the gated ones at 564 to 697 ps, on placement estimates. Insertion and skew over both levels miss the 595 ps and 100 ps limits, mostly because of the spine's own tree below the taps (about 270 ps and nine levels) and the spread of the gated branches.

Before any delay stage, the trunk and branches bring the clock to the partition pins in 325 ps at SS, against the 230 ps of the plan, so with a partition insertion of 280 ps the spine's flops would lie near 605 ps, above the 595 ps limit. The spread of the gated flops (116 ps) exceeds the skew limit by itself, because the narrow gates drive from 2 to 64 flops and their subtrees differ in depth.

Routing
~~~~~~~

Signals route on M2 to M7 and clock nets on M4 to M7, the platform's lowest clock layer. Global routing keeps 70% of the M2 tracks, 90% of M3 and M5, 80% of M4 and M6 and 95% of M7 (``flow/scripts/tile_fastroute.tcl``), because the tile's wiring runs north to south in and beside the spine. It runs ten congestion iterations and leaves what overflow remains to the detailed router. In run tile-route-3 that was 234 at the spine's east edge beside the channel, on the bank write data to the east partitions, and the detailed route ended with no violation after nine iterations. Repair after global routing is left out, and so is the stage's incremental route around power recovery, which ignores these settings and stopped on the overflow in run tile-route-1.

Repair of the routed tile
~~~~~~~~~~~~~~~~~~~~~~~~~

The misses that remain after the route are mended on the routed database in flow variants of their own (``make tile-eco``, ``flow/scripts/tile_eco.tcl``), each round on the previous one's final database and extraction. Setup is repaired first, by moving every cell on a path below 10 ps of slack to SLVT, which keeps the cell's footprint and wires. A net with a pin over 288 ps (the 320 ps limit less 10%) at either corner then gets a driver two sizes larger where the driver's own edge is slow, and otherwise a ``BUFx4f`` halfway between the driver and the middle of its loads, or one at the centre of each group of at most 16 loads. The partition inputs count here, although their views carry no transition limit, because the partitions were built for the edge of a port buffer. A clock leaf with a register pin over 50 ps at SS gets a driver two sizes larger where the driver's own edge is slow, and otherwise a ``BUFx12f`` at the centre of its slow pins. Hold is repaired last with ``HB1`` to ``HB4`` delay cells, one size for every 15 ps of the miss against a 10 ps margin, in front of the register input where its setup slack exceeds 20 ps plus three times the miss, and otherwise in front of the last input pin on the hold path that has that much. The new and resized cells are legalized with every other cell locked, and the edited nets and the signal nets of every cell within 10 um of a placed cell are routed again, globally and in detail, so that the clock wires and the other nets keep their wires. The result is extracted again for a last pass of flavor changes (``flow/scripts/part_eco_vt.tcl``), which needs no new route. A global route of the changed nets alone, around the kept guides of the others, gave some of them detours that cost 3.2 ns of setup (run tile-eco-1), and a partial route that kept every wire beside the edits stopped on DRT-1231 (a pin without an access point).

The second round mends what the first left. A clock buffer that the first round placed far from its leaf's driver is fed from that driver's own input net where its driver lies within 10 um of the buffer. The capturing register of a path below the setup margin goes to SLVT with the path, and each driver on the path is tried one size up in the timer, which keeps the extracted wires, and the one that gains most keeps its size. Delay cells follow, with a margin of 5 ps. The round judges no clock leaf and routes only its edited nets and the signal nets of one ``u_res`` register, at whose scan-enable pin every detailed route of the first round's database stopped on DRT-1231, with or without edits (run tile-eco-12).

Clock plan
----------

The clock enters at the south-west corner, runs east in the south margin to the spine and north up the spine to its middle, where it branches to the four partition pins at equal length. Each partition pin sits at the middle of the partition's spine edge.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget at SS (ps)
   * - Top trunk, corner to partition pin
     - 230
   * - Partition tree, pin to flop
     - 280
   * - Insertion to the flops
     - 510
   * - Limit on insertion to any flop or macro
     - 595
   * - Limit on skew over both levels
     - 100

The trunk runs about 390 um from the corner to the middle of the spine, so it is to be routed on M5, whose 19 ohm/um is well below the 51 ohm/um that the platform assumes for clock wires. The partition's tree is described under Clock tree in the partition's sections. The tile's trunk and its balance against the partitions are described under Clock tree and Balance in the tile's sections. Each SRAM clock pin is clocked 30 to 50 ps before the bank registers that drive it, so that the SRAM inputs meet their 50 ps hold time without a chain of buffers. This offset counts within the 100 ps skew limit, which leaves about 50 ps for the rest of the tree.

Checks
------

``scripts/check_floorplan.py`` reads the placed partition and, when it exists, the placed tile together with the settings in ``flow/attn_part/config.mk`` and ``flow/attn_tile/config.mk``. It fails unless the utilization lies between 50% and 58%, the aspect ratio between 1.5 and 1.7, every bank sits in its corner with the planned orientations and channel, every macro and partition has its keep-out, every pin lies on its planned edge, the partition's grid ends on M6 and the tile's on M9, the routing layers stop at M6 and M7, every flop is a scan flop and every chain runs unbroken from its ``scan_in`` to its ``scan_out`` pin on one clock. ``scripts/check_floorplan.py --self-test`` applies five faults to a copy of the placed partition (the settings in ``tests/cases/floorplan_bad/``, a turned macro, a pin on the west edge, removed keep-outs and a plain flop) and passes only if every fault is found.

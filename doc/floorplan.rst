Floorplan
=========

The tile is built in two levels. The partition ``attn_part`` is placed and routed on its own, and its abstract is placed four times in the tile ``attn_tile``, two copies on each side of a spine that runs north to south. The east copies are mirrored about the vertical axis, so every partition turns its pin edge towards the spine and one abstract serves all four places. Every size below is derived by the flow scripts from the design itself, so the figures in this chapter follow the RTL they were taken from.

Partition
---------

Outline
~~~~~~~

The outline is computed by ``flow/scripts/part_outline.tcl`` from the synthesized netlist before the floorplan is initialized. The standard-cell area is grown by 20% for the scan flops, buffering and the clock tree, the eight macros are added, and the sum is divided by the planned utilization of 53%. The core then takes an aspect ratio (height over width) of 1.6, rounded to whole sites (0.054 um) and rows (0.27 um), and a margin of 1.08 um is added on every side for the die.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area after synthesis
     - 8,511 um2 (61,777 cells)
   * - Macro area, 8 x 16.72 x 42.0 um
     - 5,618 um2
   * - Core area, (1.2 x cells + macros) / 0.53
     - 29,871 um2
   * - Core
     - 136.62 x 218.70 um
   * - Die
     - 138.78 x 220.86 um

The plan sized the partition at about 110 x 176 um for 26,000 cells of about 0.145 um2 each. The present RTL synthesizes to 8,511 um2, which is why the derived outline is larger. The placed utilization, which counts cells, taps and macros over the core, must lie between 50% and 58%.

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

Signals of the partition route on M2 to M6. The abstract blocks M1 to M6 over the whole outline, and the tile crosses a partition only on M7.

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

Scan
~~~~

After the floorplan every ``DFFHQN`` flop is replaced by the ``SDFH`` flop of the same drive and threshold voltage. Both have only an inverted output, so the function is kept and each chain inverts at every stage. Synthesis never uses ``DFFHQx4``, which has no scan counterpart. After global placement the flops are split into four bands of equal count from north to south, one chain on ``scan_in[i]`` and ``scan_out[i]`` for each, and each band is stitched in rows of about 5 um, east to west and back, so that a chain starts and ends near the scan pins. The partition has the clock ``clk`` alone and needs no lockup latch.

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
     - 2 x 5 um margin + 2 x partition width + 40 um spine
     - 327.56 um
   * - Height
     - 2 x 5 um margin + 2 x partition height + 12 um channel
     - 463.86 um

With the planned partition of about 110 x 176 um the tile came to about 270 x 375 um. The spine width comes from the crossbar wires. Between 1,300 and 1,700 wires run north and south through the middle of the spine. A 40 um spine offers 1,111 tracks on M3 (0.036 um pitch), 833 on M5 (0.048 um) and 625 on M7 (0.064 um), 2,569 together, so the crossbar takes at most two thirds of the vertical tracks. The channel of 12 um between the north and south partitions carries the east-west wiring of the top, which cannot cross a partition below M7. It offers 250 tracks on M4 and 187 on M6.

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
     - (5 + width + 40, 5)
   * - ``u_part_nw``
     - 2
     - R0
     - (5, 5 + height + 12)
   * - ``u_part_ne``
     - 3
     - MY
     - (5 + width + 40, 5 + height + 12)

The partitions are found by instance name and master and placed with ``place_macro``, which keeps the mirrored pins on the tracks of the tile. Each has a keep-out of 1 um.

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
     - 1.6
     - 25
     - straps
   * - M9
     - vertical
     - 1.6
     - 50 for each rail
     - straps under the bumps

The V6 arrays between M6 and M7 use a cut pitch of 0.34 x 0.08 um and the V8 arrays between M8 and M9 a pitch of 0.114 um, because the default arrays break the kit's via spacing rules. The platform gives M8 and M9 no resistance, so the extraction rules' values (8.4e-3 and 8.9e-3) are set before the final report.

The grid is fed from bumps on a 50 um pitch for each rail. A VDD bump sits on every VDD strap of M9 at y = 25, 75, 125 um and so on, and a VSS bump on every VSS strap at y = 50, 100, 150 um and so on, 25 um from the nearest VDD strap. ``flow/scripts/tile_sources.tcl`` writes these feed points after the grid is built, in the form of the sign-off configuration's ``power.sources``, to ``reports/asap7/attn_tile/base/power_sources.toml`` under the tile's work directory. The static drop allowed for the tile's own grid down to the partition pins is 2.0% of the supply.

Scan
~~~~

Chains 0 to 3 enter at ``scan_in[3:0]`` and pass the partitions in the order ``u_part_sw``, ``u_part_se``, ``u_part_nw``, ``u_part_ne`` as the RTL connects them. The spine's flops on ``clk`` form chain 4 and those on ``ring_clk`` form chain 5, each stitched by location, so no chain changes clock domain and no lockup latch is needed. A chain never ends on the first stage of a ``sync_2ff``.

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

The trunk runs about 390 um from the corner to the middle of the spine, so it is to be routed on M5, whose 19 ohm/um is well below the 51 ohm/um that the platform assumes for clock wires. The tree is built after placement, which is where the scripts of this chapter stop. Each SRAM clock pin is clocked 30 to 50 ps before the bank registers that drive it, so that the SRAM inputs meet their 50 ps hold time without a chain of buffers. This offset counts within the 100 ps skew limit, which leaves about 50 ps for the rest of the tree.

Checks
------

``scripts/check_floorplan.py`` reads the placed partition and, when it exists, the placed tile together with the settings in ``flow/attn_part/config.mk`` and ``flow/attn_tile/config.mk``. It fails unless the utilization lies between 50% and 58%, the aspect ratio between 1.5 and 1.7, every bank sits in its corner with the planned orientations and channel, every macro and partition has its keep-out, every pin lies on its planned edge, the partition's grid ends on M6 and the tile's on M9, the routing layers stop at M6 and M7, every flop is a scan flop and every chain runs unbroken from its ``scan_in`` to its ``scan_out`` pin on one clock. ``scripts/check_floorplan.py --self-test`` applies five faults to a copy of the placed partition (the settings in ``tests/cases/floorplan_bad/``, a turned macro, a pin on the west edge, removed keep-outs and a plain flop) and passes only if every fault is found.

own-checks-3: the project's own checks on the signed-off layout of the mended RTL
=================================================================================

The project's own layout and simulation checks ran on the tile's second round (tile-eco-13) and the partition's fourth (part-eco-20), reading both levels' sign-off folders of tile-signoff-2 and part-signoff-7 (flow of commit ``4c6187a``). The targets ``own-layout-checks`` and ``own-sim-checks`` were not run as such; their parts ran one by one: ``own-layout-self-tests``, ``check-flat-timing``, ``check-clocks``, ``check-latency``, ``check-slvt``, ``check-outline``, ``check-channels``, ``check-ir-share``, ``check-views``, ``scan-shift-part``, ``scan-shift-tile``, ``scan-shift-self-test``, ``reset-xcheck-synth``, ``reset-xcheck-final``, ``reset-xcheck-self-test``, ``read-latency`` and ``read-latency-self-test``. Every self-test failed its bad case as it should. Paths through the SRAMs rest on their typical view and are estimates.

.. code-block:: text

   setup/func/slow: WNS 11.7 ps, TNS 0.0 ps, 0 failing endpoints (final)
   hold/func/fast: WNS 0.8 ps, TNS 0.0 ps, 0 failing endpoints (final)
   hold/shift/fast: WNS 4.6 ps, TNS 0.0 ps, 0 failing endpoints (final)
   PASS flat_timing
   clocks: clk insertion at most 641.7 ps (limit 595), spread 162.2 ps (limit 100) over 51317 sinks (final)
   FAIL clock_report: insertion 641.7 ps over 595, spread 162.2 ps over 100
   stages from request register to value lane operand register: 10 (limit 10)
   PASS latency_timing
   attn_tile with 4 partitions: 283759 cells (SLVT 62590, LVT 91879, RVT 129290, SRAM 0), SLVT 22.1% (at most 35%)
   VDD through both levels: 1.871% (at most 2.5%)
   VSS through both levels: 1.697% (at most 2.5%)

.. list-table::
   :header-rows: 1

   * - Check
     - Before the mend (own-checks-2)
     - own-checks-3
   * - Flat timing, func
     - setup +14.1 ps, hold -3.5 ps at FF on 3 endpoints
     - setup +11.7 ps at SS, hold +0.8 ps at FF (shift +4.6 ps)
   * - Clock insertion at SS, over both levels
     - 475.7 to 625.2 ps, spread 149.6 ps
     - 479.5 to 641.7 ps, spread 162.2 ps
   * - SRAM clocks 30 to 50 ps ahead of their registers
     - 12 of 32
     - 8 of 32 (40.8 and 40.9 ps); 24 at 50.7 to 61.4 ps
   * - Read latency
     - 10 cycles, 10 stages
     - 10 cycles in simulation, 10 stages in timing
   * - SLVT share
     - 21.9% of the tile
     - 21.1% partition, 25.9% spine, 22.1% of the tile
   * - IR drop through both levels
     - 1.861% VDD, 1.690% VSS
     - 1.871% VDD, 1.697% VSS
   * - Channels
     - 11.862 um
     - 11.862 um, spine 63.738 um, margins 5.094 to 5.184 um
   * - Scan shift
     - 0 wrong bits
     - 0 wrong bits on the partition's 4 chains and the tile's 6 (9,990 and 11,499 scan flops)
   * - Four-state reset check
     - no unknown control output
     - 0 unknown values in 200 clk and 38 ring_clk edges after reset, both netlists
   * - Views
     - pass
     - partition 1,199 signal pins and 423 clock-to-output arcs, tile 839 and 273

The clock report fails as it did before the mend. Spine flops lie at 499.9 to 580.8 ps and the SRAMs at 479.5 to 510.3 ps; the late end is the partitions' ``u_result/entries`` registers at up to 641.7 ps (``u_part_sw/u_result/entries[292]``), 133 ps after the earliest register of the same partition (``u_value/slot``, 508.6 ps). The cause of that spread inside the partition's tree was not traced in this run, and mending it needs a new partition tree and layout. Flat hold at FF holds by 0.8 ps from ``cmd_data[159]`` to ``u_cmd/data_high[143]``, the path that sign-off reads at +3.8 ps through the partitions' views.

part-cts-1: partition at four lanes, clock tree and global route
================================================================

The partition of commit ``7be4ba0`` (LANES = 4) was synthesized, placed, given its clock tree and routed globally with the flow of commit ``894472c`` on 8 threads. Figures are at SS in func with 5% OCV unless marked FF. The SRAM views are typical-only, so figures on SRAM paths are estimates.

Synthesis gave 44,875 cells (6,655 um2 of standard cells, SLVT 30.2%). The outline derived from that area is a core of 126.684 x 202.770 um and a die of 128.844 x 204.930 um (aspect 1.60). Placement reached +3.96 ps with ideal clocks at 51.1% utilization, and ``scripts/check_floorplan.py`` passed (9,987 scan flops on four chains).

The tree is built from the clock pin at the middle of the spine edge with BUFx12 buffers and clock wires estimated on M5. Each SRAM clock pin is taken off the tree before it is built and hung afterwards on a buffer of its own, tapped 40 ps ahead of the bank registers that drive the macro. Timing repair then runs against the port budgets read again from the built tree.

.. code-block:: text

   4_cts slow: setup wns -1.8 ps, tns -4.6 ps; hold worst 14.5 ps
   insertion to flops (9987): late 239.0 to 328.2 (spread 89.2, mean 284.6)
   insertion to macros (8): late 246.9 to 264.1 (spread 17.2, mean 254.7)
   4_cts fast: setup wns 236.3 ps; hold worst 5.2 ps, 0 endpoints below 0
   hold buffers: 7321, 0 of them in front of macro inputs
   cells: 54220, LVT 17076, RVT 25604, SLVT 11540 (21.3%)
   utilization: 54.5% of 25687.7 um2

.. list-table::
   :header-rows: 1

   * - Bank
     - SRAM clock ahead of its registers, SS
     - at FF
     - worst hold on an SRAM input, FF
   * - B0
     - 15.0 to 64.0 ps
     - 8.5 to 36.6 ps
     - 12.2 ps
   * - B1
     - 38.5 to 42.7 ps
     - 15.6 to 19.9 ps
     - 13.6 ps
   * - B2
     - 34.4 to 43.4 ps
     - 20.1 to 25.6 ps
     - 9.9 ps
   * - B3
     - 38.4 to 44.3 ps
     - 22.2 to 25.7 ps
     - 17.0 ps

No hold buffer stands on an SRAM input, which is the cover of DR-4 at this stage. B0's source registers hang on leaves 49 ps apart, so no single tap keeps all of them within 30 to 50 ps. The flop insertion spreads over 89 ps at SS, more than the 50 ps that the plan leaves beside the SRAM offset. The earliest registers (the value buffer) and the latest (the result entries) both sit behind clock gates, which the tree builder balances coarsely. Most of the 7,321 hold buffers are on scan paths, because the chains are stitched by location before the tree exists. Re-stitching by clock leaf after the tree is the next step there.

Global route had no overflow on any layer (usage 19.7% in all; M2 27.0%, M3 33.6%, M4 13.3%, M5 8.0%, M6 12.3%). Repair at global route left -33 ps and -2.17 ns, on the paths from the correction unit's operand select (fanout 34) through a lane multiplier into the result entries, and added 474 hold buffers.

The first detailed route ended after 33 minutes of its first iteration with about 15,000 violations and was stopped at the second iteration (11,008 violations at 40%) when the session that ran it ended. It was restarted from the global-route database on 10 threads. Its outcome, the DRC count, the GDS, the routed utilization (the cover of DR-8) and the abstract from the final database are not in this record.

.. image:: img/part-cts-1-placed.png

Restarted on 10 threads from the global-route database, the detailed route ended with no violation, and fill, the final stage and the GDS followed (``6_final.odb``, ``6_final.gds``). The flow's final report, with the extracted parasitics, reads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Design area 14052 um^2 55% utilization.
   tns max -81.09
   worst slack max -9.81

The routed partition is 9.8 ps short of setup at SS and 55% utilized, 2% above the 53% target. The abstract from this database, its hold at FF and the whole sign-off run have not been run.

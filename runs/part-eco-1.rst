part-eco-1: ECO round on the routed partition
=============================================

The misses of part-signoff-1 were taken to the routed database (``6_final`` of the base variant) in two scripted sessions of flow variant ``eco`` (``make part-eco``). The first (``flow/scripts/part_eco_edit.tcl``) reads the flow's extracted parasitics at both corners and edits the netlist. The second (``flow/scripts/part_eco.tcl``) legalizes the new and resized cells with every other cell locked and routes the touched nets afresh.

Three earlier attempts repaired with the resizer instead. Mixing the extracted parasitics with the resizer's estimates stops it (EST-0104), and with a global route of its own as the only wire model the slack read after the first edits jumped from -33 ps to +98 or +117 ps for setup and fell to -34 or -58 ps for hold, so none of their repairs was kept.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold
   * - routed database, flow extraction
     - -9.8 ps (TNS -81.1 ps)
     - -3.0 ps
   * - 62 cells on the failing paths moved to SLVT (same footprint, routes kept)
     - +15.9 ps
     - -3.0 ps
   * - three port buffers (``scan_out[0]`` to ``[2]``), four SRAM clock buffers from BUFx4 to BUFx8, four buffers for the far pins of ``u_result`` gated clock nets, 61 delay cells (``HB1xp67``) in front of scan inputs below 5 ps of hold
     - +15.4 ps
     - +5.0 ps

After the edits no register clock pin was over 62 ps of slew at SS (the limit of 60 ps is checked at TT, where the worst pin read 68.7 ps, 73.7 ps at SS).

The first detailed route of the 142 touched nets stopped in its third iteration with 585 violations on DRT-1231, a scan input next to a delay cell without an access point. The second session was then changed to route afresh every net of a cell within 2 um of a moved cell (7,740 nets). That route went from 12,572 violations in its first iteration to 1,003 in its second and stopped in its third on the same DRT-1231 at the same pin (``u_query/g_buffer[0].g_half[0].half_q[75]`` SI). Rerouting the neighbours does not help, so the pin is blocked by the legalized delay cell beside it, not by old wires. The next round should give the delay cells placement padding before legalization, or place them away from the pin that they serve. The round has no GDS and no sign-off verdict, and the figures above are the flow's, on its own extraction, not sign-off's.

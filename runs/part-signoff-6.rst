part-signoff-6: the partition's sign-off on part-eco-20
=======================================================

``signoff run signoff/attn_part.toml -j 8 --record --out build/signoff/attn_part`` (signoff 1.6d, variant ``eco4``) ran on the partition's fourth repair round (part-eco-20) and its views (``make part-views``). It took 23 minutes.

.. code-block:: text

   FAIL  clocks       10 of 11 items passed, 1280 s
           fail pending/*: nothing fails under the pending row attn_part:clocks: remove the row
   SIGNOFF FAIL attn_part (not signed off): 26 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every check passed but for the pending row of the clock slew that the round was for, under which nothing failed: the slowest clock pin reads 43.3 ps at TT (``u_result/entries[371]``), 0 of 9,990 over 60 ps. The row is removed, and the whole run is repeated without it (part-signoff-7).

.. list-table::
   :header-rows: 1

   * - Item
     - part-signoff-5 (third round)
     - part-signoff-6 (fourth round)
   * - setup at SS
     - +8.5 ps
     - +8.5 ps (``u_correct/op_low`` to ``u_accum/entry[597]``)
   * - hold at FF
     - +3.8 ps
     - +3.8 ps (``g_bank[1].u_bank/rd_half_q`` to ``u_result/entries[1459]/SI``)
   * - clock slew at TT
     - 79.7 ps on 13 pins
     - 43.3 ps, 0 pins over
   * - open nets, router violations, shorts
     - 0, 0, 0
     - 0 of 57,033, 0, 0
   * - static drop, VDD and VSS
     - 0.263%, 0.207%
     - 0.263%, 0.207% (estimate, SRAMs at the limits' power)
   * - power at TT in the workload
     - 58.68 mW
     - 58.68 mW (estimate for the SRAMs)
   * - utilization
     - 53.39%
     - 53.39%

drc found no judged marker on 59 of the die's 294 windows, and lvs traced 0 of 57,035 nets open with the SRAMs as their LEF pins. Both notes of the run stand: SRAM paths are estimates on typical-only views, and one set of RC rules serves the slow and the fast corner.

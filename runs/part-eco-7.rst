part-eco-7: the partition's fifth ECO round, with only the edited nets routed again
=====================================================================================

The third round (part-eco-5) left two misses in the partition's whole run: 7 loads of the select ``u_result/net8254`` at up to 323.1 ps at FF against 320 ps, and 10 ``u_result`` clock pins at 69.9 ps at TT against 60 ps. The fourth round's edits mended both, but its full reroute detoured a clock leaf and missed hold by 23 ps at FF (part-eco-6), and every partial route of the partition had stopped on DRT-1231 at a register far from the edits (part-eco-3, part-eco-5). This round makes the fourth round's edits on the third round's result and routes only the nets that they change, so that no other wire moves.

Edits
-----

``make part-eco5`` (flow variant ``eco5``, ``flow/scripts/tile_eco.tcl`` with ``ECO_REROUTE = edited``), on the third round's final database and extraction. The session read setup +12.3 ps and hold +3.2 ps, and made these edits:

- four ``BUFx4f`` repeaters on ``u_result/net8254``, 9 loads each;
- ``eco5_clock_buffer_4`` on 6 far clock pins of ``clknet_3_5_0_u_result/segment_clock[12]`` and ``eco5_clock_buffer_5`` on 8 of ``clknet_3_7_0_u_result/segment_clock[3]``, and ``clkbuf_3_7_0_u_result/segment_clock[14]`` from ``BUFx12`` to ``BUFx24``;
- one delay cell for the hold miss of -0.6 ps that the clock edits made.

The session then read setup +12.3 ps, hold +1.7 ps, no data pin over 320 ps and no clock pin over 60 ps at SS. The 8 new and resized cells were legalized with every other cell locked, and 13 nets were routed again.

Route
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Settings
     - Result
   * - 1
     - the edited nets, with the fourth round's 0.27 um keep-out at the north and south edges (8 threads)
     - stopped on DRT-1231 at ``u_result/entries[643]`` SE (net ``net8497``) at 90% of iteration 0, after 15 minutes
   * - 2
     - and ``net8497``
     - 832 markers after iteration 0 and 665 after iteration 1; stopped on DRT-1231 at ``u_value_buffer/g_word[3].word_q[35]`` D (net ``rsp_data_q[99]``) as iteration 2 began, the same pin as the fourth round's partial route in part-eco-5
   * - 3
     - and ``rsp_data_q[99]``, markers written every iteration (10 threads)
     - 832 and 664 markers after iterations 0 and 1; stopped by hand after the markers were read
   * - 4
     - the clock nets' non-default rule taken off before the route (``ECO_CLEAR_NDR``), no edge keep-out
     - 165, 19, 4 and 0 markers after iterations 0 to 3, 13 minutes

The 665 markers of the third try's report after iteration 1:

::

    284 Metal Spacing M2   clock net and VDD or VSS
    189 Metal Spacing M1   clock net and VDD or VSS
     71 Metal Spacing M2   clock net and another net
     24 Metal Spacing M1   clock net and a cell
     59 Short or spacing   edge keep-out and a kept wire (M2 to M6)
     38 others

The 145 nets that the tree builder gave a rule of double spacing (``CTS_NDR_*``) kept their wires, and the router read those wires as too close to the supply rails where they leave their drivers' pins on M1 and M2. These markers did not clear from one iteration to the next, and each iteration ripped up and routed again the nets around them. Why a rip-up then stopped on DRT-1231 was not shown. A probe of ``u_result/entries[643]`` found its kept wire landing at the west end of the SE pin and the session's preferred access point at the east end. ``ECO_CLEAR_NDR = 1`` now takes the rule off those nets before a partial route; their wires keep their shapes and their double spacing. The edge keep-out met the third round's wires on the edge tracks, which the tile was already routed against (tile-eco-5), so this round has none. The two nets that DRT-1231 named are routed again in the fourth try too (``flow/attn_part/eco5_nets.txt``), although the route may no longer need it.

Results
-------

On the new extraction setup read +12.4 ps and hold -7.1 ps at one register input (``u_result/entries[837]``); the flavor pass moved that register from LVT to RVT and hold rose to +0.3 ps. The flow's final report lists no slew, capacitance or fanout violation (worst slew 297.7 ps against 320). The round took 48 minutes from the edit session to the GDS.

.. image:: img/part-eco-7.png
   :alt: the partition after its fifth ECO round, signal and clock wiring on M2 to M6 over the eight SRAMs, supply left out (flow/scripts/layout_image.tcl)

The partition's LEF of this round is the same file as the third round's, so the tile's abstract stands. Its views were written one corner a session (``make`` on ``PART_ECO5_VIEWS``).

Sign-off
--------

A first ``signoff run signoff/attn_part.toml -j 8`` on this round was stopped after 20 minutes: electrical failed only on its pending row, which had nothing under it, and the clock slew at TT read 56.3 ps at most (``u_result/entries[1348]``), so the ``attn_part:clocks`` row would have failed the same way. Slack (36 of 36), equivalence, LVS, the grid, the drop, macros, routing, coverage, bench and gate-level simulation had passed. Both rows were removed and the whole run made again:

``signoff run signoff/attn_part.toml -j 12 --record --out build/signoff/attn_part`` (signoff 1.6d, variant ``eco5``, 19 minutes):

::

    PASS  electrical   13 of 13 items passed, 150 s
    PASS  slack        36 of 36 items passed, 158 s
    PASS  drc          3 of 3 items passed, 1012 s
    PASS  clocks       10 of 10 items passed, 1066 s
    PASS  ir           2 of 2 items passed, 1120 s
    SIGNOFF PASS attn_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check (sign-off)
     - third round (part-eco-5)
     - fifth round
   * - setup at SS
     - +12.2 ps
     - +12.3 ps
   * - hold at FF
     - +3.2 ps
     - +0.3 ps
   * - worst data slew
     - 323.1 ps at FF on 7 pins
     - 282.5 ps at TT, no pin over 320 ps at any corner
   * - clock slew at TT
     - 69.9 ps on 10 pins
     - 56.3 ps (``u_result/entries[1348]``)
   * - drop, VDD and VSS
     - 0.29% and 0.32%
     - 0.29% and 0.32%
   * - deck, LVS, equivalence, gate-level simulation, bench, coverage, mutants, routing
     - pass
     - pass

Hold at FF has 0.3 ps to spare, where the tile's flat timing found hold inside a partition a few picoseconds worse than alone. The own flat check over both levels reads it (tile-eco-6).

Not run: a route of this round at another thread count (the detailed route took 13 minutes on 10 threads).

part-eco-4: the partition's second ECO round with a full reroute
================================================================

The second ECO round (``make part-eco2``) had stopped four times on DRT-1231 in partial reroutes, each time at a pin that no edit touched (part-eco-3). This run gives it the first round's full reroute (``ECO_REROUTE = all``): the same edits on the first round's result, then every signal net routed afresh. It ran in the flow variant ``eco2`` (``make part-eco2 PART_ECO_VARIANT=eco2``), on copies of the first round's files, so that the partition that the tile reads stayed that of the first round. 4 threads, at a lower priority beside the tile's ECO.

Edits
-----

The same as in part-eco-3, on the first round's extraction: 3 cells to SLVT for setup (-2.4 ps to 0.0 ps), ``clkbuf_3_7_0_u_result/segment_clock[7]`` to ``BUFx24`` and 4 far-pin clock buffers for the clock slew, and 13 delay cells in front of ``u_result`` scan inputs (hold -8.1 ps to +3.1 ps in the edit's estimate). 18 cells placed, 36 nets edited, 55,707 nets routed afresh.

Route and flavor pass
---------------------

The detailed route ended with no violation after 7 iterations (15,642, 1,769, 1,151, 21, 3, 3, 0) in 3 h 17 min. On the new extraction the partition read setup -13.4 ps and hold -10.4 ps, because the reroute changed the wires of every path. The flavor pass moved 43 cells one flavor slower for hold (to -0.7 ps) and 5 faster for setup, which stayed at -13.5 ps. The final report and GDS were written in ``eco2``.

Sign-off
--------

``signoff run signoff/attn_part.toml -D variant=eco2 --only slack,clocks -j 3`` with its own ``--out`` (``[vars]`` in the configuration names the variant), signoff 1.6d, 35 minutes:

.. list-table::
   :header-rows: 1

   * - Check
     - part-signoff-2 (first round)
     - this run (second round)
   * - setup at SS
     - -6.9 ps, 3 endpoints
     - -17.9 ps, 2 endpoints (``u_correct/op_low`` to ``u_result/entries[598]``), TNS -20.1 ps
   * - hold at FF, func and shift
     - -8.1 ps, 1 endpoint
     - -0.7 ps, 1 endpoint (``u_result/entries[1202]`` to ``entries[178]`` SI)
   * - clocks
     - clock slew 64.9 ps at TT on 17 pins
     - every item passes; the check failed only because the pending row ``attn_part:clocks`` had nothing under it

The round closes the clock slew, and nearly closes hold, but the full reroute costs the setup paths from ``u_correct`` into ``u_result`` 11 ps, which the flavor pass did not win back (5 cells one flavor faster, none kept for hold). The first round's partition therefore stays the one that the tile reads.

Not run
-------

The whole sign-off run of this result (only slack and clocks were run), its views, and a tile against them. The partition that the tile reads is still that of the first round (part-signoff-2).

part-eco-3: a second ECO round on the partition
================================================

``make part-eco2`` runs the four sessions of ``make part-eco`` again on the first round's result (``6_1_fill``), with the round's own names (``6_0_eco2_*``, cells ``eco2_*``): clock pins over 58 ps at the slow corner (the typical corner, which sign-off judges against 60 ps, reads about 0.9 of it), capturing flops of setup misses to SLVT where their hold slack allows (``ECO_SETUP_FLOPS``), delay cells on hold misses, then a partial reroute, extraction and threshold-voltage passes. The first round's views stay those of the tile and of part-signoff-2; this round ran beside the tile's route in flow variants ``eco`` (first attempt) and ``eco2``, on 3 or 4 threads.

Edits
-----

From the flow's extraction of the first round (setup -2.4 ps, hold -8.1 ps):

- 3 cells to SLVT on the setup paths: setup 0.0 ps. No capturing flop was changed.
- ``clkbuf_3_7_0_u_result/segment_clock[7]`` to ``BUFx24`` (10 pins, driver edge 43.4 ps), and 4 far-pin clock buffers on ``segment_clock[1]`` (two nets), ``[5]`` and ``[9]``. 9 clock pins stay over 58 ps in the edit's estimate, where the new nets have no wires yet.
- 13 delay cells (``HB1xp67``) in front of scan inputs of ``u_result`` below 5 ps of hold, among them ``entries[1027]`` SI at -8.1 ps.
- 18 cells placed, 36 nets edited; estimate after the edits: setup 0.0 ps, hold +3.1 ps.

Reroute
-------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed afresh
     - Result
   * - every net with a pin within 10 um of a moved cell (``near``)
     - 7,425
     - stopped on DRT-1231 at ``u_accum/entry[444]`` SE after 39 min of the first iteration (3 threads); no moved cell lies near ``u_accum``
   * - only the nets whose pins all lie within 10 um, and the edited nets (``local``)
     - 5,906
     - stopped on DRT-1231 at the same pin after 34 min of the first iteration (3 threads)
   * - ``local``, and the net of that pin (``ECO_REROUTE_PINS``), as the sign-off notes advise
     - 5,907
     - passed that pin: the first iteration ended after 37 min (6 threads) with 3,529 violations, the second stood at 2,045 at 70% after 22 min; stopped there at the end of the session, so no routed database, extraction, flavor pass or GDS

A fourth attempt ran the same settings from the first round's result again, at 5 threads beside tile-route-3 (held for an hour while CI ran). Its first iteration again ended with 3,529 violations, the second with 730, and the third stopped at 70% (618 violations) on DRT-1231 at ``u_value_buffer/g_word[1].word_q[28]`` D, another pin far from every edit.

The first try of the third attempt stopped at once on FLW-0954, since the pin name's ``$`` was taken by the inner make; the make variable is now escaped for both make levels.

Not run: the round to its end, its GDS and views, and a sign-off run of its result. The partition's result stays that of the first round (part-signoff-2), and the tiles of tile-route-2 and tile-route-3 were built and signed off against it. A partial reroute of this partition has now stopped on DRT-1231 three times, each time at a pin that none of the edits touched; the next attempt is the full reroute of the first round (``ECO_REROUTE = all``), which took about an hour and a half there.

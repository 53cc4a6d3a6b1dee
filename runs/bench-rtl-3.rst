bench-rtl-3: the stall mend and its two regression benches
==========================================================

Two hangs with legal input had one shape: while ``pair_stall`` was high the walker held value requests that the work behind the stall needed. The RTL of commit ``ed156d4`` mends both, and the benches of commits ``8993dbb`` (tile) and ``6037a1b`` (partition) catch them. Each was run against the RTL before the mend (``804bba1``) and after it.

In the first, a result's header words left before any of its row pairs was drained, and the spine then served that engine alone until the result's seventh beat. With the result port held low, engine 0 had sent its header and waited on the adds of its last token, whose value request sat in the walker's delay line, frozen by ``pair_stall``. Engine 1 raised the stall: its value lanes waited on the scoreboard for rows of a result that could not drain, because its previous result sat in the spine behind engine 0's. The first word of a result is now offered only when every row pair is drained (``eng_result.sv``).

In the second, at eight lanes, two results were pending, so the key lanes held the third query's last token, the key buffer filled, and ``key_credit_low`` froze the whole walk, with the first query's last value request in the delay line. The stall request and the pair stall are now two bits (``eng_walker.sv``, ``attn_part.sv``, ``spine_stall.sv``, ``attn_tile.sv``). A key stall holds the key walk of both engines alone, and a value stall (value credits or the scoreboard) holds the whole walk as before.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL before the mend (``804bba1``)
     - RTL after the mend (``ed156d4``)
   * - tile bench, ``result_hold:hold`` (776-cycle hold)
     - hang: no progress for 6,001 cycles, results pending 1 3 0 0
     - pass
   * - tile bench, ``result_hold_mirror:hold``
     - hang, results pending 0 0 1 3
     - pass
   * - tile bench, ``own_queries:sparse`` (10% ready)
     - hang on 40 of 40 seeds
     - pass on 30 of 30 seeds
   * - hold length that hangs ``result_hold``
     - 240 cycles or more
     - none of 1 to 5,000 cycles from 0 to 20 cycles after the first beat
   * - partition bench, eight lanes, value reads 30 cycles late, 17 runs
     - 6 hangs (seeds 7, 8, 10, 12, 13, 15)
     - 17 of 17 pass
   * - partition bench sweeps of 200 seeds
     - 72 hangs at eight lanes, 21 at four
     - none, with jitter of 60 and 120 cycles and result stalls of 0 and 40%
   * - tile bench, 12 runs (``signoff --only bench``)
     - 12 of 12 (old runs)
     - 16 of 16 items, 12 runs in 20.5 to 23.1 s
   * - ``token_cycles``
     - 16.00
     - 16.00
   * - workload cycles
     - 7,064
     - 7,080
   * - coverage, lines and branches (tile)
     - 99.87%, 99.87% (``f6df3a0``)
     - 99.87%, 99.88%
   * - mutants, all and control (tile)
     - 29 of 30, 17 of 20 (``f6df3a0``)
     - 30 of 30, 17 of 20 (survivors 91, 96 and 109 as before)
   * - coverage, lines and branches (partition)
     - 100%, 100% (part-signoff-1)
     - 100%, 100%
   * - mutants, all and control (partition)
     - 93%, 95% (part-eco-7; survivors 19, 23 and 95)
     - 28 of 30 (93%), 20 of 20 (survivors 19 and 23)

``make bench`` (``signoff --only lock,design,bench,coverage,mutants`` on the tile) passed every check on commit ``8993dbb``. The bench's runs take 0 to 5.7% more cycles than before, because each result now leaves after its drain. The token rate is unchanged.

Weaknesses. The partition bench's run with the fixed 30-cycle value delay alone does not hang the old RTL: in this model of the spine the hang needs a phase between the value credits and the query boundaries that only the jittered delays reach, so the bench runs 16 seeds. It models the partner engine as idle and the spine's command timing approximately. The tile bench cannot add a run (sign-off takes at most 12), so the three cases run in the lockstep run after that case. ``signoff run signoff/attn_part.toml --only lock,design,bench,coverage,mutants`` passed every check on the same RTL. Its mutant 95 (``eng_value.sv`` line 78, which dropped only a pair stall) is now caught.

own-checks-2: the project's own layout checks over both levels on the fixed outline
===================================================================================

``make -k own-layout-self-tests check-flat-timing check-clocks check-latency check-slvt check-outline check-channels``, then ``make check-views`` and ``make check-ir-share``, on the tile's second repair round (tile-eco-8) with the partition's third round (part-eco-10), reading both levels' final netlists and parasitics from the sign-off folders of part-signoff-3 and tile-signoff-1 (flow and checks of commit ``9781614``). Every self-test failed on its bad input, as it should. Figures on SRAM paths rest on typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Key lines
   * - flat timing (both levels' netlists and SPEF, nets across partition pins joined; func and shift at SS and FF)
     - FAIL
     - setup +14.1 ps at SS (func); hold -3.5 ps at FF in func on 3 endpoints (TNS -7.0 ps), the worst ``cmd_data[25]`` to ``u_cmd/data_high[9]``, whose minimum input delay counts from a partition register clocked at 321.4 ps at FF (``u_part_nw/u_key_buffer/g_word[7].word_q[1]``) against the capture at 407.8 ps; shift: setup +787.6 ps, hold +3.3 ps at FF. On the earlier outline: -18.6 ps on 474 endpoints
   * - clock insertion and skew over both levels (SS)
     - FAIL
     - spine flops 515.8 to 575.9 ps; partition flops 506.9 to 625.2 ps (latest ``u_result/entries[550]`` in each partition); SRAMs 475.7 to 517.8 ps; at most 625.2 ps against 595, spread 149.6 ps against 100 (earlier outline: 617.0 and 153.0 ps); ring_clk 107.6 to 121.6 ps
   * - SRAM clock offset
     - 12 of 32 within
     - in each partition the same pattern: ``g_bank[0]`` both halves 43.5 and 43.6 ps and ``g_bank[1].g_half[1]`` 37.9 ps ahead of their 84 driving registers (within 30 to 50 ps); ``g_bank[1].g_half[0]`` 59.6 ps, ``g_bank[2]`` 56.3 and 56.5 ps, ``g_bank[3]`` 63.6 and 63.8 ps ahead (outside)
   * - farthest-bank latency in timing
     - PASS
     - 10 stages from the request register to the key and to the value lane operand registers (limit 10), smallest stage slack 490.4 ps
   * - SLVT share
     - PASS
     - partition 20.9%, spine 26.1%, whole tile 21.9% (at most 35%)
   * - partition outline
     - PASS
     - core 128.79 x 206.01 um, die 130.95 x 208.17 um, 60,923 cells (8,540.7 um2) and 8 macros (5,617.9 um2), **53.36%**, aspect 1.600 core and 1.590 die
   * - channels
     - PASS
     - west and east channels 11.862 um (at most 12), spine 63.738 um, margins 5.094 to 5.184 um
   * - hand-off views
     - PASS
     - partition: 1,197 signal pins, 422 clock-to-output arcs, fast/slow median 0.59; tile (``make tile-views``): 839 signal pins, 273 arcs, median 0.67
   * - IR share through both levels
     - see tile-signoff-1
     - 

The latest registers over both levels are now the partition's ``u_result`` entries: ``entries[550]`` at 372 ps inside the partition at SS in part-signoff-3's timing, against a register mean of 281 ps on part-route-1's database. The ``u_result`` leaves carry the repair rounds' clock buffers (one of them 44.7 ps at FF on its routed wire, part-eco-9); whether ``entries[550]`` is behind one was not traced. The spine's registers, balanced to the partition's mean insertion (tile-cts-6), lie inside the cap. The tree stage hung each macro clock 40 ps ahead of its registers' mean on placement estimates (part-cts-2), and the first repair round's edit resized five macro clock buffers to ``BUFx8`` for their edges (part-route-1); which of the misses that resize moved was not traced, and the offsets were not set again after the rounds.

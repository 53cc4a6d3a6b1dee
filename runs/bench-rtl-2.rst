bench-rtl-2: four lanes, and the spine fixes for placed timing
==============================================================

The RTL of commit ``7be4ba0`` was run under ``signoff`` (lock, design, bench, coverage and mutants) from the project's root on 4 threads. It is the first build with ``LANES`` = 4, the value that comes nearest the planned 26,000 cells a partition (44,875 cells at synthesis, against 60,609 with 8 lanes).

The first bench run at four lanes passed every run but read 16.03 cycles a token, so the locked goal of token_cycles x lanes at most 64 read 64.12. A cycle log of every engine showed no lost cycle in the walk (3,072 key requests of engine 0, one every 2 cycles, with no freeze). The 11 cycles were lost once, in the drain of engine 0's last query, whose last token rescales. Its weight left the exponential 9 cycles before the token's first add, the 16-cycle correction pass ran from there, and the drain, which is younger, waited behind it. The other engines' last results came late because the spine sends results one at a time.

.. code-block:: text

   drain_start  1582 2606 3630 4654 5678 6702     (every 1024 cycles)
   first read   1584 2608 3632 4656 5680 6714     (the last one 10 cycles late)
   result_done  1603 2627 3651 4675 5699 6734

At four lanes the value requests now trail the keys by 2P + 11 = 43 cycles instead of P + 17 = 33, so the pass of a last-token rescale ends before that token's adds. Eight lanes keep P + 17, where the four-entry weight queue is already full.

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-rtl-1 (8 lanes)
     - 4 lanes, before
     - bench-rtl-2
   * - token_cycles
     - 8.00
     - 16.03
     - 16.00
   * - token_cycles x lanes (goal at most 64)
     - 64.0
     - 64.12
     - 64.0
   * - bench runs
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - lines, branches covered
     - passed
     - not run
     - 99.6%, 99.0%
   * - mutants, all and control
     - 27 of 30, 17 of 20
     - not run
     - 29 of 30, 16 of 20

The bench's 12 runs took 27.4 s of simulation together. Five mutants survive. Two are in queue 0 of the crossbar (a stored address bit of entry 4 stuck at 1, and ``push_granted`` inverted), because no run backs port 0's queue up five entries deep. One is the round-robin pointer of one bank (fixed priority gives the same data, so only a fairness or cycle-count check can catch it). Two are the known ones in ``cmd_start_queue``. None has a test yet.

bench-rtl-1: testbench, coverage and mutants on the RTL
=======================================================

The first complete RTL of both levels was run through ``signoff`` on commit ``c92db8d``, in two runs: lock, design and bench, then coverage and mutants. All twelve bench runs pass, and the workload run retires a token every 8.00 cycles per engine at 8 lanes, which is the specification's rate exactly.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  bench        16 of 16 items passed, 274 s
   figures: bench_lanes=8 bench_token_cycles=8 bench_cycles=3983
   PASS  coverage     3 of 3 items passed, 414 s
   PASS  mutants      2 of 2 items passed, 1006 s

.. list-table::
   :header-rows: 1

   * - Mutant draw
     - Caught
     - Survived
     - Proved without effect
     - Bar
   * - all modules
     - 27 of 30
     - 3
     - 0
     - 26
   * - control logic
     - 17 of 20
     - 3
     - 1 (replaced)
     - 14

The six survivors need better tests. They are listed as the run gave them:

.. code-block:: text

   rtl/tracker_unit.sv:274: u_tracker.slot_mask[7] stuck at 0 (bit 1 of 2)
   rtl/xbar_grant.sv:84: won[q] && head_valid[q] && head_bank[q] == 4'(b) stuck at 0, bank 11 round-robin pointer
   rtl/fill_bank_write.sv:29: lane_half[0] inverted in select[j] & lane_half[j], bank 15
   rtl/cmd_start_queue.sv:55: written[0] stuck at 1 in written[!stream_pointer[s]]
   rtl/tracker_unit.sv:245: page_start[0] stuck at 0 in lane_write[j] && page_start[j], slot 14
   rtl/cmd_start_queue.sv:107: cmd_reset_n stuck at 1 as the condition of valid[i] <= 1'b0

Three of them touch banks or slots that no case reaches with lane 0 (bank 15, slot 14) or engine 1 (slot 7). The round-robin pointer of bank 11 changes only the order of grants under contention, which the results do not show. Gate simulation, equivalence and the other checks that need a netlist were not run.

A follow-up run on commit ``0e1459a`` added case ``shared_half`` to the seed-13 bench run. It maps lane 0 into bank 15 and puts several slots of a stream on one half, with starts accepted long before their loads, so a wrong reader mask, half select or page-start bit makes a read meet a write. The same draw then left three survivors, against six:

.. code-block:: text

   PASS  design       14 of 14 items passed, 20 s
   PASS  bench        16 of 16 items passed, 400 s
   PASS  mutants      2 of 2 items passed, 933 s
   survivor 12 (all): rtl/xbar_grant.sv:84: ... u_xbar.u_grant.g_bank[11].mask_next
   survivor 97 (control): rtl/cmd_start_queue.sv:55: ... written_behind
   survivor 108 (control): rtl/cmd_start_queue.sv:107: u_reset.cmd_reset_n stuck at 1 ...

The round-robin pointer of bank 11 changes only the order of grants, and the specification states no bound on a loser's wait that the ports could show. The ``written_behind`` mutant costs the fill one cycle at a query boundary and changes nothing else. The reset mutant is not observable, because ``written`` is read only while its entry is valid, and the push that validates an entry clears it. These three stay open until the specification gives a property that a test at the ports can hold them to.

part-eco-8: the partition's repair round on the fixed outline
=============================================================

The routed partition of part-route-1 went through the repair round (``make part-eco``, 8 threads, flow of commit ``b013225`` with ``flow/flow.mk`` as in ``78f888c``, beside the tile's route on 6 threads). Figures are at SS and FF in func with 5% OCV on the round's own extraction; the SRAM views are typical-only, so figures on SRAM paths are estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - edit session (``part_eco_edit.tcl``)
     - 3 min
     - the same lines as in part-route-1, where the session first ran: early clocks for ``u_correct/op_digit[3]`` and ``u_value/slot``, 3 port buffers, 9 clock buffers on ``u_result`` leaves and 7 resized drivers (5 of them macro clock buffers, to ``BUFx8``), 125 delay cells; edited setup 9.8 ps, hold 2.1 ps, 290 nets edited
   * - route of every signal net (``part_eco.tcl``)
     - 91 min
     - 144 cells placed, 56,829 nets routed afresh; detailed route 18,370, 2,776, 1,818, 39, 3, 3 and 0 violations after iterations 0 to 6
   * - extraction, flavor pass (``part_eco_rcx.tcl``, ``part_eco_vt.tcl``)
     - 3 min
     - see below
   * - final report, GDS
     - 9 min
     - 

The flavor pass on the round's extraction:

.. code-block:: text

   eco: rerouted setup 2.0 ps, tns 0.0 ps, hold -27.1 ps, tns -142.2 ps
   eco: 99 cells one flavor slower for hold            hold -16.5 ps, tns -34.5 ps
   eco: 21 cells one flavor faster for setup           setup 14.7 ps
   eco: 14 pins over 320 ps, 4 drivers one flavor faster, 2 pins left over

   hold at FF after the pass (worst endpoints)
   u_result/entries[1030]$_DFF_P_/SI        -16.53
   g_bank[0].u_bank/rd_addr_q[1]$_DFF_P_/D   -7.54
   u_result/entries[1495]$_DFF_P_/SI         -4.88
   u_result/entries[1028]$_DFF_P_/SI         -2.78
   u_result/entries[68]$_DFF_P_/SI           -1.27
   u_result/entries[549]$_DFF_P_/SI          -1.09
   u_result/entries[819]$_DFF_P_/SI          -0.28
   u_result/entries[550]$_DFF_P_/SI          -0.15

The worst hold path is a scan hop between two ``u_result`` segments: ``entries[388]`` is clocked through ``g_segment[4]``'s gate at 155.7 ps at FF and ``entries[1030]`` through ``g_segment[10]``'s gate and a leaf of 43.4 ps at 219.1 ps, so the hop has 63 ps of clock skew against 50 ps of data delay. The edit's delay cells had met every hold endpoint on the edit's own estimate of the old wires (+2.1 ps); the route of every net moved them by up to 29 ps. Setup ends at +14.7 ps.

Decision
--------

A second round on this one (``eco2``, ``PART_ECO2_SETTINGS`` in ``flow/flow.mk``): delay cells on the endpoints still below 5 ps of hold, and a route of the edited nets only, as the fifth round on the earlier outline (part-eco-7), so that the clock leaves keep their wires. The tile's first repair round runs meanwhile against this round's views; the tile's second round takes the second partition round's views and abstract.

Not run on this round: its ``signoff`` run and the own checks (the second round's results replace it).

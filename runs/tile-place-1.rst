tile-place-1: first placement of the tile
=========================================

The tile was synthesized with the partition as a black box, floorplanned with the four partition abstracts from part-place-1 around a 40 um spine with 12 um channels, and placed at 943 ps. The spine RTL was close to that of the first integration snapshot (commit ``c45c784``). The die is 327.6 x 463.9 um, derived from the partition outline of part-place-1.

.. code-block:: text

   Design area 131309 um^2 87% utilization.
   wns -473.1 ps, tns -448570.9 ps
   slack    levels endpoint                                            startpoint
   -473.1   28     u_xbar/g_queue[3].u_queue/held_request[4]$_DFFE_PP_/D u_xbar/g_queue[3].u_queue/in_request[12]$_DFF_P_/QN

The worst paths are the grant loop of the crossbar: from a request queue's input register through the bank arbiters and the merge compare back to the queue's head register, 28 levels. This run had no fence, so nothing held the queues and arbiters together at the middle of the spine, where the specification places them. The 87% counts the four partition blocks (122,600 um2 of the 131,309) with the spine's cells, so the spine and channels themselves are about a third full. A fence that holds the queues and arbiters at the middle of the spine is the next step in the flow. The loop also needs fewer levels in the RTL, for example a registered per-bank grant with the queue head kept valid until the grant returns.

Cells per unit after synthesis, 49,909 in all:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - crossbar (``u_xbar``)
     - 23,575
     - 5,040
   * - results (``u_res``)
     - 6,790
     - 2,372
   * - bank writes (``u_bank_write``)
     - 6,269
     - 1,184
   * - tracker (``u_tracker``)
     - 5,251
     - 824
   * - command (``u_cmd``)
     - 3,061
     - 692
   * - registers (``u_regs``)
     - 2,826
     - 342
   * - fill buffer (``u_fill``)
     - 1,204
     - 583
   * - ring node and port
     - 890
     - 217

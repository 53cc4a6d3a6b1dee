tile-place-2: the tile placed with the fill write stage and the flat grant
=========================================================================

The tile of commit ``7be4ba0`` was synthesized and placed at 943 ps on 4 threads with the flow of commit ``894472c`` (arbiter fence, INCLUSIVE softening before legalization, no placement optimizer after it). The partition views were written from the clock-tree database of part-cts-1 (LANES = 4), so the partition arcs carry its tree and its placement parasitics, and every figure that crosses a partition is an estimate. The tile outline follows from the partition's, at 307.692 x 432.000 um.

tile-place-1 was limited by the fill path (``u_fill`` keep bits through the lane select into ``u_bank_write/bank_wr_data``, 24 to 27 levels and about 600 ps of wire) and by the crossbar's grant loop. The fill now registers its lane word, bank, half and address once before the bank write registers, and the tracker counts the added stage, so a slot becomes full on the edge where its last write enters the SRAM. Each bank's arbiter keeps a 3-bit pointer, merging is limited to the same port of the pair's other engine, and each queue computes its next state for both outcomes of the grant. The fill's ready is also computed for both outcomes of the pop.

.. code-block:: text

   Design area 113388 um^2 86% utilization.
   wns -3.7 ps, tns -4.6 ps
   slack    levels endpoint                                                     startpoint
   -3.7     16     u_fill/kv_tready$_SDFF_PN0_/D                                u_fill/read_pointer$_SDFF_PN0_/QN
   -0.7     14     u_xbar/g_queue[5].u_queue/head_request[1]$_DFFE_PP_/D        u_xbar/g_queue[1].u_queue/head_valid$_DFF_P_/QN
   3.1      17     u_fill/count[1]$_SDFF_PN0_/D                                 u_fill/read_pointer$_SDFF_PN0_/QN
   4.4      13     u_xbar/u_grant/bank_rd_addr_n[60]$_DFF_P_/D                  u_xbar/g_queue[1].u_queue/head_valid$_DFF_P_/QN

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-place-1
     - fenced run on the old RTL
     - tile-place-2
   * - WNS after placement, SS
     - -473 ps
     - -211.5 ps
     - -3.7 ps
   * - TNS
     - -448.6 ns
     - -195.5 ns
     - -4.6 ps
   * - spine cells after synthesis, with buffers
     - 49,909
     - 50,513
     - 49,187
   * - spine cells by the size count (no buffers or ties)
     - not taken
     - 45,577
     - 42,755

The placed tile is within the specification's -47 ps. The worst paths left are the fill's ready loop (read pointer to ``kv_tready`` through the tracker, about 160 ps of wire each way) and the grant loop inside the fence. The 86% counts the four partition blocks with the spine's cells. The spine is 42,755 cells by the count of ``signoff``'s size check, within its 1.5 x 32,000, and about 2.7 times the planned 16,000.

.. image:: img/tile-place-2.png

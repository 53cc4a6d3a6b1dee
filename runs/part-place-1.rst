part-place-1: first placement of the partition
==============================================

The partition was synthesized, floorplanned and placed at 943 ps from an early snapshot of its RTL (before commit ``c45c784``), with scan flops swapped in and four chains stitched by location. It ran on 8 threads in about 80 minutes: synthesis 6, floorplan 19 and placement 53, of which 21 went to timing repair after global placement.

.. code-block:: text

   Design area 15350 um^2 51% utilization.
   wns -344.0 ps, tns -761701.1 ps
   slack    levels endpoint                         startpoint
   -344.0   39     u_result/entries[1364]$_DFF_P_/D u_value/add_token[1]$_SDFFE_PP0P_/QN
   -342.8   39     u_correct/write_data[20]$_DFF_P_/D u_value/add_token[1]$_SDFFE_PP0P_/QN

The worst paths ran from the value lanes' token register through the accumulator add and the correction and drain multiplexing into the result buffer, 39 levels deep. The partition's RTL was still changing while this run was made. Run part-place-2 is the same flow on the committed RTL.

Cells per unit after synthesis (hierarchical, Yosys without ABC), 61,777 in all:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - value lanes (``u_value``)
     - 16,633
     - 442
   * - correction (``u_correct``)
     - 10,826
     - 633
   * - score lanes (``u_score``)
     - 7,072
     - 643
   * - accumulator file (``u_accum``)
     - 4,759
     - 1,536
   * - result buffer (``u_result``)
     - 4,081
     - 1,877
   * - exponential (``u_exp``)
     - 2,617
     - 174
   * - sum (``u_sum``)
     - 2,577
     - 226
   * - query buffers (``u_query``)
     - 2,564
     - 1,124
   * - response buffers (key, value)
     - 2,549, 2,369
     - 1,120, 1,088
   * - banks (4)
     - 1,872
     - 600
   * - walker, queues, running maximum
     - 2,978
     - 501

The core was derived at 136.6 x 218.7 um (aspect 1.60) from this area at 53% utilization. Placed utilization was 51%.

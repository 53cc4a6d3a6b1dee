part-place-2: partition placement on the committed RTL
======================================================

This is the partition's part of the landing checks (``make ci``), run from a clean clone of commit ``fd3f4c0`` on 4 threads, with the same flow as part-place-1. The RTL is that of commit ``c92db8d``. Synthesis took 3.5 minutes, the floorplan 3, global placement 8 and timing repair 4, and the whole of ``make ci`` took 55 minutes.

.. code-block:: text

   outline: core 136.512 x 218.430 um, die 138.672 x 220.590 um
   Design area 15079 um^2 51% utilization.
   [INFO RSZ-0094] Found 1007 endpoints with setup violations.
       0* | ... |  -46.646 |     -123.0 |   -16803.1 |   1007 | u_accum/entry\[1302\]$_DFF_P_/D
    final | ... |    0.424 |        0.0 |        0.0 |      0 | u_accum/entry\[119\]$_DFF_P_/D
   wns -7.3 ps, tns -131.4 ps      (after detailed placement, SS, ideal clock)
   -7.3     21     u_accum/entry[1196]$_DFF_P_/D  u_correct/op_digit[0]$_DFF_P_/QN

.. list-table::
   :header-rows: 1

   * - Figure
     - part-place-1
     - part-place-2
   * - cells after synthesis
     - 61,777
     - 60,609
   * - WNS after placement, SS, func
     - -344 ps
     - -7.3 ps
   * - TNS
     - -761.7 ns
     - -0.13 ns
   * - placed utilization
     - 51%
     - 51%
   * - placement time
     - 53 min (8 threads)
     - 14 min (4 threads)

The placed partition is within the specification's 5% of the period (-47 ps) at this stage. The worst paths now run from the correction unit's multiplier digit register through a multiplier into the accumulator file, 21 levels, which is the read-add-write loop that the specification keeps in one cycle. They start from a register with a fanout of 59 behind two placement buffers, so the clock tree and the buffering at routing will move them. Clocks are ideal here, and the SRAM views are typical-only, so every figure is an estimate until the routed run.

``signoff --early`` on this placement gave SIGNOFF PARTIAL with nothing failing (sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3, taps on all 61,368 cells), and ``scripts/check_floorplan.py`` passed every item: corners and orientations of the eight macros, pin channels of 8 um, halos and channel blockages, every pin on the east edge on M4 and M6, ``clk`` and ``rst_n`` at the middle of the edge, the grid up to M6, 10,638 scan flops on four chains of 2,658 to 2,660 flops, none ending on a synchronizer.

.. image:: img/part-place-2.png

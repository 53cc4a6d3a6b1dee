tile-eco-7: the tile's route and first repair round on the fixed outline
=======================================================================

The tree of tile-cts-6 was routed and finished by the flow's own stages (``make tile-final``, 6 threads, flow of commit ``0ed0838``), and the routed tile went through its first repair round (``make tile-eco1``, 8 threads, flow of ``78f888c``) against the views of the partition's first repair round (part-eco-8), whose abstract replaced the one that the tile was laid out against. Both ran beside the partition's rounds on 6 to 8 threads. Figures are at SS and FF with 5% OCV; the partition views rest on typical-only SRAM views, so figures on SRAM paths are estimates.

Route of the tree database
--------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - global route
     - 7 min
     - overflow 0 on every layer, 1,137,125 um (tile-route-3 on the earlier outline: 234)
   * - detailed route
     - 64 min
     - 32,463, 8,168, 7,329, 565, 35, 3, 3 and 0 violations after iterations 0 to 7
   * - fill, final report, GDS
     - about 20 min
     - the flow's own drop analysis (all top straps fed) reads 5.6% VDD and 5.8% VSS; sign-off's analysis with the bumps as sources is the measure

Repair round
------------

The abstract of part-eco-8 obstructs the partition's layers from y = 0.139 to 207.995 um where the base abstract went from 0.067 to 208.103 um (12 of 12 obstructions smaller), so no tile wire lies near a new obstruction. On the routed tile's extraction, against the new views:

.. code-block:: text

   eco: extracted setup -69.2 ps, tns -3125.9 ps, hold -20.3 ps, tns -1566.7 ps, 761 pins over 320 ps
   eco: setup passes, 305 cells to SLVT, setup 10.1 ps
   eco: 90 slew limit violations by the timer's own count (partition input pins up to 858.8 ps at u_part_ne/bank_wr_addr[5])
   eco: 515 nets with a pin over 288 ps: larger drivers and 81 repeaters
   eco: slow edges mended, setup 10.1 ps, hold -20.3 ps, 491 pins over 320 ps (partition input pins among them)
   eco: hold passes 658, 170 and 18 delay cells, hold 5.0 ps
   eco: 1361 cells placed, 2384 nets edited, 58545 wires removed
   global route overflow 0; detailed route 32,293, 7,637, 7,104, 521, 73, 18, 10, 10 and 0 violations after iterations 0 to 8 (46 min)
   eco: rerouted setup 3.5 ps, hold -13.5 ps, tns -97.3 ps
   eco: 92 cells one flavor slower for hold, 18 one flavor faster for setup: setup 10.3 ps, hold -13.5 ps, tns -88.2 ps

The route of every net moved hold by up to 18 ps from the edit's estimate. The misses left are partition outputs captured by spine registers, mostly ``u_xbar/u_south/bank_data``: the worst, ``u_part_se/bank_rd_data[209]`` into ``bank_data[465]``, launches at the partition pin at 169.9 ps at FF plus 192.8 ps of the view's clock-to-output and is captured at 394.3 ps, through the spine's delay stages and the tap tree.

.. code-block:: text

   u_xbar/u_south/bank_data[465]$_DFF_P_/D   -13.52
   u_xbar/u_south/bank_data[469]$_DFF_P_/D   -10.18
   u_xbar/u_south/bank_data[475]$_DFF_P_/D    -9.87
   u_xbar/u_south/bank_data[252]$_DFF_P_/D    -8.30
   u_xbar/u_south/bank_data[473]$_DFF_P_/D    -8.02
   u_xbar/u_south/bank_data[222]$_DFF_P_/D    -6.35
   u_bank_write/bank_wr_data_n[323]$_DFF_P_/SI -4.94
   ... 20 endpoints below 0 in the round's report

Decision: a second tile round against the views of the partition's last round (part-eco-10), with delay cells at a 5 ps margin and a route of the nets near the edits only, so that the other wires keep the delays that the edit reads.

Not run on this round: ``signoff`` and the own checks.

tile-cts-5: the tile's clock tree around the fixed-outline partition
=====================================================================

The placed tile of tile-place-5 was given its clock tree (``make tile-cts``, 6 threads, flow of commit ``f75bc3a``) against the views of the partition's own final stage (part-route-1). Figures are at SS on placement parasitics with clock wires as M5; the partition views rest on typical-only SRAM views, so figures on SRAM paths are estimates.

.. code-block:: text

   balance: partition insertion 319.9 ps
   balance: round 1, partition pins 297.6, clk_tap_flops 483.7, clk_tap_gates 491.7, clk_tap_wide_gates 498.0, gates 470.6 to 596.5, target 617.6 ps
   balance: 5 delay stages ahead of clk_spine (20.0 ps each)
   balance: round 4, partition pins 296.0, clk_tap_flops 610.5, clk_tap_gates 619.8, clk_tap_wide_gates 620.1, gates 607.1 to 627.6, target 617.6 ps
   clk, spine flops  max  11319 pins  min 594.5  mean 618.3  max 639.9  spread 45.4 ps
   ring_clk flops    max    174 pins  min 118.6  mean 124.9  max 129.8  spread 11.2 ps
   worst slack max -3.56, worst slack min -1.04     (after the stage's repair)

The trunk brings the clock to the four partition pins at 295.5 to 296.6 ps, each of its steps (``clk_trunk_1``, ``clk_trunk_2``, ``clk_fork``, ``clk_turn_south``) 61 to 69 ps for about 124 um of wire and a ``BUFx16f``, against the plan's 230 ps for the whole trunk. The partition's view reads an insertion of 319.9 ps, so the balance puts the spine's registers at 617.6 ps, and the spine's flops lie at 594.5 to 639.9 ps: over the 595 ps cap over both levels on these estimates. On the earlier outline the routed tile missed the cap by 22 ps over both levels (617.0 ps, tile-eco-6). The insertion over both levels is the sum of the trunk and the partition's insertion; either needs to come down: a faster trunk (shorter steps on the wide upper layers, or larger drivers at the fork) or a lower balance target in the partition, whose 90th percentile is set by the late ``u_key_buffer`` and ``u_value_buffer`` word groups.

Not run: the tile's route, repair round, GDS, views, ``signoff`` and the own checks over both levels.

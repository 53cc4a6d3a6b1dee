part-eco-9: the partition's second repair round (hold after the first round's route)
===================================================================================

The first round's result (part-eco-8) went through a second round (``make part-eco2``, flow variant ``eco2``, 6 threads, flow of commit ``78f888c``, beside the tile's first repair round on 8 threads): the tile's repair script (``flow/scripts/tile_eco.tcl``) with ``PART_ECO2_SETTINGS``, a route of the edited nets only, extraction, flavor pass, final report and GDS. Figures are at SS and FF in func with 5% OCV on the round's own extraction; SRAM paths rest on typical-only views and are estimates.

.. code-block:: text

   eco: extracted setup 14.7 ps, tns 0.0 ps, hold -16.5 ps, tns -34.5 ps, 2 pins over 320 ps
   eco: 4 nets with a pin over 304 ps     (u_result/net8266 13+13+13+13 pins, net7481, net7497: 6 repeaters; word_select[5] to SDFHx3)
   eco: slow edges mended, setup 14.7 ps, hold -16.5 ps, 0 pins over 320 ps
   eco: 7 clock buffers or larger drivers on far u_result clock pins (58 ps at SS)
   eco: slow clock edges mended, 5 clock pins over 58 ps, setup 14.7 ps, hold -8.9 ps
   eco: hold pass 1, 17 delay cells ... hold pass 2, 3 delay cells, hold 5.0 ps
   eco: 36 cells placed, 69 nets edited, 36 wires removed
   eco: non-default rule taken off 144 nets
   detailed route: 436, 41, 21 and 0 violations after iterations 0 to 3 (about 25 min)
   eco: rerouted setup 14.8 ps, tns 0.0 ps, hold -14.0 ps, tns -33.9 ps
   eco: 16 cells one flavor slower for hold, hold -13.0 ps, tns -23.1 ps; 0 pins over 320 ps

   worst hold endpoints at FF after the flavor pass
   u_result/entries[1348]$_DFF_P_/SI   -13.99
   u_result/entries[1030]$_DFF_P_/SI   -12.97
   u_result/entries[530]$_DFF_P_/SI     -4.45
   u_result/entries[498]$_DFF_P_/SI     -1.40
   u_result/entries[1414]$_DFF_P_/SI    -0.67
   u_result/entries[1111]$_DFF_P_/SI    -0.40

The worst is a scan hop from ``entries[452]`` (``g_segment[4]``, clock at 155.5 ps at FF) to ``entries[1348]`` (``g_segment[14]``), whose clock this round's own ``eco2_clock_buffer_9`` now drives: 44.7 ps through that buffer on the routed wire, which the edit had estimated about 18 ps faster, so the capture clock came at 224.3 ps. The slow edges (data and clock) were mended and setup held at +14.8 ps.

Decision: a third round (``eco3``) with delay cells only, the clock left alone (no ``ECO_CLOCK_SLEW``), and the same route of edited nets.

Not run on this round: ``signoff`` and the own checks (the third round replaces it).

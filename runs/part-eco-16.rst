part-eco-16: the partition's third repair round (delay cells alone)
====================================================================

The second round's result (part-eco-15) went through a third round (``make part-eco3``, 5 threads, flow of commit ``4d50518``, beside the tile's repair round and a clean-clone landing check): delay cells at a 5 ps hold margin with no clock change, a route of the edited nets, extraction, flavor pass, final report and GDS. Figures are at SS and FF in func with 5% OCV on the round's own extraction; the SRAM views are typical-only, so figures on SRAM paths are estimates.

.. code-block:: text

   eco: extracted setup 12.3 ps, tns 0.0 ps, hold -3.2 ps, tns -8.8 ps, 0 pins over 320 ps
   eco: hold pass 1, 14 delay cells, setup 12.3 ps, tns 0.0 ps, hold 5.0 ps, tns 0.0 ps
   eco: 14 cells placed, 28 nets edited, 14 wires removed
   detailed route: 7 and 0 violations after iterations 0 and 1
   eco: rerouted setup 12.3 ps, tns 0.0 ps, hold 5.0 ps, tns 0.0 ps
   eco: 0 pins over 320 ps, setup 12.3 ps, hold 5.0 ps

With no clock wire changed, the route kept the edit's estimate exactly. The round's abstract is the same file as the base, first and second rounds' (``cmp``). This is the partition's last round (``PART_FINAL_DIR``), which ``signoff`` and the tile's final stage read.

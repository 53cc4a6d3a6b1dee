part-eco-19: the partition's third repair round on part-eco-18
===============================================================

``make part-eco3`` (8 threads, flow of commit ``bc4a3f3``) ran the third round (delay cells only, the clock left alone, a route of the edited nets) on part-eco-18, beside the tile's repair round. Figures are at SS and FF in func with 5% OCV on the round's own extraction, and figures on SRAM paths are estimates (typical-only SRAM views).

.. code-block:: text

   eco: extracted setup 12.5 ps, tns 0.0 ps, hold -3.7 ps, tns -7.2 ps, 0 pins over 320 ps
   eco: hold pass 1, 12 delay cells, setup 12.5 ps, tns 0.0 ps, hold 5.0 ps, tns 0.0 ps, 0 pins over 320 ps
   eco: 12 cells placed, 24 nets edited, 12 wires removed
   eco: every signal net of two or more pins has a wire
   eco: rerouted setup 12.5 ps, tns 0.0 ps, hold 5.0 ps, tns 0.0 ps

The route of the 24 nets ended with 4 and 0 violations, and this time it kept the delay cells' estimate, so the flavor pass had nothing to do. The round took about 20 minutes. Its views (``make part-views``, one session a corner, then the early clock-to-output arcs) are what the tile's final stage and both sign-off runs read; the partition's whole ``signoff`` run on it is part-signoff-5.

.. list-table::
   :header-rows: 1

   * - Figure
     - part-eco-16 (61 nets open)
     - part-eco-19
   * - setup at SS
     - +12.3 ps
     - +12.5 ps
   * - hold at FF
     - +5.0 ps
     - +5.0 ps
   * - signal nets without a wire
     - 61
     - 0

.. image:: img/part-eco-19.png

The picture is the flow's view of the round's ``6_final.odb`` (``flow/scripts/layout_image.tcl``, supply wires left out), with the shape of part-route-2.

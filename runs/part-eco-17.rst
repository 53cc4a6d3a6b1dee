part-eco-17: the partition's first repair round with every new net routed
=========================================================================

``make part-eco`` (8 threads, flow of commit ``bc4a3f3``) ran the first repair round on the rebuilt partition of part-route-3. Figures are at SS and FF in func with 5% OCV on the round's own extraction; the SRAM views are typical-only, so figures on SRAM paths are estimates.

Two attempts failed before it. With the pin of each edited net taken off and put back after the incremental global route started (commit ``1b1310d``), the second session stopped at once on ``ODB-0370``, since the port buffers are dont_touch. With that allowed, a trial session on the same database still found 61 of the 185 new nets without a guide after ``global_route -end_incremental``, the same 61 (3 clock nets and 58 delay-cell nets) that part-signoff-4 found open; moving each new cell one site and back did not help either. The incremental route takes in nets made after its start, so each edited net without a guide is now made again under its own name, type and pins after the start. In the trial session all 385 edited nets then had guides.

.. code-block:: text

   eco: 185 nets without a guide made again
   eco: 193 cells placed, 385 nets edited, 200 nets routed afresh
   [INFO GRT-0009] rerouting 318 nets.
   eco: every signal net of two or more pins has a wire
   eco: rerouted setup 12.3 ps, tns 0.0 ps, hold -13.1 ps, tns -84.9 ps
   eco: hold pass 1, 51 cells one flavor slower, setup 12.3 ps, tns 0.0 ps, hold -3.3 ps, tns -6.1 ps
   eco: 0 pins over 320 ps, 0 drivers one flavor faster, 0 pins left over, setup 12.3 ps, tns 0.0 ps, hold -3.3 ps, tns -6.1 ps

The detailed route of the edited nets ended with 611, 49, 31, 1, 1 and 0 violations, and the round took 44 minutes from its edit to its GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route (part-route-3)
     - Edit estimate
     - part-eco-14 (61 nets open)
     - part-eco-17
   * - setup at SS
     - -7.8 ps
     - +12.3 ps
     - +12.0 ps
     - +12.3 ps
   * - hold at FF
     - -4.4 ps
     - +4.0 ps
     - -3.9 ps
     - -3.3 ps
   * - signal nets without a wire
     - 0
     - 
     - 61
     - 0

The second and third rounds (``make part-eco2``, ``make part-eco3``) follow from this database.

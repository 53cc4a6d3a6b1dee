part-signoff-7: the partition of the mended RTL signed off
==========================================================

``signoff run signoff/attn_part.toml -j 14 --record --out build/signoff/attn_part`` (signoff 1.6d, variant ``eco4``) repeated part-signoff-6 on the same layout, views and commit of the flow, with the pending row ``attn_part:clocks`` removed. It took 15 minutes on 14 threads with nothing beside it.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 398 s
   PASS  gatesim      24 of 24 items passed, 794 s
   PASS  drc          3 of 3 items passed, 799 s
   PASS  mutants      2 of 2 items passed, 849 s
   SIGNOFF PASS attn_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures are those of part-signoff-6: setup +8.5 ps at SS, hold +3.8 ps at FF, slowest clock pin 43.3 ps at TT, 0 open nets, static drop 0.263% VDD and 0.207% VSS and 58.68 mW at TT (both estimates, with typical-only SRAM views and the limits' 2 mW a macro), 53.39% utilization. ``runs/signoff.csv`` holds them (``--record``).

The partition is signed off at its level. The tile that instantiates it is not: its final stage and sign-off have not yet been run against this round's views.

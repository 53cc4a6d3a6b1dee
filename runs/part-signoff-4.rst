part-signoff-4: the partition's sign-off run on the mended RTL
==============================================================

``signoff run signoff/attn_part.toml -j 8 --record --out build/signoff/attn_part`` (signoff 1.6d, variant ``eco3``) on the partition's third repair round (part-eco-16), beside the partition's views.

The run took 31 minutes and wrote its figures to ``runs/signoff.csv``:

::

    SIGNOFF FAIL attn_part (not signed off): 22 passed; failed: routing, lvs, parasitics, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``clocks`` failed only on the pending row of the layout before the mend, under which nothing failed any more, so the clock slew passes and the row is removed. ``routing``, ``lvs`` and ``parasitics`` fail on the same 61 nets.

The failures:

::

    fail parasitics SS, TT, FF: 61 of 57011 loaded nets have no or partial parasitics (unrouted or open?): eco_clock_net_6, eco_clock_net_9, eco_clock_net_10, eco_hold_net_1, eco_hold_net_10 and 56 more
    fail hold/func/FF: -0.003171 ns (at least 0), u_result/entries[1317]$_DFF_P_/QN to u_result/entries[677]$_DFF_P_/SI; 4 of 20637 endpoints miss, by 0.008803 ns in all
    fail hold/shift/FF: (the same path)
    fail lvs opens: 61 of 57013 nets open: eco_clock_net_6 (u_result/entries[1366]$_DFF_P_/CLK on M1 at 119.448 190.839 um does not reach u_result/entries[1364]$_DFF_P_/CLK), ...

An own session on the final databases counted the nets that the three rounds made and those without a wire:

.. list-table::
   :header-rows: 1

   * - Nets
     - Made by
     - With a wire
     - Without
   * - ``eco_clock_net_*``
     - first round (``part_eco_edit.tcl``)
     - 10
     - 3
   * - ``eco_hold_net_*``
     - first round
     - 111
     - 58
   * - ``eco2_clock_net_*``, ``eco2_hold_net_*``
     - second round (``tile_eco.tcl``)
     - 24
     - 0
   * - ``eco3_hold_net_*``
     - third round
     - 14
     - 0

The 61 nets without a wire are exactly the open ones, and all are the first round's, whose database part-eco-14 already had them so. That round's route of the edited nets (``part_eco.tcl``, ``ECO_REROUTE = edited``) starts its incremental global route in the second session, after the edit session had made the nets, and the incremental route takes only nets that change after its start; nets whose cells legalization moved were routed, the rest got no guide and stayed unrouted. The second and third rounds start the incremental route before their edits in one session and have no such net. The round's own figures (part-eco-14 to part-eco-16) were estimates on those missing wires.

The script now takes one pin of each edited net off and puts it back after the incremental route's start, so that each edited net is routed. This is not yet run; the three rounds are to be run again with it (``make part-eco3``), then the views and this run.

Passed: ``lock``, ``design``, ``size``, ``structure``, ``placement``, ``electrical`` (13 of 13), ``corners``, ``grid``, ``macros``, ``equiv`` (with ``scan_en`` = 0), ``crossings``, ``coverage``, ``bench`` (15 of 15), ``rtl``, ``constrained``, ``sdc``, ``exceptions``, ``power``, ``gatesim`` (24 of 24), ``drc`` (59 of 294 windows), ``ir`` and ``mutants`` (survivors 19 and 23, as listed). Since 61 nets have no wire, the timing, power and drop figures of this run are not those of a complete layout.

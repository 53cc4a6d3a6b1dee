tile-cts-1: the tile's trunk and fork, on a stand-in partition view
==================================================================

The tile's clock scripts of commit ``894472c`` were run on the placement of the fenced run before the fill fix (WNS -211 ps), with the partition views of an earlier placed partition. Those views carry no clock tree in their arcs, and their clock pin capacitance (1,785 fF) was cut to 5 fF in a scratch copy, so the run proves the scripts and measures the trunk, and its timing is not the design's.

The trunk runs 161.2 um east in the south margin and 229.4 um north up the spine centre line, with five BUFx16f SLVT buffers on 78 um steps, to a fork at the spine's middle. Each branch runs 116.3 um north or south and 20 um east or west to a BUFx24 leaf 2 um from a partition clock pin. The legalizer moved the fork and the three tap buffers 19 um east, because the arbiter fence fills the middle. The tree builder works below the taps only, on 5,927 ungated flops, 208 gated nets and ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - SS late
     - FF early
   * - partition clock pins
     - 620 to 628 ps
     - 355 to 358 ps
   * - spine flops, ungated
     - 584 to 626 ps
     - 357 to 388 ps
   * - spine flops, gated
     - 561 to 677 ps
     - 339 to 416 ps
   * - ``ring_clk`` flops
     - 87 to 90 ps
     - 47 to 49 ps

Before any balance stage the trunk and branches reach the partition pins in 325 ps at SS, against the 230 ps in the plan. With the partition's own 285 ps mean (part-cts-1) the registers would sit near 610 ps, over the 595 ps limit, so the trunk needs faster wire (M7, or routing that keeps its double-width rule) or fewer stages. The gated flops alone spread over 116 ps, over the 100 ps limit, because narrow gates drive 2 to 64 flops and their subtrees differ in depth.

Global route, with signals on M2 to M7 and clocks on M4 to M7, still had overflow after 30 extra iterations, dropped the double-width rule from 26 clock nets and began a second round, where it was stopped after 45 minutes. No overflow count or congestion map came out of it. The tile is not yet routed.

After the tree the worst setup path at SS (-311.7 ps) ran from ``scan_en`` into the SE pins of the ``ring_clk`` flops. The flow SDC times ``scan_en`` from the mean ``clk`` arrival (about 600 ps on this tree), while those flops are clocked at about 90 ps, and the bound between the two clocks ignores clock latency. The constraint of ``scan_en`` against ``ring_clk`` is open. Hold was not repaired in this run (-154.9 ps at SS and -116.7 ps at FF, on ``cmd_data`` into the command unit's data registers).

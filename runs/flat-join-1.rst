flat-join-1: flat timing with the nets across partition pins joined
====================================================================

The flat sessions of ``make check-flat-timing``, ``check-clocks`` and ``check-latency`` read the partition's SPEF once for each instance with ``read_spef -path`` and then the tile's SPEF. They counted 4,384 drivers as partially annotated, all at partition pins, and took them for nets that the timer joins at the pin. A probe of the worst hold path at FF in func on tile-route-3 showed otherwise:

.. code-block:: text

   Cap   Slew  Delay   Time   Description
   0.6    4.6   10.5  346.5 v u_part_nw/output862/Y (BUFx2_ASAP7_75t_L)
          4.6    0.0  346.5 v u_xbar/u_north/bank_data[170]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                      -62.4   slack (VIOLATED)

The output buffer drove only the pin capacitance of the spine's register. The partition's SPEF gives that net 26.5 fF (3.8 kohm, from the buffer to the pin) and the tile's 11.1 fF, so neither half was used, and every net across a partition pin was timed without wires: optimistic for setup, pessimistic for hold.

Fix
---

``scripts/spef_stitch.py`` writes the SPEF files of each session. In the tile's, each net that meets a partition pin also carries the partition's half, its pins named by their path from the top, and the partition's port node and the tile's pin node become one inner node. For each instance it writes the partition's SPEF without the port nets so joined, read under that instance's path as before (a port that meets no tile net keeps its own net there; in the tile every port meets one). OpenSTA's SPEF reader found pins by such a path but not nets (a first joined file with every partition net under the tile's name left 2,062,856 warnings of nets not found), so a coupling capacitor between nets of the two files is grounded at the net that keeps it: 56,956 in the tile's file and 13,664 in each instance's on tile-route-3. A partial annotation now fails the session. On the same net the path then reads:

.. code-block:: text

   Cap   Slew  Delay   Time   Description
  38.1   91.7   15.4  360.2 v u_part_nw/output862/Y (BUFx2_ASAP7_75t_L)
        338.6  102.5  462.8 v u_xbar/u_north/bank_data[170]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                       61.2   slack (MET)

A passing session then ended with an error of the shell after its last line and status 1, which no session had reached before, since all had failed; the scripts now end with ``exit 0``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Session
     - tile-route-3, pins apart
     - tile-route-3, joined
     - tile-eco-3, joined
   * - func, SS
     - setup -65.7 ps, hold -60.5 ps
     - setup -65.7 ps, hold -6.1 ps
     - setup -3.4 ps, hold +3.8 ps
   * - func, FF
     - hold -62.4 ps (1,049 endpoints)
     - hold -42.8 ps (738)
     - hold -19.4 ps (498)
   * - shift, SS
     - hold -15.4 ps
     - hold +11.4 ps
     - hold +22.3 ps
   * - shift, FF
     - hold -36.9 ps
     - hold -8.7 ps
     - hold -2.6 ps

On tile-eco-3 the setup miss lies inside the partitions (``u_correct/op_low`` to ``u_result/entries``, the partition's own miss). The hold misses at FF in func are at the fill and command input ports: their minimum input delay counts from the register nearest the mean clock arrival of both levels, which in a flat session is a partition register (``u_part_nw/u_key_buffer`` at 318.2 ps), while the fill registers that capture them are clocked at about 396 ps. Between registers the worst hold at FF in func is the partition's scan hop in ``u_result`` (-8.1 ps in every copy); every other register pair passes. The delay of a net on the tile's side is still read with the partition's side as extracted in the partition alone, so coupling between the two levels' wires is left out.

Not run: the joined files against a flat extraction of the whole layout, which the flow does not make.

tile-eco-3: third repair round, slow long wires with a partial route
=====================================================================

After tile-eco-2 the tile passed sign-off's slack and drop checks and missed the 320 ps slew limit on 4 pins at SS (3 at TT, 1 at FF). Each is a load of a long vertical wire (113 to 150 um) with one to three loads, behind a placement buffer. The second round's full reroute had left setup at -10.7 ps before its flavor pass, so this round leaves every wire away from its edits as it is. It runs ``flow/scripts/tile_eco.tcl`` on the second round's final database and extraction in flow variant ``eco3`` (``TILE_ECO3_SETTINGS`` in ``flow/flow.mk``), 8 threads at a lower priority beside other runs.

Settings
--------

Setup and hold margins are 0, so that only paths that fail are changed (there were none). Slow edges are judged at 304 ps (the limit less 5%), and the partitions' input pins are left out of the count (``ECO_SLEW_BLOCK_PINS = 0``), as the timer leaves them out. The route (``ECO_REROUTE = near``) removes the wires of the edited nets and of every signal net of a cell within ``ECO_REROUTE_DISTANCE`` of a placed cell, keeps clock nets and every other wire, and runs an incremental global route and a detailed route.

Edits and route
---------------

The session read setup +6.8 ps, hold +0.9 ps and 4 pins over 320 ps, as sign-off had. It sized up 2 drivers (``place14550`` ``BUFx2`` to ``BUFx4``, one ``SDFHx1`` to ``SDFHx3``) and added 12 ``BUFx4f`` repeaters, after which no pin was over 320 ps on the old wires.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Reach
     - Result
   * - first
     - 3 um: 1,510 cells, 2,234 wires removed
     - detailed route: 9,458 violations after iteration 0 and 1,087 after iteration 1; iteration 2 stopped on DRT-1231 (no access point) at ``u_xbar/g_queue[0].u_queue/count[0]`` SI and ``u_xbar/g_queue[4].u_queue/head_request[10]`` SE
   * - second
     - 10 um: 10,087 cells, 11,304 wires removed
     - incremental global route without overflow; detailed route 0 violations after 9 iterations (21,769, 2,589, 1,820, 246, 25, 4, 2, 2, 0) in 37 min 28 s

The partial route took as long as the second round's full route (46 min on 12 threads), because the router's iterations still cover the whole tile. On the new extraction the tile read setup +7.1 ps and hold +0.5 ps, and the flavor pass changed nothing.

Sign-off
--------

``signoff run signoff/attn_tile.toml -D variant=eco3 --only slack,electrical -j 4`` with its own ``--out`` (signoff 1.6d): every slack item passes (setup +7.1 ps, hold +0.6 ps), and every electrical item passes; the electrical check failed only because its pending row was still listed, and the row is removed.

``signoff run signoff/attn_tile.toml -j 10 --record`` with ``--out build/signoff/attn_tile`` on this database, beside ``.ci/run`` and the hand-off views, ended in SIGNOFF OPEN after about an hour: 28 checks pass, and levels stays open because the partition has no passing run. Against tile-route-3's whole run:

.. list-table::
   :header-rows: 1

   * - Check
     - tile-route-3
     - tile-eco-3
   * - slack
     - setup -65.7 ps, hold -23.6 ps
     - pass, setup +7.1 ps, hold +0.6 ps
   * - electrical
     - 75 pins over 320 ps at SS
     - pass
   * - ir
     - 2.63% VDD, 2.09% VSS
     - pass, 1.68% and 1.50%
   * - drc
     - no marker outside 16 stock classes in 300 of 1,496 windows
     - pass, no marker outside 18 stock classes in 300 of 1,496 windows (265,825 markers in those classes)
   * - equiv, lvs, gatesim, routing, clocks, power and the rest
     - pass
     - pass (267 outputs and 11,493 registers equivalent with ``scan_en`` = 0; 264.1 mW at TT)

The markers in those classes, by rule (``drc/violations.txt`` of the run):

.. code-block:: text

   143051 V7.M8.AUX.2    37129 V4.M5.AUX.2    17603 V2.M3.AUX.2    16581 V5.M6.AUX.2
    14485 M1.S.2         13762 LIG.S.4-5      10924 V6.M7.AUX.2     8189 M4.S.5
     2707 V1.S.4           650 M5.S.5           352 M1.S.6           210 V0.S.1
       67 M4.S.3            58 GATE.ACTIVE.S.4   47 M4.S.4             4 M8.S.8
        4 M8.S.7             2 M1.S.4-5

tile-route-3's markers were not kept, so which two classes are new was not found; Of the V7.M8.AUX.2 markers, 89,914 lie over the partitions, where the new straps add V7 arrays between M7 and M8, and 53,137 elsewhere. Sign-off does not judge these classes. The five surviving mutants are those of earlier runs.

The worst paths of the whole run (``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt``):

.. code-block:: text

   setup, SS: u_bank_write/write[1]$_SDFF_PN0_ -> u_bank_write/bank_wr_data_n[762]$_DFF_P_
              arrival 1.4514 ns, slack 0.0071 ns (MET)
   hold, FF:  u_part_se/eng_res_valid (early arc 178.7 ps after the partition pin)
              -> u_res/g_engine[1].u_buffer/in_valid$_DFF_P_, slack 0.0005 ns (MET)

The partitions' input pins, which the round left out of its count, were counted afterwards on this database at the slow corner with the flow's own timer: 322 are over 320 ps, the worst 689.3 ps at ``u_part_nw/eng_cmd_data[232]``, most of them command data inputs of the north partitions. Sign-off holds no pin of a partition view to the limit.

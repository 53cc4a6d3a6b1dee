tile-eco-1: repair of the routed tile on its own extraction
===========================================================

tile-route-3 routed clean but missed setup by 65.7 ps at SS, hold by 23.6 ps at FF and the 320 ps slew limit on 75 pins at SS, with no repair after the tree step. This run mends those misses on tile-route-3's routed database in the flow variant ``eco`` (``make tile-eco``, ``flow/scripts/tile_eco.tcl``), on the parasitics that the final report of tile-route-3 extracted. The partition views are unchanged (round one with the early arcs). 10 to 12 threads.

Edits
-----

The session read the same worst slacks as sign-off had: setup -65.7 ps (TNS -4.18 ns), hold -23.6 ps. The steps and their effect on the extracted database (new nets without wires):

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Setup, hold after it
   * - setup by flavor, 3 passes
     - 408 cells on paths below 10 ps of slack to SLVT (391, then 17)
     - +9.0 ps, -23.6 ps
   * - slow edges
     - 550 nets with a pin over 288 ps: 448 drivers two sizes up (245 ``BUFx3`` to ``BUFx4f``, 161 ``BUFx2`` to ``BUFx4``, inverters, 9 flops ``SDFHx1`` to ``SDFHx3``), 102 repeaters (``BUFx4f``), 46 of them on nets with a single load
     - -9.6 ps, -23.6 ps
   * - setup by flavor again
     - 10 cells to SLVT
     - +9.0 ps, -23.6 ps
   * - hold, 4 passes
     - 966, 351, 75 and 8 delay cells (``HB1`` to ``HB4``); 4 of them, at ``u_xbar`` queue head registers with 31 to 53 ps of setup slack, in front of a gate input on the hold path with 352 to 506 ps
     - hold +5.0 ps
   * - legalization
     - 1,950 cells placed, 3,340 nets edited
     -

The timer of the session read setup as -1,317.5 ps after the first hold pass and kept that figure, although no path had changed by so much: the pass had asked for the worst hold path of four registers between its edits. A separate session on the database after the global route, with the old parasitics, read +0.1 ps of setup and +5.0 ps of hold, so the figure was not real. The partition's ECO scripts met the same behaviour of the timer (``flow/scripts/part_eco_vt.tcl``). The later hold passes read hold slacks that agree with the first attempt below.

Route
-----

.. list-table::
   :header-rows: 1

   * - Attempt
     - Route
     - Result
   * - first
     - the edited nets and the nets of every new or resized cell (3,324) routed in the incremental global route (2,483 nets) and in detail, the other wires kept
     - iteration 0 ended with 26,855 violations and iteration 1 with 1,487 (10 min); iteration 2 stopped at 20% on DRT-1231 (no access point) at ``u_res/g_engine[3].u_buffer/g_word[2].stored[91]`` SI, a scan input whose net kept its wires
   * - second
     - every signal wire removed (58,724); the incremental global route for the changed nets (2,498, no overflow among them), the other nets on their old guides; detailed route of every net
     - 0 violations after 9 iterations (36,208, 9,047, 7,978, 528, 63, 15, 8, 7, 7, 0) in 1 h 7 min; no antenna violation; final report and GDS written. On its own extraction: setup -3,249.8 ps, hold +0.4 ps
   * - third
     - the second attempt's edited database, a full global route with the tile's settings (overflow 105, from 234 in tile-route-3; 1,155,127 um) and a detailed route of every net
     - 0 violations after 15 iterations (34,984, 9,755, 8,717, 640, 99, 27, 23, 23, 10, 10, 10, 10, 10, 9, 0) in 46 min; no antenna violation

The first attempt made the same edits except at the four ``u_xbar`` queue head registers, which it left 10 to 12 ps short of the hold margin because their own setup slack could not pay for a delay cell (1,942 cells placed). The second walks back along the hold path to a gate input with setup slack to spare. Two edit sessions before the first attempt were stopped ahead of the route. One put each slow-edge repeater at the middle of the loads, which on a net with one distant load moves the long wire's edge onto the repeater's own input, so the repeaters now stand halfway between the driver and the loads.

The second attempt met hold but not setup. Its worst path runs from ``u_part_sw/eng_res_valid`` through ``place16909`` (``BUFx3``) to the new delay cell ``eco_hold_479`` in front of ``u_res/g_engine[0].u_buffer/in_valid``, 143 um to the north. That net's extracted capacitance rose from 34.4 fF in tile-route-3 to 230.7 fF, so the delay cell's input edge took 3.8 ns:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1    3.2   23.3  398.3  647.5 ^ u_part_sw/eng_res_valid (attn_part)
        1  231.0  202.6   97.9  745.4 ^ place16909/Y (BUFx3_ASAP7_75t_L)
        1    0.7  267.8 3788.4 4533.8 ^ eco_hold_479/Y (HB1xp67_ASAP7_75t_R)
        1    0.4   28.5  105.2 4639.0 ^ eco_hold_1075/Y (HB2xp67_ASAP7_75t_R)
        1    0.8   23.6   37.0 4676.0 ^ eco_hold_1317/Y (HB1xp67_ASAP7_75t_R)
                   23.6    0.1 4676.1 ^ u_res/g_engine[0].u_buffer/in_valid$_DFF_P_/D
                               -3249.8   slack (VIOLATED)

The next 29 endpoints are command data inputs of the north partitions (``eng_cmd_data``, -2.7 to -3.1 ns). The incremental global route placed the changed nets around the kept guides of every other net, which in the crowded spine most likely forced the detours; the route of that net was not drawn. The flavor pass on this result was stopped after it had begun to move cells for the 3.2 ns miss, without writing a database. The third attempt therefore routes every net afresh from the global route on (``ECO_REROUTE = all`` in ``flow/scripts/tile_eco.tcl``); it was resumed from the second attempt's edited database, whose edits are those that the script makes.

Third attempt
-------------

The extraction of the third attempt (``flow/scripts/part_eco_rcx.tcl``) read setup -21.3 ps (TNS -123.6 ps) and hold -6.8 ps (TNS -85.4 ps) over the slow and fast corners. The flavor pass (``flow/scripts/part_eco_vt.tcl``, margins 10 ps for setup and 5 ps for hold) then moved 351 cells one flavor slower for hold and 64 one flavor faster for setup (8 more were kept for their hold slack):

.. list-table::
   :header-rows: 1

   * - Flow figure (slow and fast corners)
     - tile-route-3
     - after the edits and route
     - after the flavor pass
   * - worst setup slack
     - -65.7 ps
     - -21.3 ps
     - -4.8 ps (TNS -9.2 ps)
   * - worst hold slack
     - -23.6 ps
     - -6.8 ps
     - -6.1 ps (TNS -16.7 ps)

The hold misses left are again partition read data into ``u_xbar/u_south/bank_data`` (-6.8 ps at ``bank_data[173]``), a scan input in ``u_res`` and configuration registers in ``u_cmd``; a second round of delay cells on this route would be needed for them. The final report and the GDS were written from the flavor pass's database.

Sign-off
--------

``signoff run signoff/attn_tile.toml --only slack,electrical,clocks -j 12`` with its own ``--out``, on the final database and GDS of the variant (signoff 1.6d):

.. list-table::
   :header-rows: 1

   * - Check
     - tile-route-3 (whole run)
     - tile-eco-1
   * - setup at SS
     - -65.7 ps, 173 endpoints
     - -4.8 ps, 2 endpoints (``u_bank_write/write[1]`` to ``bank_wr_data_n[1013]``), TNS -9.2 ps; TT and FF pass
   * - hold at FF, func and shift
     - -23.6 ps, 373 endpoints; TT -10.3 ps, SS -3.5 ps
     - -6.1 ps, 9 endpoints (``u_part_sw/bank_rd_data[38]`` to ``u_xbar/u_south/bank_data[38]``), TNS -16.7 ps; TT and SS pass
   * - slew at SS, TT, FF
     - 75, 7 and 39 pins over 320 ps
     - 74, 37 and 36 pins (worst 451 ps at ``place14543/A``)
   * - clocks
     - pass (``--only clocks``)
     - pass, 16 of 16 items

The slew repair worked on tile-route-3's wires, and the full reroute then gave other nets their slow edges. 60 of the 74 pins at SS are loads of ``eco_repeater_69``, the ``BUFx4f`` that the repair put on a 120-load select in ``u_res``, which is too small for that load. The worst, ``place14543/A``, is driven by a ``BUFx2`` placement buffer (``place14544``) that the repair did not change. The next round sizes each repeater by its load and repeats the slew repair on the rerouted tile.

Not run
-------

The whole sign-off run of the result (only slack, electrical and clocks were run), among them the deck, LVS, equivalence and gate-level simulation of the changed netlist, and the drop analysis. The own checks (flat timing, clocks over both levels, IR share, SLVT share, scan shift, reset x-check) were not run on the result either, and the tile's hand-off views were not written from it. The partition is unchanged (round one).

Constraints
===========

Both levels are constrained in picoseconds and femtofarads, the units of the ASAP7 libraries. Each level has one flow SDC, which OpenROAD-flow-scripts reads and in which ``scan_en`` is free, so that the flow repairs hold on the shift paths as well as on the functional ones. Sign-off reads one SDC per mode. It creates the mode's clocks, holds ``scan_en`` by case analysis and then sources the flow SDC, which holds everything else.

.. list-table::
   :header-rows: 1

   * - File
     - Read by
   * - ``constraints/attn_tile_flow.sdc``
     - the tile flow, and both tile modes
   * - ``constraints/attn_tile_func.sdc``, ``constraints/attn_tile_shift.sdc``
     - sign-off of ``attn_tile``, modes func and shift
   * - ``constraints/attn_part_flow.sdc``
     - the partition flow, and both partition modes
   * - ``constraints/attn_part_func.sdc``, ``constraints/attn_part_shift.sdc``
     - sign-off of ``attn_part``, modes func and shift

The flow SDC is self-contained, because the flow copies it into its results folder before reading it. It creates the functional clocks only when no clock exists yet, which lets a mode file create its own first.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Level
   * - ``clk``
     - ``clk``
     - 943 ps
     - 10 ns
     - tile and partition
   * - ``ring_clk``
     - ``ring_clk``
     - 5 ns
     - 10 ns
     - tile

In func ``scan_en`` is held at 0 and in shift at 1. Every clock has 30 ps of setup uncertainty and 8 ps of hold uncertainty in both modes. Cells and nets are derated by 5% early and late. The ``fakeram_256x64`` macros have only a typical view, so their cell delays are derated by 10% at every corner.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF. The partition flow SDC leaves ``clk`` undriven, because ``write_timing_model`` would count the port's driver into every arc of the partition's abstract (about 25 ps). The partition's mode files drive ``clk`` themselves.

Each corner's timing view of the partition is written in an OpenROAD session of its own (``make part-abstract``). ``write_timing_model`` gives each output a single clock-to-output arc, taken from the latest register behind the port with the late derates, which a top uses for hold as well. On the first routed tile this hid about 47 ps of hold at the read data ports (-25.1 ps through the view, -72.4 ps in flat timing). ``flow/scripts/part_view_min.tcl`` therefore adds a second arc to each output, in a session of the same corner, whose delays are the first arc's less the difference between the late and the early arrival at the port (up to 42.9 ps at FF and 76.7 ps at SS, at ``bank_rd_data``). OpenSTA takes the larger arc for setup and the smaller for hold. It merges two arcs that have the same pins, type and condition, and it switches an arc without a condition off under case analysis once another arc has one, so each arc carries a condition that always holds (``clk | !clk`` on the late arc, the first scalar data input on the early one). The early arc is exact at the 10 fF load of the SDC and keeps the late arc's slope at other loads.

Port budgets count from the mean clock arrival at the registers, which ``at_mean_arrival`` in the sign-off helper gives. Before the clock tree it returns the clock alone. After the tree it adds a reference pin, the register clock pin nearest the mean at every corner, so the flow must source the flow SDC again after clock tree synthesis with ``::clock_tree_built`` set to 1. Minimum delays are 0 on every port.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func
     - shift
   * - ``cmd_valid``, ``cmd_data``, ``cmd_ready``
     - ``clk``
     - 380 ps
     - 4.0 ns
   * - ``kv_tvalid``, ``kv_tdata``, ``kv_tkeep``, ``kv_tready``
     - ``clk``
     - 520 ps
     - 4.0 ns
   * - ``res_valid``, ``res_data``, ``res_ready``
     - ``clk``
     - 425 ps
     - 4.0 ns
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 2.0 ns
     - 4.0 ns
   * - ``scan_en``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``clk``
     - 377 ps
     - 4.0 ns
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``ring_clk``
     - 2.0 ns
     - 4.0 ns

Each budget is the outside delay in both directions. The return signals (``cmd_ready``, ``kv_tready``, ``res_ready``) take their interface's budget because they travel the same wire. In shift every port takes 40% of its clock's period, which is longer than each functional budget, so the SDC sets the larger of the two.

Asynchronous paths
------------------

The tile has two asynchronous reset pins and one pair of asynchronous clocks. No clock groups and no full false paths are used, so every such path keeps a bound on its setup delay. ``-ignore_clock_latency`` makes each bound a pure data-path delay.

.. list-table::
   :header-rows: 1

   * - Paths
     - Bound
     - Reason
   * - from ``rst_n`` and ``ring_rst_n``
     - 943 ps, no hold check
     - Both pins are asynchronous and drive only the first stages of their synchronizers in both domains. They have no clock at the pin, so they have no hold requirement.
   * - from ``clk`` to ``ring_clk``
     - 943 ps, no hold check
     - The acknowledge toggle into its synchronizer and the response data held until that toggle is seen.
   * - from ``ring_clk`` to ``clk``
     - 943 ps, no hold check
     - The request toggle into its synchronizer and the request held until that toggle is seen.

A bound of one ``clk`` period keeps the held data ahead of the toggle that qualifies it, because the toggle needs at least one more ``clk`` period to leave its synchronizer. The specification caps every such bound at 0.943 ns.

The ``[[crossing]]`` entries of ``signoff/attn_tile.toml`` name the same structure for the crossing check: the resets into their synchronizers, the two toggles, and the held request and response words gated by the synchronized toggles.

In the flow alone ``scan_en`` is timed, and its paths get a setup multicycle of 10 ``clk`` periods with the hold check on the launching edge. It is static during capture and changes at most once a 10 ns shift cycle. The sign-off modes hold it constant, so this exception is not read there.

Partition port budgets
----------------------

Every partition port is registered on both sides, so each budget splits one ``clk`` period between the spine side and the partition side. The figures below are the first split, from the read pipeline and the floorplan. They have not been set again against flat timing of both levels with extracted parasitics, and each port group's measured spine-side and partition-side delays are not yet known.

The split rests on these delays at SS with RVT cells, from OpenSTA on the kit's Liberty with lumped wire loads. A ``DFFHQNx1`` takes about 75 ps from clock to output and needs about 30 ps of setup. A ``BUFx4`` driving about 50 um of signal wire (9 fF at the platform's 0.17 fF per um) takes about 60 ps, so a buffered wire costs about 1.3 ps per um. The outer banks' channel lies about 90 um from the partition's spine edge, across an inner bank over which no buffer can be placed.

.. list-table::
   :header-rows: 1

   * - Ports
     - Registers
     - Spine side
     - Partition side
     - Spine share
   * - ``bank_rd_en``, ``bank_rd_half``, ``bank_rd_addr``
     - cycle 2 grant register in the spine middle to the cycle 3 SRAM address register in the bank channel
     - 335 ps (200 um)
     - 150 ps (90 um)
     - 60% in (566 ps)
   * - ``bank_wr_*``
     - fill write register beside the partition to the SRAM registers in the bank channel
     - 115 ps
     - 150 ps (90 um)
     - 50% in (472 ps)
   * - ``bank_rd_data``
     - cycle 5 read data register and half select to the cycle 6 bank data register beside the partition
     - 70 ps
     - 220 ps (90 um)
     - 40% out (377 ps)
   * - ``xbar_req_*``
     - cycle 0 request register at the port edge to the cycle 1 request queue in the spine middle
     - 290 ps (200 um)
     - 90 ps
     - 60% out (566 ps)
   * - other inputs, ``xbar_rsp_*`` among them
     - a register beside the partition to a port register in the partition's edge strip
     - 115 ps
     - 45 ps
     - 55% in (519 ps)
   * - other outputs
     - a port register in the edge strip to a register beside the partition
     - 70 ps
     - 90 ps
     - 50% out (472 ps)

Each share is the spine side's need plus half of what the period leaves over, to the nearest 5%. The launching side carries the clock-to-output delay, so a short input gives the spine more than a short output does. An input share is the input delay and an output share is the output delay, both counted from the mean clock arrival inside the partition. The shares are the same in shift, at 10 ns. ``signoff/attn_part.toml`` holds them as the partition's port limits, so sign-off fails an SDC that gives any port less.

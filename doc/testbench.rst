Testbench
=========

The testbench ``attn_tile_tb`` in ``tb/attn_tile_tb.sv`` checks the tile at its ports against the reference model's cases in ``tests/cases/``. It instantiates the tile once as ``dut``, keeps every parameter at its default and never looks inside the instance. It writes no file and uses no DPI. ``tb/fakeram_256x64.sv`` is the project's simulation model of the SRAM macro, which overwrites a word on a write where the kit's model ORs it into the old one (design review finding DR-6). The same model stands for the macro in gate simulation.

The bench is built with Verilator (``--binary --timing``) from the RTL file list in ``design.json`` and the two files above, and is run from the repository root once for each set of plusargs. A run passes when its last line is ``BENCH PASS``. Every failed check prints a line that begins with ``BENCH FAIL``, followed by the phase, the ``clk`` cycle, the ring edge and the fields that differ, and the run ends with ``BENCH FAIL`` and the count of errors.

Operation
---------

``clk`` takes its period from ``+period_ns``, which sign-off adds to every run. ``ring_clk`` runs at 5 ns with an offset of 1.3 ns, so its edges drift through every phase of ``clk``. The bench drives every input on falling edges and samples every output on rising edges, so no input changes at an edge on which the tile samples it.

A case is read from ``cmd.txt``, ``fill.txt``, ``res.txt`` and ``meta.txt`` in the format given in the chapter Reference model. The command driver sends each beat and holds it until it is taken. An ``R`` line is sent as a ring write to this tile only after every earlier beat was taken, and the next line waits for its response. The error bit of the response must match the ``E`` flag of the line, and the bench's own register model must agree with that flag. The fill driver presents a beat only after the number of valid starts in its last field has been accepted, and lanes whose keep bits are clear carry random data.

The fill driver also asserts the fill rule of the interface (DR-12) on its own. It counts the starts taken at the command port, adds 8N words to both streams of the start's pair for each, and fails before it would present a kept lane whose stream has no word of an accepted start left. The rule therefore holds in every run whatever the case files say.

The result monitor collects seven beats, reads the engine from bits [1:0] of beat 0 and compares all 1792 bits with the next expected result of that engine. A mismatch is reported field by field (engine, tag, m, l, N, unused header bits and each differing entry with its beat). A result for an engine with no expected result left is a failure, and so is a case that ends with results still expected. While ``res_valid`` waits for ``res_ready``, the beat must stay valid and unchanged.

A watchdog ends a run with ``BENCH FAIL`` when no port moves for 6,000 cycles while a case runs, and after 400,000 cycles in any event. The timeout message gives the command line and fill beat reached and the results still expected of each engine.

Probe queries
~~~~~~~~~~~~~

The reset runs need many short queries whose results do not come from a case. A probe loads an all-zero query into each engine of a random mask, starts it over 1 to 24 tokens of random keys and values, and fills its two streams in step. Every score is then 0, so p = E(0) = 32768 for every token, there is no rescale and f9 = 256. Each entry of the result is the saturated sum of the value elements decoded as M × 2\ :sup:`X` in 2\ :sup:`-10` units, l = 32768 N and m = 0, which the bench forms itself. A probe does not depend on ``THR`` or ``RATIO``, so the reset runs may move those registers freely. The zero data beats of a probe's loads also test that a load's data beats are never read as headers (opcode 0 would set ``STATUS`` bit 0).

Register ring
~~~~~~~~~~~~~

The ring monitor compares every byte of ``ring_out`` with the byte that entered ``ring_in`` 12 ``ring_clk`` cycles earlier. The bench drives random idle bytes (bit 7 clear) whenever it sends no packet, so a latency of 11 or 13 cycles cannot pass. A request with a hop count above zero must leave with the count lowered by one and every other byte unchanged, and a response must leave unchanged. The six bytes that answer a request for this tile are judged by the transaction that sent it.

A register access sends the request and reads the response from the same place 12 cycles later. The expected response has byte 0 = {2'b11, write, 5'b0}, byte 1 = 0, byte 2 = the address, bytes 3 and 4 = the read data or the write data, and byte 5 = 0, 1 (error) or 3 (core in reset). The register model keeps every register of the interface chapter, masks the unused bits, and decides whether a write is refused. A write to an unknown or read-only address is refused, and so is a write of ``BANKMAP[j]`` or ``SLOTHALF[j]`` whose halves meet a half named by the map of another stream. The bench tests map refusals only while the tile holds no pages, so the rule that refuses a half still held by another stream's page is not exercised. ``STATUS`` is predicted from the command headers that the tile took, and ``TOKENS[e]`` from the N of every result received since the last core reset.

Runs
----

Sign-off runs the bench once for each line below (``bench.plusargs`` in ``design.json``).

.. list-table::
   :header-rows: 1
   :widths: 34 46 10 10

   * - Plusargs
     - Checks
     - Findings
     - Cycles
   * - ``+test=workload +case=workload``
     - Back-to-back queries on all four engines, commands and fill at full rate, ``res_ready`` always high. Every result, ``STATUS`` and ``TOKENS``. Prints ``FIGURE lanes`` from the ``LANES`` register and ``FIGURE token_cycles``. This run gives the activity for power.
     - DR-1
     - 4,000
   * - ``+test=stall +case=lockstep,result_hold:hold,result_hold_mirror:hold,own_queries:sparse +seed=11``
     - Random idle cycles on the command and fill ports (30%) and a random ``res_ready`` (40% low, with occasional stretches of 8 to 50 cycles), ring traffic for other tiles throughout. Every result, no unexpected result, ``STATUS`` and ``TOKENS``. The same holds for each stall run below. Then three cases, each after a core reset, with the commands and the fill at full rate and a sink of their own. In ``result_hold`` engine 2 runs one query and engines 0 and 1 then run four queries of their own, and ``res_ready`` is held low for 776 cycles (``+hold_cycles``) from the fourth cycle (``+hold_after``) after the first result beat is taken, so the south engines run their queries while engine 2's result waits. ``result_hold_mirror`` is the same with the pairs swapped. In ``own_queries`` each pair runs the masks and token counts of ``result_hold`` (01, 10, 10, 01 and 10 with N of 6, 10, 1, 10 and 10) on its own engines, both pairs at once and four times over, against a ``res_ready`` that is high on a random 10% of the cycles (``+ready_percent``). A case named ``NAME:hold`` or ``NAME:sparse`` takes the held or the sparse sink.
     - DR-1, DR-12
     - 17,800
   * - ``+test=stall +case=onebank,contention +seed=12``
     - Both pairs on shared banks, a refused and an accepted map write during traffic. Then, after a core reset, KS and VN on the two halves of four banks and requests behind the heads of the crossbar queues (see Crossbar queues).
     - DR-2, DR-15, DR-16, DR-17
     - 14,600
   * - ``+test=stall +case=idle_engine,shared_half +seed=13``
     - One engine of a pair idle for a long query, N of 1, 31, 33 and 40. Then, after a core reset, KS, VS and VN on remapped banks with two consecutive slots on one half and the engines loaded long after their starts.
     - DR-3
     - 20,000
   * - ``+test=stall +case=refill,split_pair +seed=14``
     - Every half written at least twice with new data, a map write during traffic. Then, after a core reset, engines 2 and 3 on separate queries that read the two halves of one bank at once.
     - DR-6
     - 17,600
   * - ``+test=stall +case=rescale,within_threshold,cfg_midquery,ratio +seed=15``
     - Directed rescales, rises within the threshold, ``THR`` and ``RATIO`` written while queries run, and each ratio. The four cases run in turn with a core reset of random length between them.
     - DR-10, DR-11, DR-15
     - 15,900
   * - ``+test=ring +case=errors +seed=17``
     - Reset value of every register, error responses for unknown addresses and read-only registers with nothing changed, write and read back with the unused bits, refused and accepted map writes, forwarding of requests and responses for other tiles, five requests for this tile one idle byte apart, the case ``errors`` with the bench's own unknown opcodes 0, 3 to 15 and two invalid starts, ``STATUS`` cleared bit by bit by writing 1, and ``TOKENS``.
     - DR-17
     - 14,000
   * - ``+test=reset_mid +case=errors +seed=18``
     - Ring reset alone, and then core reset alone, while commands, fill and results are in flight (see Resets).
     - DR-7
     - 5,600
   * - ``+test=reset_min +seed=19``
     - Six rounds of core, ring and both resets at their minimum length, each from random probe traffic with ring traffic in flight.
     - DR-7
     - 14,200
   * - ``+test=reset_sweep +reset=core +seed=20``
     - The core reset's start swept over one ring write (see Resets).
     - DR-7
     - 14,800
   * - ``+test=reset_sweep +reset=ring +seed=21``
     - The same sweep with the ring reset alone.
     - DR-7
     - 14,700
   * - ``+test=reset_sweep +reset=both +seed=22``
     - The same sweep with both resets together.
     - DR-7
     - 14,800

``+seed`` seeds the stalls and the random data. ``+cases=DIR`` reads the cases from another folder, and ``+max_cycles``, ``+rounds``, ``+sweep_from`` and ``+sweep_to`` change the watchdog, the rounds of ``reset_min`` and the sweep window. Every run ends with ``FIGURE cycles``, the ``clk`` cycles from the end of the first reset.

Crossbar queues
~~~~~~~~~~~~~~~

At four lanes a read port asks at most every other cycle. While at most two different requests compete for a bank, a request never waits more than one cycle, so the entries behind a queue head are used only when three or more ports with different requests take turns at one bank. A bank holds two pages at a time, and the two engines of a pair merge their reads of one page while they walk in step. An engine that is idle when its pair's start arrives begins the walk at once, and its partner takes the start only with the last request of its previous query, so the two then read different words of the page.

The case ``contention`` sets this up. ``SLOTHALF[0]`` = 0x0000, ``SLOTHALF[3]`` = 0x00FF and ``BANKMAP[3]`` = 0xC840 put KS on half 0 and VN on half 1 of banks 0, 4, 8 and 12. One-token queries fill slot 0, and engines 1 and 2 then each read slot 1 alone. The next query of each pair is full in slot 2 before its start, so engines 0 and 3 begin it ahead of their partners. Ports 0 and 2 then read different words of the KS page in bank 4 while ports 5 and 7 read the VN page in its other half, and requests of port 0 wait behind its queue head. A queue that lost or reordered a waiting request, or read the wrong entry, gives a wrong key word and changes the result.

Throughput figure
~~~~~~~~~~~~~~~~~

``token_cycles`` is measured in the workload run from the cycle in which the last beat of each result is taken. For each engine it is the number of cycles from the last beat of its first result to the last beat of its last result, divided by the tokens of the engine's queries after the first. The figure is the mean over the engines with at least two results, printed with two decimals. The first query is left out because it includes the start-up of the fill and the read pipeline. The specification's goal is ``token_cycles`` × ``LANES`` ≤ 64, which the bench prints but does not enforce.

Resets
------

The bench holds every reset for at least the minimum length of the interface chapter, which at a ``clk`` period of 0.943 ns is 24 ``clk`` cycles (22.632 ns, longer than 4 ``ring_clk`` cycles). Because the tile's flops have no asynchronous reset, an output can only follow a reset after its synchronizer and pipeline. The bench therefore judges ``cmd_ready``, ``kv_tready`` and ``res_valid`` from the 25th rising edge of ``clk`` after ``rst_n`` fell, and they must then stay low until ``rst_n`` rises. A beat taken in the first 24 cycles of a core reset counts as lost. ``ring_out`` is judged from the fifth rising edge of ``ring_clk`` after ``ring_rst_n`` fell and must then be 0 until the reset ends. A byte that entered before the ring reset fell, or while it was low, must not come out. A byte taken at the first ring edge after ``ring_rst_n`` rises must pass like any other.

``reset_mid`` first writes every ``BANKMAP`` to its reversed order, which moves no stream off its own halves, and starts the case with stalls and ring traffic. When the first result has arrived and more are expected, ``ring_rst_n`` falls for 8 to 12 ring cycles. A read of ``BANKMAP[0]`` is sent in the first ring cycle after the release and must return the reversed map. The maps, ``THR`` and ``RATIO`` must keep their values, and the case must complete with every result. The case then runs again and ``rst_n`` falls in mid traffic. The bench drops its valid signals and forgets the results in flight. After 24 cycles it presents the first command beat of a fresh copy of the case and a fill beat with no kept lane, and keeps them valid until the tile takes them. A read and a write sent while the core is in reset must return the core-in-reset response. A write of ``BANKMAP[3]`` is sent in the first ring cycle after ``rst_n`` rises and may return ok or core-in-reset, and the register model follows the answer. The fresh case must then complete with every result, and every register must read its reset value apart from that write.

``reset_min`` moves ``THR`` and ``BANKMAP[1]`` before each round, runs four probe queries with stalls and ring traffic for 40 to 400 cycles, and applies the round's reset at its minimum length at a random instant. A read of ``BANKMAP[1]`` sent at the release must return ok after a ring reset alone, and ok or core-in-reset where the core was reset. After a ring reset alone the probe traffic must complete. After a core reset the registers must read their reset values. Each round ends with two fresh probe queries.

``reset_sweep`` writes ``BANKMAP[0]`` alternately with its reset value and its reversed order, and lets the reset fall a whole number of ``clk`` periods plus a random fraction of one after the ring edge that takes byte 4 of the write, where the ring node decodes it. Successive steps move the reset by one ``clk`` cycle through 13 ring cycles (69 steps), which covers the decode, the handshake in both directions and the departure of the response. After each step the register is read back two ring cycles after the release and a probe query runs. The outcome must be one of the following:

.. list-table::
   :header-rows: 1

   * - Response in the write's place
     - Register afterwards
   * - ok, with the write data echoed
     - the new value after a ring reset alone, the reset value after a core reset
   * - core-in-reset
     - the old value after a ring reset alone, the reset value after a core reset
   * - none (idle bytes), or cut by the ring reset
     - the old or the new value after a ring reset alone, the reset value after a core reset

Any other response, or any other register value, fails. The run prints how many steps ended in each row. A write that took place while the ring reset cleared its response from the delay line is accepted, because the access is complete in the ``clk`` domain before the response bytes leave. The specification's sentence that a write "took place with its response or did not take place" is read in that sense.

Limits
------

The bench does not check the following:

- the scan chains and ``scan_out``, since ``scan_en`` and ``scan_in`` are held at 0
- the read latency of 10 cycles, merged reads and the request queues (DR-2, DR-14), which are seen only through the results and the throughput figure
- the order in which a bank's arbiter grants contending read ports, since the specification names round robin but gives no bound on a port's wait that can be seen at the tile's ports, and a fixed order gives the same results. In ``split_pair`` the two engines of the north pair ask for different halves of one bank at once, so a grant to both of them in one cycle gives one a wrong word and changes its result
- the cycle in which the fill moves from one query's words to the next, since only the results and the order of the beats are specified
- the cycles in which a pair's walk stalls while an engine's value lanes wait for a correction or a drain, since the credits of the response buffers and the weight queue stop the walk in time without that stall and only the timing of the ports changes
- the refusal of a map write because of a page that another stream still holds, which no case contains
- ``l`` at the limit of sat32, which no case reaches
- the cycle in which ``cmd_ready`` and ``kv_tready`` rise after a core reset, beyond the first transfer being taken correctly
- ``TOKENS`` while queries run, since it is compared only when the tile is idle
- periods of ``ring_clk`` other than 5 ns
- unknown values on the outputs, since Verilator simulates two states

After a core reset the ring node may answer core-in-reset for a while. The bench retries a read up to six times and a write up to four times within 400 cycles of the release, so a node that stays in that state slightly longer than the tile's pipeline would still pass.

Partition bench
---------------

The testbench ``part_stall_tb`` in ``tb/part_stall_tb.sv`` runs one ``attn_part`` against a model of the spine and judges it only at its ports. ``scripts/part_bench.py`` writes the case with the reference model, builds the bench with Verilator from the file list of ``designs/attn_part.json`` and ``tb/fakeram_256x64.sv`` in the folder given as its argument, and runs it. ``make part-bench`` runs it at eight and at four lanes. The width of ``stall_req`` and ``pair_stall`` is set by the define ``STALL_WIDTH`` (2 by default), and a partition whose ports have another width stops the run at once.

The model stands for engine 0 of the south pair with its partner idle. Loads and starts leave in the order of the command port, a load only while ``eng_res_buf_free`` is high and a start only while ``eng_res_can_start`` is high. The fill writes both streams in step into the slots of the reset maps once the start has entered the pair's start queue. A page is reported three cycles after its last write, and its slot is free two cycles after the release. Banks 0 to 3 are written and read through the partition's own bank ports, and the bench holds the other banks. A key read is answered 8 cycles after its request, and a value read ``+value_delay`` cycles later, each port in order. Each stall bit passes two registers, as in the spine, and the result intake keeps the spine's four-word buffer and its ready rule.

.. list-table::
   :header-rows: 1

   * - Check
     - Failure reported
   * - every request names the next word of the oldest page reported full to its port
     - the bank, half and word asked for and expected
   * - at most 16 reads of a port are outstanding
     - the request beyond the credits
   * - a release follows the data of the last word of a held page
     - the early or unexpected release
   * - every result matches the reference model
     - tag, N, m, l, unused header bits or the differing entries
   * - no result word beyond the expected results, and none into a full intake buffer
     - the word
   * - at the end every page is released, every word was read once and ``stall_req`` is low
     - the counts
   * - some port moves at least every 2,000 cycles, and the run ends within 20,000
     - the stall bits, outstanding reads, pages and result words reached

The script plays the queries N = 31, 1, 1, 1 and 100 with ``THR`` 64 and ``RATIO`` 8 and a value delay of 30 cycles, once as it is and then with 16 seeds in which every value read is up to ``+value_jitter`` (60) cycles later still. The extra delay of a read depends only on the seed and the read's index, so two designs meet the same delays. The seeds are needed because a fixed delay gives one phase between the value credits and the query boundaries, and a stall that holds a value request which an older result needs shows at some phases only. The script fails unless every run ends with ``BENCH PASS``, and also when Verilator or the build fails. Every run ends with ``FIGURE cycles``.

Simulation checks
-----------------

Three checks cover what the bench leaves out: the scan chains, unknown values after reset and the read latency. Each is a script under ``scripts/`` that takes its inputs as arguments, with defaults at the flow's result paths, and prints its figures and a last line ``PASS name`` or ``FAIL name: reason``. A missing input, a line that cannot be parsed, a crash or a time-out ends in ``FAIL``. ``scripts/sim_checks.mk`` gives a make target for each check and for each self-test, and ``own-sim-checks`` runs them all.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Inputs
   * - ``scan-shift-part``, ``scan-shift-tile``
     - ``scripts/scan_shift.py``
     - ``6_final.odb`` of the level, and of the partition for the tile
   * - ``reset-xcheck-synth``, ``reset-xcheck-final``
     - ``scripts/reset_xcheck.py``
     - ``1_2_yosys.v``, or ``6_final.v``, of the tile and of the partition
   * - ``read-latency``
     - ``scripts/read_latency.py``
     - the RTL of ``design.json``
   * - ``scan-shift-self-test``, ``reset-xcheck-self-test``, ``read-latency-self-test``
     - the same scripts with ``--self-test``
     - the files in ``tests/cases/*_bad/``

Scan shift
~~~~~~~~~~

The netlist is written from the database by ``write_verilog``. At the tile the partition's netlist is written as well and linked in, so a chain is followed through all four partitions. Each chain is traced from ``scan_in[i]`` through buffers, inverters, the ``SI`` pin and ``QN`` output of every scan flop and the partitions' scan ports to ``scan_out[i]``. The trace gives the chain's length and its number of inversions, one for each flop (``SDFH`` has only ``QN``) and one for each inverter. The trace fails on a chain that breaks, forks or loops, and the check fails when a scan flop is on no chain or a plain flop or latch remains.

The simulation runs in Verilator with cell models that Yosys derives from the Liberty functions of the three threshold-voltage flavours, because the kit's Verilog models are built on UDPs, which Verilator does not read. Icarus with the kit's models did not finish the 5,400 shift cycles of the partition within 30 minutes. Yosys leaves out the integrated clock gates, so the script writes a latch model for each of them, and the taps and fillers get the kit's empty models. Every cell type of the netlist must have a model. The SRAM is ``tb/fakeram_256x64.sv``. The testbench ``tb/scan_shift_tb.v`` holds ``scan_en`` high and drives ``clk`` and ``ring_clk`` with one shift clock. It shifts 2L + 64 bits into every chain, where L is the longest chain: alternating bits, walking ones and a pseudo-random tail. Once L bits have entered a chain of length n, every bit leaving it is compared with the bit that entered n cycles earlier, inverted when the number of inversions is odd. The check passes when every chain returns every bit.

Reset
~~~~~

``scripts/reset_xcheck.py`` simulates the tile's netlist with the partition's netlist in Icarus with the kit's own cell models, so every flop starts unknown. The kit ships models for RVT alone, and the script copies them for LVT and SLVT. The SRAM is ``tb/fakeram_256x64.sv``, whose words also start unknown. ``tb/reset_xcheck_tb.v`` holds ``rst_n`` and ``ring_rst_n`` low from time 0 for 24 ``clk`` cycles, the minimum of the interface chapter, with every input at 0 and ``res_ready`` high, and then leaves the tile idle for 200 cycles. From the first edge after the release, the following must be 0 or 1 at every rising edge of their clock:

- ``cmd_ready``, ``kv_tready`` and ``res_valid`` on ``clk``, and ``ring_out`` on ``ring_clk``
- ``res_data`` whenever ``res_valid`` is high
- at each partition, ``eng_res_valid``, ``eng_res_buf_free``, ``eng_res_can_start``, ``xbar_req_valid``, ``stall_req`` and ``page_rel``, and the spine's controls into it (``rst_n``, ``bank_rd_en``, ``bank_wr_en``, ``eng_cmd_valid``, ``page_full_valid``, ``pair_stall``, ``xbar_rsp_valid``, ``eng_res_ready``)
- at each partition, ``eng_res_data`` while ``eng_res_valid`` is high, and the bank and address of each port while its request is valid

``scan_out`` and ``bank_rd_data`` are data and are not judged.

Read latency
~~~~~~~~~~~~

``scripts/read_latency.py`` writes two cases with the reference model's generator, builds the bench with the wrapper ``tb/read_latency_tb.sv`` and plays each case in the ``workload`` run. The first case runs four queries of 64 tokens on each pair with the reset maps. The second case first confines each stream to one half with ``SLOTHALF`` and then moves each pair's streams onto the other pair's banks, so that the two cases together make every engine read every one of the 16 banks. The bench itself must pass both cases.

The wrapper keeps the bench unchanged and probes each partition from outside it. It records the cycle of every request in the walker's request register (``u_walker.req_valid``, with the bank from ``req_bank``) and matches the requests of each port in order with the first load of each word into the lane operand register (``key_op`` in ``u_score``, ``v0_row`` in ``u_value``). The latency is the number of cycles between the two registers' loads. Contention and a busy lane can only add to it, so the smallest latency of each engine, port and bank is the uncontended one. The check passes when every engine has read every bank, every smallest latency is the same and at most 10 cycles, and every lane load has a request. It prints the table of smallest latencies and ``FIGURE read_latency N``.

Self-tests
~~~~~~~~~~

Each self-test runs its check on a damaged input and passes only if the check fails for the expected reason.

.. list-table::
   :header-rows: 1

   * - Check
     - Damage
     - Expected failure
   * - scan shift
     - In a copy of the partition netlist, ``SI`` of the middle flop of chain 1 tied to 0, and in another copy ``SE`` of the middle flop of chain 2 tied to 0 (``tests/cases/scan_shift_bad/faults.txt``)
     - chain 1 broken, and wrong bits on chain 2
   * - reset
     - In a copy of the tile netlist, the flop that drives ``res_valid`` takes its own output as ``D``, so nothing ever sets it (``tests/cases/reset_xcheck_bad/fault.txt``)
     - ``res_valid`` unknown after the reset
   * - read latency
     - In a copy of the RTL, one more register on the partition's response input (``tests/cases/read_latency_bad/edit.txt``)
     - a latency over 10 cycles

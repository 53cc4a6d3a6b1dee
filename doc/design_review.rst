Design review
=============

The plan was reviewed against the requirements before design work began, and again later for a second set of cases. Each finding below gives the failing case, its severity, the fix in the specification or the reason for none, and the test or run that covers it. Findings DR-1 to DR-11 come from the first review, DR-12 to DR-16 from the second, DR-17 from writing the reference model's test cases, DR-18 and DR-19 from the model checking of the page protocol, and DR-20 from the tile's first global route.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - Query loads reach the two engines of a pair cycles apart, so each asks one single-port half for a different word in every cycle, nothing merges and the pair retires a token every 16 cycles instead of 8.
     - serious
     - A start is held until every engine of its mask has its query loaded and its walk ended, then sent to both over registered paths of equal latency. The registered pair stall keeps them in step.
     - bench run over case ``lockstep`` (loads of a pair far apart) with its token interval
   * - DR-2
     - A request that loses arbitration beside the far partition is overwritten by the requests behind it, so words go missing or arrive out of order.
     - serious
     - Each read port has a 16-entry in-order request queue, and the engine spends a credit per request from a 16-word response buffer, so nothing behind a loser is lost or reordered.
     - bench run over case ``onebank`` (both pairs on shared banks, every word checked)
   * - DR-3
     - With one engine of a pair idle no slot is released, and a query of 40 tokens leaves a last page that never becomes full, so the fill deadlocks.
     - serious
     - Each slot carries the reader mask of its query, a page closes after 256 words or the query's last word, and a slot is free when every engine of the mask has its last word. The page protocol was model-checked.
     - bench run over case ``idle_engine`` (mask 01, N of 1, 31, 33 and 40); ``make model``
   * - DR-4
     - An SRAM clocked 60 ps after its bank registers needs about 118 ps of data arrival for hold at FF, about five buffers on each of 2,368 SRAM inputs.
     - serious
     - Each SRAM clock pin is placed 30 to 50 ps before the bank registers that drive it, taken from the address path's setup slack.
     - hold report at FF on every SRAM input and the count of hold buffers on them, run part-cts-1 after the clock tree (worst 9.9 ps, no buffer on an SRAM input); on the routed partition (part-signoff-2) the one hold miss at FF was a scan hop in ``u_result``, not an SRAM input, after the third ECO round (part-eco-5) hold passes at FF with +3.2 ps, and after the fifth (part-eco-7) with +0.3 ps; on the fixed outline the tree stage left 7.5 to 19.7 ps of hold slack on the SRAM inputs with no hold buffer on any of them (run part-cts-2); on the fixed outline's routed partition after its third repair round, sign-off's hold at FF passes with +3.6 ps at worst, at a scan input (run part-signoff-3), and the hold misses that the repair rounds' reports name are register inputs, none an SRAM pin (runs part-eco-8 to part-eco-10); the count of hold buffers on SRAM inputs was not taken on this layout
   * - DR-5
     - 250 ps of trunk and 300 ps in the partition put the registers at 550 ps and a late SRAM at 610 ps, over the 595 ps cap.
     - serious
     - With the early SRAM clock the macros sit near 480 ps. The offset is counted inside the 100 ps skew limit, and insertion is budgeted per level.
     - flat clock report over both levels at SS (``make check-clocks``) on tile-eco-6 with the fifth partition round, with the nets across partition pins joined: SRAMs at 464.0 to 504.0 ps, registers up to 617.0 ps, spread 153.0 ps, so the cap and the skew limit are still missed (tile-eco-5: 617.0 and 153.1 ps); partition insertion in run part-cts-1 and the tile trunk in run tile-cts-1; on the fixed outline the partition's tree is balanced when it is built, its registers at 280.6 to 336.2 ps and its macros at 256.7 to 275.5 ps at SS on placement estimates (run part-cts-2); over both levels on the routed and repaired fixed outline (run own-checks-2 on tile-eco-8 with part-eco-10): SRAMs at 475.7 to 517.8 ps, spine registers at 515.8 to 575.9 ps, partition registers up to 625.2 ps (``u_result``), spread 149.6 ps, so the cap and the skew limit are still missed; on the layout of the mended RTL (run own-checks-3 on tile-eco-13 with part-eco-20): SRAMs at 479.5 to 510.3 ps, registers up to 641.7 ps, spread 162.2 ps, 8 of 32 SRAM clocks within their offset, so the cap and the skew limit are still missed
   * - DR-6
     - The kit's SRAM model ORs each write into the old word and starts unknown, so the first scores are unknown and every refill returns the OR of two pages.
     - serious
     - Simulation uses the project's model of ``fakeram_256x64``, which overwrites, and the read data register loads only on a granted read.
     - bench run over case ``refill``; four-state run with no unknown control output after reset
   * - DR-7
     - The core reset ends inside a ``ring_clk`` setup window while a ring write is pending, and the ring node waits for an acknowledge that never comes. A reset of 3 ``clk`` cycles can pass between two ring edges unseen.
     - serious
     - Each reset is synchronized into both domains for the handshake flops, which either reset clears, and each reset lasts at least 24 ``clk`` and 4 ``ring_clk`` cycles.
     - bench reset runs (each reset alone in mid-traffic, at minimum length, in every cycle of a ring transfer)
   * - DR-8
     - At 105 x 168 um the synthesized cells and macros already fill 53.2%, and layout growth of 8 to 24% leaves no room.
     - serious
     - The partition is sized near 110 x 176 um and fixed at RTL freeze from the placed and routed area of the first full pass.
     - utilization of the first routed partition (51.1% placed and 54.5% after the tree in run part-cts-1; 54.72% after the first ECO round in run part-signoff-2 54.73% after the third in run part-eco-5 and 54.74% after the fifth in run part-eco-7, with aspect 1.601; the outline is then fixed from that routed area at 53%, a core of 128.790 x 206.010 um, on which the partition places at 49% (run part-cts-2), routes at 53.31% (run part-route-1, ``scripts/part_outline_check.py`` PASS) and ends its repair rounds at 14,159 um2, 53% by the flow's final report (run part-eco-10))
   * - DR-9
     - Eight multipliers of a 24-bit entry by an 8-bit alpha come to about 3,700 cells, over the 3,500 budgeted.
     - minor
     - The correction unit has ``LANES`` multipliers of 24 by 9 bits and a budget of 4,000 cells. The entry and factor widths are fixed in the Arithmetic chapter.
     - cell count per module at the first synthesis
   * - DR-10
     - A ring write to the threshold lands mid-query on an input timed as static that feeds the one-cycle compare loop.
     - minor
     - The registers are copied when a start is accepted and held in the engine for the query, so the inputs are timed as ordinary paths.
     - bench run over case ``cfg_midquery``
   * - DR-11
     - Scores 0 and 1.5 under a threshold of 2 give no rescale, so the result would carry r = 0 while its maximum is 1.5, and a merge would weight it 2\ :sup:`1.5` too heavily.
     - minor
     - The drain scales the entries and l by 2\ :sup:`r - m`, so the result carries m and is scaled to it. The threshold is below 1 in this design, so the case is tested with a rise of 0.9 under a threshold of 255/256.
     - bench run over case ``within_threshold``
   * - DR-12
     - Commands load and start south query A, load and start B, load C, then start north query X. C waits for a buffer with X's start behind it, while the fill has packed words of A and X into one beat, which waits for X's start and holds A's words. Both ports hang.
     - serious
     - Interface rule: a fill lane carries a query's words only after that query's start has been accepted, and the sender clears the lane's keep until then. Starts enter a queue of two per pair ahead of the engines' readiness, so loads and starts of the other pair pass them.
     - the bench's fill driver enforces and asserts the rule in every run, and case ``lockstep`` has the command order above
   * - DR-13
     - Port delays counted from the ``clk`` pin cannot close with about 510 ps of insertion: ``kv_tready`` would need 1,030 ps, and 550 inputs would need about 500 ps of hold delay each.
     - serious
     - Port budgets count from the mean clock arrival at the tile's port registers (``at_mean_arrival``), and the integration notes require the chip's tree to deliver the neighbours' clocks at that arrival within the skew limit.
     - sign-off timing ``sdc`` and ``clocks`` checks (port registers within 30 ps of the mean)
   * - DR-14
     - With the queues beside the requester and the arbiter beside the far bank, the grant loop spans about 188 um each way in one cycle, so the queue either issues every other cycle or sends the next request before it knows the head lost.
     - serious
     - The eight request queues and all bank arbiters sit together at the middle of the spine, so the loop from a queue head to its pop is local. The bank command takes the spare tenth cycle of the read pipeline.
     - placed timing of the spine (arbiter paths) and the bench's latency of exactly 10 cycles (not yet measured)
   * - DR-15
     - When a pair stalls, read data already in flight has no place to go, since the response has no ready and the credits cover only the request queue.
     - serious
     - Each read port of an engine has a 16-word response buffer, and its 16 credits are returned only when the lanes take a word. The buffers are counted in the partition's size.
     - bench run over case ``rescale`` (back-to-back rescales) and ``onebank``
   * - DR-16
     - A bank-map write during traffic separates the fill's page placement from the engine's reads, because the fill runs ahead of the engines.
     - minor
     - The engines never hold the map. The tracker reports each full page's bank and half to the engines, so a map write applies from the stream's next slot and every page is read where it was written.
     - bench run over case ``onebank`` with an accepted map write during traffic
   * - DR-17
     - The maps of KS and KN name the same halves. KS opens bank 0 half 0, and KN's next slot is that half, so KN's lane waits for KS's page to close. The beat that holds KN's word also holds KS's next word, so the page never closes and both pairs hang from the first beat.
     - serious
     - A map write that would give two streams one half, by the other stream's map or by a page it still holds there, is refused with the error bit. ``SLOTHALF`` lets two streams share a bank on different halves, so both pairs can still read one bank.
     - bench run over case ``onebank`` (KS and KN on the two halves of shared banks, and a refused map write)
   * - DR-18
     - A start for engine 0 is sent before engine 0 is loaded, followed by a load of engine 1, a start for engine 1, a second load of engine 1 and only then the load of engine 0. The second load of engine 1 waits for a buffer that the second start frees, which waits behind the first start, which waits for the load behind them.
     - serious
     - Sender rule: every engine of a start's mask is loaded before the start is sent.
     - model counterexamples ``load_behind_held_buffer`` and ``start_queue_held_by_missing_loads`` (``model/murphi/run.sh --counterexamples``). The bench's cases keep the rule, and no bench run sends the breaking order
   * - DR-19
     - The value lane of a pair runs ahead of the key lane by a page or more. The held value word waits for a slot that the engines release only after the key words that the same held beat keeps back.
     - serious
     - Sender rule: the key and value lanes of a pair carry words of the same index in the same beat.
     - model counterexample ``lane_offset``. Every generated case keeps the lanes in step
   * - DR-20
     - The 40 um spine of the plan was sized for the crossbar's 1,300 to 1,700 north-south wires, but the spine holds about 49,000 cells of its own, three times the plan. The placed tile's global route overflowed by 18,743 with no layer adjustment, 16,532 of it on the vertical layers in and beside the spine, and did not converge with the stock adjustment of 0.25.
     - serious
     - The spine is 64 um wide, and the tile's global route keeps 90% of M3 and M5 and 95% of M7, where the demand lies, and less of the horizontal layers. At 52 um the placed tile routed, but after the tree the rows in and beside the fence of the queues and arbiters overflowed; at 64 um, with the fence 100 um tall and released before the tree, the tile routes globally with an overflow of 71.
     - runs tile-place-3 (overflow 18,743), tile-place-4 (53 after ten iterations on the placed tile), tile-cts-4 (about 95,000 after one iteration after the tree at 52 um) and tile-route-1 (71 after ten iterations after the tree at 64 um)

Microarchitecture
=================

The tile has two levels. ``attn_part`` is a hardened partition that holds one engine and four KV banks. ``attn_tile`` places four copies of it around a spine that holds the crossbar, the page tracker, the fill distribution, the command distribution, the result packing, the register ring node and the reset pipeline.

.. list-table::
   :header-rows: 1

   * - Instance
     - Engine
     - Orientation
     - Place
   * - ``u_part_sw``
     - 0
     - R0
     - south-west
   * - ``u_part_se``
     - 1
     - MY
     - south-east
   * - ``u_part_nw``
     - 2
     - R0
     - north-west
   * - ``u_part_ne``
     - 3
     - MY
     - north-east

``LANES`` is 4 in this build, with one token every 16 cycles for each engine. The RTL also accepts 8. At the first synthesis the partition had 60,609 cells with 8 lanes and 44,814 with 4, and 4 is the value nearer the planned 26,000 cells. Every port between the levels is registered on both sides, so each crossing has a full cycle less the two registers' clock-to-output and setup.

Engine
------

The engine retires one token every 64 / ``LANES`` cycles in steady state. A key word (8 elements) feeds the score lanes over 8 / ``LANES`` cycles, and so does a value word.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - query buffers
     - two 512-bit buffers, the idle one written by loads, the current one read ``LANES`` elements a cycle
   * - score lanes
     - ``LANES`` FP8 products, an adder tree and the dot-product accumulator, then the base-2 scaling, pipelined
   * - running maximum
     - m, r and the rescale decision for one score in one cycle (the threshold loop, not pipelined)
   * - exponential
     - the lookup unit and the cubic polynomial on two multiply-add stages, with the ratio schedule
   * - value lanes
     - ``LANES`` products p × v added into the accumulator file
   * - accumulator file
     - 64 entries of 24 bits, one read port and one write port, each two rows (2 × ``LANES`` entries) wide. The value lanes use each port every other cycle
   * - correction unit
     - ``LANES`` multipliers of an entry by a 9-bit factor, using the free port slots, with a row-pair scoreboard that holds the value lanes off any row pair that is not yet corrected
   * - walker
     - issues key and value word requests for the pages that the tracker reports full, and releases each page after its last word has arrived
   * - response buffers
     - one 16-word buffer for each read port, which the walker's credits guard
   * - drain
     - reads the file out through the free port slots while the next query runs, scales the entries and l by f9 on the correction multipliers, and sends the result once every row pair is read out
   * - results
     - ``eng_res_*`` words to the spine, with a ready

A rescale costs the value lanes no cycle unless a second rescale comes before the first correction pass has ended, or the drain of the previous query still holds the correction multipliers. The threshold loop (compare, decision, r update) and the read-add-write loop of the accumulator are single-cycle by requirement.

Read flow control
~~~~~~~~~~~~~~~~~

Each read port of an engine holds 16 credits, one for each word of its response buffer. The walker spends a credit on each request and regains it when the lanes take the word out of the buffer. So a word in flight always has a place, and a stall of the lanes never loses one. The spine's request queue of each port holds 16 entries, so it can never overflow either.

The engine raises a stall request for a port when it cannot keep issuing at full rate there: ``stall_req[0]`` when fewer than 4 key credits are left, and ``stall_req[1]`` when fewer than 4 value credits are left or the value lanes are held by the scoreboard. The spine ORs each bit over the two engines of a pair into a registered ``pair_stall``, and both walkers of the pair obey it in the same cycle. A key stall holds the key walk alone, so the value requests already due still go and finish the older tokens, whose results the key lanes may be waiting for. A value stall holds the whole walk. The two engines of a pair then issue identical requests in identical cycles, so their reads merge. The margin of 4 credits covers the three cycles between the credit count that raises ``stall_req`` and the ``pair_stall`` that reaches the walker, so a walker never runs out of credit on its own. In steady state 11 words are in flight on each port (cycles 0 to 10 of the read pipeline), which leaves 5 credits, so an uncontended walker is never stalled by credit. Value requests are paced so that their words reach the buffer when the value lanes need them. A value request repeats its key request 64 / ``LANES`` + 17 walking cycles later at eight lanes and 2 × 64 / ``LANES`` + 11 at four, where a walking cycle is one without a value stall. The longer delay at four lanes lets the correction pass for a rescale at a query's last token end before that token's adds begin, so the drain follows those adds exactly as it does without a rescale. At eight lanes the four-entry queue of token weights is full in steady state and cannot take a longer delay, and such a rescale can delay the result by a few cycles.

A pair enters this lockstep at its start. The command distribution holds a start until every engine of its mask is ready and then sends one registered start to them over paths of equal latency. An engine alone in its mask runs the same way.

Read pipeline
-------------

Every read takes the same register path, whichever bank it names. Without contention the word reaches the lane operand register 10 cycles after the engine's request register, which is the limit.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Register
   * - 0
     - requesting partition, port edge
     - engine request register
   * - 1
     - spine middle
     - request queue. The head is arbitrated in the cycle it reaches the head
   * - 2
     - spine middle
     - grant and bank command register
   * - 3
     - bank's partition, bank channel
     - SRAM address register
   * - 4
     - SRAM
     - array read
   * - 5
     - bank's partition, bank channel
     - read data register and half select
   * - 6
     - spine, beside the bank's partition
     - bank data register, then the select among the half's eight banks
   * - 7
     - spine, south or north half
     - port data register, then the final select between the halves
   * - 8
     - spine, beside the requester
     - response register
   * - 9
     - requesting partition, port edge
     - input register, written into the response buffer
   * - 10
     - engine
     - lane operand register, from the buffer head

The request queues and the bank arbiters sit together at the middle of the spine, so the loop from a queue head through the arbiter to the pop is local to one place. The arbiter of each bank grants one read port by round robin among the queue heads that name the bank, together with the same port of the pair's other engine when its head names the same half and address (a merge). Heads of two streams never name one half, so no other head can merge. A granted head leaves its queue at once, and the next request is at the head in the following cycle.

The crossbar is split at the channel into a south half (banks 0 to 7) and a north half (banks 8 to 15). Each half selects, for each of the 8 read ports, among its own eight banks, and only the 4 × 64 bits of the other pair's ports cross the middle in each direction.

Fill and tracker
----------------

The fill takes a beat into a two-entry input buffer, so ``kv_tready`` comes from a register. The beat at the head is written lane by lane: a lane whose stream has a start queued and an open or free slot writes its word, and a lane that shares a bank with a lower lane of the same beat waits one cycle. The beat leaves the buffer when every kept lane has been written.

The tracker holds, for each of the 32 halves, its state (free, open, full), its stream and the pending-reader mask of its page. For each stream it holds the queue of accepted starts (N and mask), the current slot number k and the word count of the open page. A word written by a lane passes the lane register beside the fill, the bank write register and the port register of the bank channel, and enters the SRAM at the end of the third cycle after the lane wrote it. A page's full state is set at that edge, three cycles after its last write. The tracker then reports the page to each engine of its mask (``page_full_*`` with bank and half). Each engine keeps the pages it is told of in order, reads them word by word, and raises ``page_rel`` for a page once the read data of its last word has arrived. The release clears the engine's bit in the oldest full slot of that stream that still waits for it, and a slot whose mask becomes empty is free.

Partition ports
---------------

All ports of ``attn_part`` except ``clk`` lie on its east edge, which faces the spine in every placement. Bank b, or port p (0 key, 1 value), is field b or p of each vector.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - synchronous reset from the spine's reset pipeline, active low
   * - ``bank_rd_en``, ``bank_rd_half``
     - 4, 4
     - in
     - read command of each bank (cycle 2 register in the spine)
   * - ``bank_rd_addr``
     - 32
     - in
     - 8-bit address of each bank
   * - ``bank_rd_data``
     - 256
     - out
     - 64-bit read data of each bank (cycle 5 register)
   * - ``bank_wr_en``, ``bank_wr_half``
     - 4, 4
     - in
     - write command of each bank
   * - ``bank_wr_addr``, ``bank_wr_data``
     - 32, 256
     - in
     - write address and data of each bank
   * - ``xbar_req_valid``, ``xbar_req_half``
     - 2, 2
     - out
     - request of the key port (bit 0) and the value port (bit 1)
   * - ``xbar_req_bank``, ``xbar_req_addr``
     - 8, 16
     - out
     - global bank and word address of each port's request
   * - ``xbar_rsp_valid``, ``xbar_rsp_data``
     - 2, 128
     - in
     - returned word of each port
   * - ``eng_cmd_valid``, ``eng_cmd_kind``
     - 1, 2
     - in
     - 0 first query beat, 1 second query beat, 2 start
   * - ``eng_cmd_data``
     - 256
     - in
     - query elements, or for a start N [15:0] and the query tag is kept from the load
   * - ``eng_cmd_tag``
     - 16
     - in
     - query tag, with the first query beat
   * - ``eng_res_valid``, ``eng_res_data``
     - 1, 128
     - out
     - result word (half a result beat, low half first), sent only two cycles after a cycle with ``eng_res_ready`` high
   * - ``eng_res_ready``
     - 1
     - in
     - the spine can take a result word
   * - ``eng_res_buf_free``
     - 1
     - out
     - the idle query buffer is free
   * - ``eng_res_can_start``
     - 1
     - out
     - the idle buffer is loaded and the walk of the current query has ended
   * - ``page_full_valid``, ``page_full_half``
     - 2, 2
     - in
     - a page of the key stream (bit 0) or the value stream (bit 1) is full
   * - ``page_full_bank``
     - 8
     - in
     - global bank of each reported page
   * - ``page_rel``
     - 2
     - out
     - release of the oldest unreleased key (bit 0) or value (bit 1) page
   * - ``pair_stall``
     - 2
     - in
     - the pair's registered stall of the key walk (bit 0) and of the whole walk (bit 1)
   * - ``stall_req``
     - 2
     - out
     - this engine asks its pair to stall for its key port (bit 0) or its value port (bit 1)
   * - ``cfg_thr``, ``cfg_ratio``
     - 8, 5
     - in
     - threshold and ratio, valid with a start
   * - ``scan_en``
     - 1
     - in
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - the partition's four scan chains

``eng_res_buf_free`` and ``eng_res_can_start`` follow a command on ``eng_cmd`` within three cycles. The spine keeps a four-word buffer for each engine's results, which covers the two registers on each side of ``eng_res_ready``, and packs two words into each result beat. The spine serves one engine from a result's first beat to its seventh, so an engine offers a result's first word only when all of its row pairs are drained, and no word of a started result waits on a walk that a pair stall holds. The partition leaves the engine field of a result header zero, and the spine sets it.

Register ring node
------------------

The node passes every byte through a 12-stage delay line in the ``ring_clk`` domain. It decodes a request for this tile once its fifth byte has arrived and passes it to the ``clk`` domain over a two-phase request and acknowledge handshake. The register access and the acknowledge are complete well before the data bytes of the response leave the delay line. Each reset is synchronized into both domains, and the handshake flops on both sides are cleared when either reset is low, so the two toggles never disagree after a reset of one domain.

Resets
------

``rst_n`` passes a two-flop synchronizer in the ``clk`` domain and then a pipeline of registers to every unit and partition, and the partition registers it again at its port. Flops have no asynchronous reset. Both resets are also synchronized into the other clock domain for the handshake flops. The minimum lengths in the Interface chapter cover the slower clock's synchronizer and the whole pipeline.

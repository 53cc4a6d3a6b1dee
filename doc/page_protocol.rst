Page protocol
=============

The keys and values of a pair reach its engines through pages. The fill writes each stream's words into the stream's slots, the tracker in the spine owns the state of every slot, and the engines of the pair read the full slots and release them. These ownership and ordering rules are the tile's memory protocol. They are model-checked with two Murphi models in ``model/murphi/``, at the smallest size at which the requests of the fill and of the two engines of a pair collide.

Rules
-----

The rules below are the ones the models implement and check. Rules 1 to 9 restate the Interface and Microarchitecture chapters, made exact with the choices listed under Decisions. Rules 10 and 11 are new sender rules that the counterexamples at the end of this chapter call for.

1. A start enters its pair's start queue when the queue has a free entry. The queue holds two starts of the pair, with N and mask, for both streams of the pair.
2. A stream's word is written only after the start of its query has entered the start queue in an earlier cycle. The first word of a page needs the stream's current slot k to be free. It opens the slot and copies the mask of the query into the slot's pending-reader mask. The later words of the page go to the same open slot.
3. A page closes after 256 words or after the last word of its query, whichever comes first, and the stream's current slot then moves to k + 1. The next query's first word starts a new page.
4. A slot becomes full a fixed number of cycles after the last write of its page, once that write has reached the SRAM. The pages of a stream become full in the order in which they were written.
5. The tracker reports each full page to every engine of its mask. Each engine receives the reports of a stream in the order in which the pages became full, and keeps them in a page list as deep as the stream has slots.
6. An engine reads the pages of its current query in the order of its page list, and the words of each page in order. It releases a page once the read data of the last word that it reads there has arrived.
7. A release clears the engine's bit in the oldest full slot of the stream whose mask still holds that bit. The slot is free when its mask is empty. The oldest such slot is the first one found from the stream's current slot k onward, in the order of k.
8. A start leaves the queue when it has been dispatched to its engines and the fill has written the last word of its query in both streams. Starts of a pair are dispatched in the order in which they entered the queue, at the same edge to every engine of the mask, once each of these engines holds a loaded idle buffer and has issued the last read of its current query.
9. No word is read from a slot that is not full, and no word is written to a slot that is not open. A read and a write of the same half never meet in one cycle.
10. The sender loads every engine of a start's mask before it sends the start.
11. The sender keeps the key and value lanes of a pair in step. Every beat that keeps one lane of the pair keeps the other, with the same word index of its stream.

Models
------

``page_messages.m`` models the messages between the sender, the command port, the fill, the tracker, the SRAM and the two engines of one pair, for the key stream alone. Every message waits in its own channel for any number of steps, and channels keep their order. A message that arrives in a state that does not expect it stops the check with an error (for example a write that lands in a slot that is not open, a read of a slot that is not full, or a release for an engine that no full slot waits for). The sender chooses every command and fill word, subject to the sender rules. The release carries no slot number, as in the hardware, and the model carries the slot that the engine finished as a check-only field that the tracker compares with the slot it clears.

``page_pipeline.m`` models the same pair cycle by cycle, with both streams of the pair and every table of the tracker: slot state, stream and pending-reader mask of each half, the full timer of each half, the pair's start queue, the current slot and page word count of each stream, and the page list of each engine port. It holds the two-entry fill input buffer, the write pipeline, the bank arbiters with their round-robin priority and the merge of equal requests, the request queues, the read pipeline, the credits of each port and the dispatch register. The key stream uses bank 0 and the value stream bank 1, as under the reset value of ``BANKMAP``. In every cycle the sender may send a start and a beat, and the other pair may take the read of either bank.

Pipeline depths are reduced while their order is kept. A write is issued at cycle t, passes two stages and enters the array at the end of cycle t + 2, and the full timer sets the page full at the same edge. A read request issued at cycle c is arbitrated at the head of its queue at c + 1, reads the array at c + 2 and arrives at the engine at c + 3, where the last word of a page raises the release for c + 4. The tracker applies a release at the edge that ends that cycle, so the fill sees the slot free one cycle later. No other stall or bypass is modeled.

Both models count words, not tokens. A page holds 2 words, and a query of 1 word stands for a query shorter than a page, 2 words for a query of exactly one page and 3 words for one full page and a partial one. Each word carries a tag of its query and word index, which the engine compares with the word it asked for.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Tile
     - ``page_messages.m``
     - ``page_pipeline.m``
   * - engines, pairs
     - 4, 2
     - 2, 1
     - 2, 1
   * - streams of the pair
     - 2
     - 1 (keys)
     - 2
   * - slots of a stream
     - 8
     - 2
     - 2 (one bank)
   * - words in a page
     - 256
     - 2
     - 2
   * - queries of a run
     - any
     - 3
     - 2
   * - words in a query
     - 8N
     - 1 to 3
     - 1 to 3
   * - masks
     - 01, 10, 11
     - 01, 10, 11
     - 01, 10, 11
   * - start queue of the pair
     - 2
     - 2
     - 2
   * - reads in flight on a port
     - 16 credits
     - 2
     - 2 credits
   * - writes in flight
     - 3 stages
     - 2
     - 2 stages
   * - read request to data
     - 9 cycles
     - any delay
     - 3 cycles
   * - offset between the key and value lanes
     - any
     - 
     - 0 words

Three queries is the smallest run of the message model in which a start can wait for room in the start queue. Two queries of up to two pages each are enough for the pipeline model to reuse slots, and keep its run within five minutes.

Checks
------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - ownership
     - the unexpected-message errors, and invariants that a free slot has no reader, an open or full slot has one, writes in flight go to open slots, reported pages are full and wait for their engine, and reads and releases in flight hold a full slot that waits for their engine
   * - no read meets a write
     - an error when a write lands while a read of the same slot waits (``page_messages.m``) or when the array read and the array write of a cycle name one half (``page_pipeline.m``)
   * - data
     - every arriving word is compared with the query and word index that the engine asked for
   * - order
     - words arrive in the order asked for, and each release must clear the slot that the engine finished
   * - deadlock
     - a state whose only successors are itself is an error unless every query has completed, and the liveness property requires that from every reachable state a state can be reached in which every query of every engine in its mask has completed, every slot is free and every channel is empty
   * - reach
     - cover properties, each of which must be hit or the run fails

The covers of ``page_messages.m`` are: the fill waits for a release, a start waits for room in the queue, both engines read one page, a read is served while a write is in flight, a partial page is full, an engine walks a query while the previous one still returns data, and a release passes a page held for the other engine. The covers of ``page_pipeline.m`` are: the fill waits for a release, the head beat waits with one lane written, the two engines ask for different words of one bank, a merged read, a read and a write of the two halves of one bank in one cycle, a partial page is full, and the two engines walk different queries.

Results
-------

``make model`` runs ``model/murphi/run.sh``, which generates each checker with ``rumur --threads 2``, compiles it with ``cc -O2 -mcx16 -lpthread`` and runs it. The script fails unless the checker reports no error, and installs the ``rumur`` package when it is missing. Its output goes to ``build/murphi``. The times below are those of the checker alone, with two threads on a development machine busy with other jobs, and vary by about 15 % with its load. Each compile takes under 30 s more.

.. list-table::
   :header-rows: 1

   * - Model
     - State size
     - States
     - Rules fired
     - Time
     - Result
   * - ``page_messages.m``
     - 246 bits
     - 3,404,806
     - 14,023,273
     - 153 s
     - no error
   * - ``page_pipeline.m``
     - 467 bits
     - 460,368
     - 1,471,639
     - 159 s
     - no error

Between two thirds and three quarters of each time is spent proving the liveness property after the search. The pipeline model was also run once with the lanes allowed 1 and 2 words apart (``OFFSET``), which passed with 2,762,825 and 3,757,393 states in 24 and 36 minutes on one thread. These runs are too slow for ``make model``, which checks the lanes in step.

``run.sh --faults`` applies each patch in ``model/murphi/faults/`` to a copy of the models and passes only if every patched model fails with a counterexample trace. Each patch is a deliberate bug. With two threads the first error found can change from run to run, and the table gives those of one run.

.. list-table::
   :header-rows: 1

   * - Patch
     - Bug
     - Error reported
   * - ``messages_free_on_first_release``
     - the first release frees the slot for both engines
     - reported pages are full and wait for the engine
   * - ``messages_full_before_last_write``
     - full is set when the last write leaves the fill
     - writes in flight go to open slots
   * - ``messages_page_not_closed_at_query_end``
     - a page closes only when it holds a whole page
     - read data is not the word asked for
   * - ``messages_release_on_last_request``
     - an engine releases when it asks for the last word
     - reads in flight hold a full slot
   * - ``pipeline_free_on_first_release``
     - the first release frees the half for both engines
     - reads in flight hold a full half
   * - ``pipeline_full_before_last_write``
     - the full timer expires one cycle early
     - writes in flight go to open halves
   * - ``pipeline_release_on_last_request``
     - an engine releases when it asks for the last word
     - reads in flight hold a full half
   * - ``pipeline_mask_of_newest_start``
     - a page takes the mask of the newest queued start
     - read data is not the word asked for

With the invariants removed, every patch is still caught by an unexpected-message error or by the data check. Setting full one cycle early breaks only the ownership rule in the pipeline model, because a page is read no sooner than three cycles after its full state is set, by which time the last write has reached the array.

``run.sh --counterexamples`` does the same with the patches in ``model/murphi/counterexamples/``, which reproduce the counterexamples below.

Decisions
---------

The Interface and Microarchitecture chapters leave the following open. The models use the choices given here, and the RTL must follow them or the models must be changed first.

- The pair has one start queue of two entries, shared by both streams and the command distribution. An entry is freed only when its start has been dispatched and both streams have written its last word (rule 8).
- Starts of a pair are dispatched in the order in which they enter the start queue, so a start waits behind an earlier start of its pair even when their masks share no engine.
- An engine has finished walking a query when it has issued the request for the last word in both streams. It may take the next query while read data of the previous one is still arriving.
- The tracker reports the pages of a stream to an engine in the order in which they became full. The fixed full delay gives this order in hardware. A report out of order makes the engine read another query's page, which the data check reports.
- The oldest full slot that waits for an engine is found by searching from the stream's current slot k in the order of k. This holds only while ``BANKMAP`` is unchanged. A map written while its stream holds pages breaks the order of k, so the tracker then needs an age order of its own, for example a queue of the halves of each stream's open and full pages.
- The page list of an engine port is as deep as a stream has slots (8, and 2 in the models). It never overflowed. Under a changed ``BANKMAP`` a stream can hold more than eight pages, so the list then needs 32 entries or the tracker must hold a stream to eight pages.
- A release is applied at the edge after the engine raises it, and the fill sees the freed slot in the next cycle. A full state is set at the edge at which the last write enters the array.
- The engine's walker requests a key word at most two words ahead of the value word it requests, and never requests a value word before the key word of the same index. The specification bounds this lead only through the credits. It matters for the lane offset counterexample.
- Each bank arbiter gives priority to the other engine after every grant. A read of the other pair that takes a bank in some cycle is an input of the pipeline model.
- The walker stops at zero credits. ``stall_req`` and ``pair_stall`` are not modeled, and the lanes take every word when it arrives.

Coverage limits
---------------

The models leave out the following, which other checks must cover.

- A ``BANKMAP`` write while its stream holds pages, streams whose maps name one half, and two lanes of one beat that write one bank.
- The second pair, except for its reads that take a bank.
- ``stall_req``, ``pair_stall``, the credit margin of 4, and lane stalls from the scoreboard.
- The value stream in the message model, and loads in the pipeline model, where every engine is taken to be loaded in time.
- More than two slots, pages of more than two words, runs of more than three queries (two in the pipeline model), and the full pipeline depths.
- Resets, the result port and the register ring.

Counterexamples
---------------

Each counterexample below is a hang of the protocol as written in the Interface chapter, found by the checker as a state from which no query can complete. Each is given as a directed test at full size, with the command sequence and the fill. The testbench should run every sequence with a watchdog. Under the Interface chapter as written each sequence hangs. Once rules 10 and 11 are part of that chapter the sequences are sender errors, and the test sends the legal order given with each one and expects every result.

Load held behind a busy buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found with ``counterexamples/load_behind_held_buffer.patch``, which lets a load follow the start that uses it. The Interface chapter allows this ("A start whose engine was never loaded waits for that load").

1. start, pair 0, mask 01, N = 1 (engine 0 has not been loaded)
2. load, engine 1, tag 1
3. start, pair 0, mask 10, N = 1
4. load, engine 1, tag 2
5. load, engine 0, tag 0

Fill: the 8 KS and 8 VS words of each of the two queries, in step, each after its start has been accepted.

Command 4 waits for engine 1's idle buffer, which is freed only when the start of command 3 is dispatched. That start waits behind the start of command 1, which waits for the load of command 5, behind command 4. ``cmd_ready`` stays low and no result leaves. With rule 10 the legal order is 5, 1, 2, 3, 4, which returns one result for engine 0 and one for engine 1.

Start queue held by starts that wait for loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found with ``counterexamples/start_queue_held_by_missing_loads.patch``, in which the sender also never sends a load that would wait for a buffer.

1. start, pair 0, mask 01, N = 1 (engine 0 has not been loaded)
2. start, pair 0, mask 01, N = 1
3. start, pair 0, mask 01, N = 1
4. load, engine 0, tag 0

Fill: the 8 KS and 8 VS words of the first two queries, in step.

The first two starts hold both entries of the pair's start queue while they wait for engine 0's load, and the third waits for a free entry at the head of the command port, in front of the load. The hang follows from the decision that an entry is held until its start is dispatched. If an entry were freed once its words are written, the same hang would still occur with a first query longer than the eight slots of its stream (N above 256), but this was not checked. With rule 10 the legal order loads engine 0 before each start (load, start, load, start, load, start) and returns three results.

Value lane ahead of the key lane
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Found with ``counterexamples/lane_offset.patch``, which lets the two lanes of the pair run three words apart. The Interface chapter states that the tile is correct for any offset, and this does not hold. In the model, the value stream fills both of its slots (a page of query 0 words 0 and 1, and its partial page with word 2), the key stream has written only word 0 of query 0, and the next value beat (query 1 word 0) needs the value slot of query 0's first page. Engine 0 cannot request value word 1 before key word 1, which waits in the input buffer behind the blocked beat. At full size, with the reset ``BANKMAP``:

1. load, engine 0, tag 0
2. start, pair 0, mask 01, N = 256 (8 pages of each stream)
3. load, engine 0, tag 1
4. start, pair 0, mask 01, N = 1
5. fill: 2048 beats that keep lane 1 alone, with VS words 0 to 2047 of query 0, which fill the eight VS slots
6. fill: one beat that keeps lane 0 alone, with KS word 0 of query 0
7. fill: one beat that keeps lane 1 alone, with VS word 0 of query 1, which needs VS slot 0
8. fill: beats that keep lane 0 alone, with KS words 1 to 2047 of query 0

The beat of step 7 never leaves the input buffer, so the key words of step 8 never reach KS page 0. Engine 0 cannot use the values of a token before its keys, so it never releases VS page 0, and ``kv_tready`` stays low. With rule 11 the legal fill carries KS and VS word i of each query in one beat, and returns both results.

In the model an offset of up to 2 words passed and 3 words hung. At full size the offset that hangs depends on the page sizes of the queries in flight, the number of slots that the map gives the stream and the engine's key lead, and was not searched. Rule 11 avoids the question.

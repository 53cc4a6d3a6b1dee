Reference model
===============

The reference model computes every result of the tile bit for bit from the command beats, the ring writes and the fill beats of a case. It follows the chapters Interface and Arithmetic and has no notion of the tile's timing, because no result depends on it. ``model/attn_model.py`` holds the model and its self-test, and ``model/gen_cases.py`` writes the test cases in ``tests/cases/`` that the testbench reads. Both need Python 3 and its standard library only.

Arithmetic
----------

Each step of the chapter Arithmetic is one function of ``model/attn_model.py``.

.. list-table::
   :header-rows: 1

   * - Function
     - Computes
   * - ``decode``
     - sign, magnitude M and exponent X of an FP8 E4M3 code, with S.1111.111 as 480
   * - ``product``, ``dot``, ``score``
     - the truncated products, their exact sum D and S = clamp16((D × 11818) >> 16)
   * - ``track``
     - the running maximum m, the reference r and the rescale decision of each token, compared at full width
   * - ``exp2``, ``uses_poly``
     - E(d) from the lookup unit or the cubic, chosen by bitrev4(n mod 16) < min(``RATIO``, 16)
   * - ``accumulate``
     - p or alpha of each token, the correction before the token's own values, sat24 and sat32, and the drain by f9
   * - ``attend``
     - the result of one query row over its key and value rows

The table entry LUT[f] is found without floating point as the largest x for which (2x - 1)\ :sup:`256` does not exceed 2\ :sup:`4096 + f`. This is the rounding floor(2\ :sup:`f/256` × 32768 + 0.5) of the specification, exact for every f.

Transactions
------------

The class ``Tile`` takes the beats of a case in the order of its files. It decodes each command header, reads the two data beats of a load as data whatever their contents, drops an unknown opcode or a start with N = 0 or an empty mask, and sets the matching ``STATUS`` bit. A ring write changes ``THR``, ``RATIO``, ``BANKMAP``, ``SLOTHALF`` or ``STATUS`` with the unused bits cleared, and a start copies ``THR`` and ``RATIO`` of the engines in its mask. Because the testbench performs a ring write only after every earlier command beat was accepted and sends nothing more until the response is back, a start uses the register values written above it in ``cmd.txt``.

Slot k of stream j lies in bank ``BANKMAP[j]`` field k / 2, half ``SLOTHALF[j]`` bit k (``slot_half``). The model refuses a write to ``BANKMAP[j]`` or ``SLOTHALF[j]`` when one of the eight halves that it would give stream j is named by the map of another stream. The rule also refuses a half that is open or full with a page of another stream, which depends on timing and so lies outside the model. The model therefore keeps for each stream every half that its map has named since the first start of its pair, and stops with an error on a map write that the maps allow but that meets such a half of another stream. The outcome of every map write in a case is thus the same at any timing.

The fill beats are split into the four streams. Each valid start of a pair takes the next 8N words of the pair's key stream and of its value stream, in the order of the starts, and the k-th start that names an engine runs the engine's k-th load. ``Tile.run`` returns the results in the order of the starts, lower engine first, each with its seven beats. It stops with an error where a stream ends inside a query, carries words beyond the last query or a word before its start, or where a load is never started.

Use
---

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``python3 model/attn_model.py --self-test``
     - checks the model against hand-computed values and exits with 1 on any failure
   * - ``python3 model/attn_model.py --self-test --inject-fault``
     - runs the self-test with one key element changed, which must fail
   * - ``python3 model/attn_model.py --check-case tests/cases/NAME``
     - recomputes the results of a case from its ``cmd.txt`` and ``fill.txt`` and compares them with ``res.txt``
   * - ``python3 model/gen_cases.py`` (``make cases``)
     - writes every case, or only the cases named on the line
   * - ``python3 model/gen_cases.py --check``
     - regenerates the cases in a scratch folder and lists every committed file that differs

The self-test checks the decoding of 0x38, 0x7F, 0xFF, 0x7E and the subnormals, several products and their truncation, LUT[0] = 32768, LUT[128] = 46341 and LUT[255] = 65359, the largest difference of 8 between the polynomial and the table, E at the edges of its range, the ratio schedule for ``RATIO`` 0, 5, 8 and 31, and clamp16, sat24, sat32 and an alpha of zero. The worked cases are a single token (score 1477, l = 32768 and the entries equal to the values, with the encoded header beat), a rescale at t = 1 (alpha = LUT[59] >> 6 = 600, alpha9 = 4), and a rise of 230 within ``THR`` = 255 (no rescale, m = 230, f9 = 137). Scores 0 and 1.5 under a threshold of 2 (384 and 512 in units of S) are checked in ``track`` alone, because a threshold of 2 does not fit ``THR`` and E(384) lies outside the exponential unit. The self-test also runs a short transaction with dropped commands through ``Tile`` and checks that a fill word ahead of its start is refused. For the bank maps it checks the reset value of ``SLOTHALF``, the slots of KS at reset and of KN on half 1 of banks 0, 4, 8 and 12, the refusal of ``BANKMAP[2]`` = 0xC840 at reset with the register unchanged, the three writes that make that map legal, the refusal of a single KS slot on a KN half, an accepted map write during traffic that leaves the results unchanged, and the error on a write whose outcome would depend on the pages still held.

Case files
----------

A case is a folder ``tests/cases/NAME/`` of four text files. The first line of each file is a comment that gives the command that generated it, and every line that begins with ``#`` is a comment. Hexadecimal fields are written with the most significant digit first.

.. list-table:: ``cmd.txt``
   :header-rows: 1

   * - Line
     - Meaning
   * - ``C`` and 64 hex digits
     - one command beat, ``cmd_data[255:0]``
   * - ``R``, 2 hex digits, 4 hex digits, then ``E`` or nothing
     - a ring write of register address and data to this tile (hop count 0), performed after every earlier command beat was accepted, with later lines sent only after its response has come back. Without ``E`` the response must have the error bit clear and the register takes the data. With ``E`` the response must have the error bit set and the register must keep its value.
   * - ``W`` and a decimal
     - the command port is held idle for at least that many cycles

.. list-table:: ``fill.txt``, one beat a line
   :header-rows: 1

   * - Field
     - Meaning
   * - 8 hex digits
     - ``kv_tkeep[31:0]``, 0xFF or 0x00 in each lane
   * - 64 hex digits
     - ``kv_tdata[255:0]``, zero in a lane whose keep bits are clear
   * - decimal
     - the beat may be presented only after at least this many valid starts of the case were accepted

.. list-table:: ``res.txt``, one result a line
   :header-rows: 1

   * - Field
     - Meaning
   * - decimal
     - engine
   * - seven fields of 64 hex digits
     - beats 0 to 6 of the result

Results are listed in the order of the starts. The testbench matches each result it receives with the next expected result of the engine named in its header, so the order between engines is free.

.. list-table:: ``meta.txt``, one key and its value a line
   :header-rows: 1

   * - Key
     - Value
   * - ``description``
     - the purpose of the case, in words
   * - ``results``
     - number of results
   * - ``queries``
     - queries of engines 0, 1, 2 and 3
   * - ``tokens``
     - tokens of engines 0 to 3, the expected ``TOKENS`` registers
   * - ``starts``
     - valid starts
   * - ``command_beats``, ``fill_beats``
     - lines of each kind
   * - ``status``
     - the expected ``STATUS`` value after the case
   * - ``rescales``
     - rescales of engines 0 to 3, for information
   * - ``pages``
     - pages of streams KS, VS, KN and VN
   * - ``cycles_estimate``
     - a rough length of the run in ``clk`` cycles without stalls, from 8 cycles a token (24 in ``onebank``, where two pairs share each bank and two slots of a stream share each half), 24 a query, 100 a ring write and the waits

Fill order
~~~~~~~~~~

The beats of ``fill.txt`` are packed at full rate. Every beat carries the next word of each stream that may be sent under the rule of the fill port, and a lane is clear only where its stream has no word of an accepted start left, or where the slot that the word would open is still held. The last field of the beat is the highest start that one of its words needs, so a beat can be presented as soon as its own words are allowed.

Because the testbench presents the beats in order, a beat must never wait for a start that waits for a later beat. The generator therefore orders the beats against the command stream with the latest conditions under which a tile may take each command:

- A load waits until the engine's previous query has been dispatched.
- A start waits until the pair's start two places back has been walked. That start has then left both the dispatch queue and the tracker queues.
- A query is dispatched once every engine of its mask has its load and has walked its previous query.
- The pages of a pair's key and value streams with the same index are released together, once both are full and their query has been dispatched, and a query is walked when its last page is released.

A lane opens a page only if the half of its next slot is free under the bank maps written so far. The generator stops with an error where the case would wait on itself. The conditions are conservative, so a tile that takes commands earlier can only find its beats allowed sooner.

A map write during traffic can land while the fill is anywhere between the beat that follows the earlier commands and the first beat that needs a later start, so the pages that it moves depend on the tile's timing. The generator therefore replays the finished beats with each accepted map write during traffic landing before every page that its stream opens in that range, and after it, and stops with an error where the replay waits on itself.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Results
     - Command beats
     - Fill beats
     - Estimated cycles
   * - ``workload``
     - six back-to-back queries of 64 tokens on each engine, random rows with about three rescales a query
     - 24
     - 84
     - 3072
     - 3400
   * - ``lockstep``
     - south C loaded behind the starts of A (96 tokens) and B, ahead of the start of north X, then the second engine of a pair loaded after the start, 1200 cycles later with the pages full, and 1 to 40 cycles later in the next queries
     - 28
     - 98
     - 3968
     - 5600
   * - ``onebank``
     - KS and VS on half 0 and KN and VN on half 1 of banks 0, 4, 8, 12 and 1, 5, 9, 13, a refused map write before traffic and another during it, and ``BANKMAP[0]`` reversed during traffic
     - 24
     - 84
     - 2632
     - 9100
   * - ``idle_engine``
     - engine 0 alone on 320 tokens (10 pages) while the north pair runs, engine 1 keeping its load meanwhile, masks 01 and 10, N of 1, 31, 33 and 40
     - 24
     - 86
     - 3720
     - 4000
   * - ``refill``
     - thirteen queries a pair, the first with dense bit patterns, every one of the 32 halves written at least twice, and ``BANKMAP[0]`` moved onto banks 0 and 4 while the stream runs
     - 52
     - 182
     - 5128
     - 5700
   * - ``rescale``
     - directed scores with rescales at t = 1, on consecutive tokens and at the last token, ``THR`` 0 and 255 on the two engines of each pair, clamped scores, alpha and p of zero, large entries rescaled, the code 0x7F as 480 and saturated entries
     - 28
     - 98
     - 520
     - 1400
   * - ``within_threshold``
     - ``THR`` = 255 and rises of 230, 255, 169 and 126 that stay within it, random rows near the maximum, and subnormal keys and values
     - 36
     - 126
     - 1432
     - 2200
   * - ``cfg_midquery``
     - ``THR`` and ``RATIO`` written while queries run and while two north starts are queued, with unused bits set in some writes
     - 14
     - 49
     - 1856
     - 3500
   * - ``ratio``
     - ``RATIO`` 0, 5, 16, 17 and 31 over queries of 40 tokens
     - 16
     - 56
     - 1280
     - 3100
   * - ``errors``
     - unknown opcodes 0, 3, 7, 9 and 15, starts with N = 0 or an empty mask, and load data beats that look like headers, among valid commands
     - 10
     - 46
     - 584
     - 800
   * - ``shared_half``
     - KS moved onto banks 7 and 15 with slots 0 and 1 on half 0 of bank 7, VS onto banks 1 and 5 with slots 5 and 6 on half 1 of bank 1, VN onto banks 3 and 11 with slots 1 and 2 on half 1 of bank 3, a south start of 160 tokens and starts of 100 tokens for engine 3 alone and then engine 1 alone, each loaded 1500 or 2500 cycles after its start, then queries of 64 and 40 tokens on both pairs
     - 12
     - 43
     - 2912
     - 9300
   * - ``split_pair``
     - six rounds in which engine 2 and then engine 3 each run a query of 17 to 31 tokens alone, so the two queries fill the two halves of one KN bank and one VN bank and are read at once
     - 12
     - 48
     - 2296
     - 2700
   * - ``contention``
     - KS and VN on the two halves of banks 0, 4, 8 and 12, one-token queries, then engine 1 and engine 2 each alone, then both pairs with their next pages full before the starts
     - 10
     - 36
     - 392
     - 914
   * - ``result_hold``
     - engine 2 alone on 6 tokens, then engine 1 on 10 and 1, engine 0 on 10 and engine 1 on 10 tokens, each engine of the south pair alone on its queries
     - 5
     - 20
     - 248
     - 494
   * - ``result_hold_mirror``
     - ``result_hold`` with the pairs swapped
     - 5
     - 20
     - 248
     - 494
   * - ``own_queries``
     - the masks and token counts of ``result_hold`` on each pair's own engines, both pairs at once, four times over
     - 40
     - 160
     - 1184
     - 1814

Each case covers the design review findings as follows:

- ``lockstep`` covers design review findings DR-12 and DR-1. The load of C waits until A has been walked, so every beat of A passes while the start of X waits behind C. No beat holds a word of X before that start, and a tile that stops taking the fill of A while C waits at its command port hangs. In the queries after that the pages are full before the start can be dispatched, so the testbench can measure the pair's token interval from a standing start.
- ``onebank`` covers design review findings DR-2, DR-16 and DR-17. Both pairs read each bank of their streams, on different halves, and every key and value word reaches a result, so a lost or reordered read changes it. The first ring write is the map of DR-17 (``BANKMAP[2]`` = 0xC840 while KS holds both halves of those banks) and is refused. ``SLOTHALF[0]`` and ``SLOTHALF[1]`` = 0x0000, ``SLOTHALF[2]`` and ``SLOTHALF[3]`` = 0x00FF, ``BANKMAP[2]`` = 0xC840 and ``BANKMAP[3]`` = 0xD951 then share the banks, in that order, because each stream must leave a half before the other stream may take it. During traffic ``SLOTHALF[0]`` = 0x00FF is refused, because KN names those halves.
- ``result_hold``, ``result_hold_mirror`` and ``own_queries`` run with a result port that is held low for a long stretch, or that takes a beat on a tenth of the cycles. A started result must then owe nothing to the walk of its pair, which the other engine's stall can hold, or the tile stops for good.
- ``idle_engine`` covers design review finding DR-3. A tile that waits for the idle engine's release stops after eight pages of the long query.
- ``refill`` covers design review finding DR-6. A bank model that kept bits of the earlier page would corrupt the later results.
- ``cfg_midquery`` covers design review finding DR-10. The generator checks that every result whose registers are written again after its start differs from the result that the later values would give.
- ``shared_half`` covers the slot table and the bank write path outside the default maps. Its loads come 1500 cycles after their starts, so the fill stops at the second page of KS, which must wait for half 0 of bank 7 until both south engines have read the first page. A slot that the tracker never marks open, or frees before its last reader, is then overwritten before the engines read it, which changes the results or meets the bank channel's assertion that a read and a write never share a half. Engines 3 and 1 each read a query alone, so half 1 of bank 3 (slots 1 and 2 of VN) and half 1 of bank 1 (slots 5 and 6 of VS, the first two pages of that query) are held for the upper engine of a mask only. KS also writes both halves of bank 15, where a write to the wrong half lands in the page that the engines read or are about to read.
- ``split_pair`` covers the bank arbiter between the two engines of a pair when they do not merge. Engine 2 reads its page alone until the page of engine 3 is full, and the two engines then ask for different halves of the same bank, each every other cycle. Each grant must go to one of them only, and an arbiter that also granted the other in the same cycle would read the word at the combined address for both.
- ``contention`` covers the request queues of design review finding DR-2 behind their heads. The idle engine of each pair begins its next walk before its partner, so the two read different words of one page while the other pair reads the other half of the same bank, and requests wait behind the queue heads (chapter Testbench, Crossbar queues).
- ``within_threshold`` covers design review finding DR-11. The scores 0 and 1.5 with a threshold of 2 in the finding do not fit the 8-bit ``THR``, so the case rises by 0.9 (230) with ``THR`` = 255 instead. The result carries m = 230 and entries scaled by f9 = 137.

Map write during traffic
~~~~~~~~~~~~~~~~~~~~~~~~

The accepted write of ``onebank`` during traffic, ``BANKMAP[0]`` = 0x048C, runs KS through banks 12, 8, 4 and 0 instead of 0, 4, 8 and 12 (0xC840), on half 0 as before. Its results cannot depend on when it lands. The engines take the bank and half of every page from the tracker, so each word is read where it was written, whichever map was in force at the time. The write names only halves that KS holds already, which no other stream can hold a page in, so it is accepted at any time. The new map makes KS wait only for its own pages, and the replay described under Fill order finds the beats valid for every landing. A tile that found a page through the map in force at the read, or moved a page that was open at the write, would read another page's words whenever the write lands with KS pages open or full, because every slot changes its bank. The write of ``refill`` (``BANKMAP[0]`` = 0x4040) keeps KS on two of its own banks for the same reasons.

The generator also checks that every directed result of ``rescale`` changes when ``THR`` is swapped between 0 and 255, that each saturating result tells 480 from 448, and that every result of ``ratio`` changes under the other unit (``RATIO`` 0 and 16) or under a schedule without the bit reversal (``RATIO`` 5). Query tags are unique within the whole set of cases. The code S.1111.111 appears only in ``rescale``.

Limits
------

The sum l cannot reach sat32 in a case of this length, since it would take about 65,000 tokens, so the self-test checks the limit of sat32 alone. Fill words are checked through the results they enter, not one by one, and a word whose change leaves every result the same would go unseen. The cycle figures are estimates from the formula in ``meta.txt`` and are not measured. The moment at which a map write during traffic takes effect depends on the tile's timing, so the page count of each half in ``onebank`` and ``refill`` is that of the generator's order and may differ in the tile. The replay moves one map write at a time, under the same conservative conditions as the packing, and does not simulate the tile's own waits. The model decides a refusal from the maps alone and stops on a map write whose outcome could rest on the pages that another stream still holds, so no case tests a refusal by such a page.

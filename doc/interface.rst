Interface
=========

Helike-ATTN (``attn_tile``) is the decode-attention tile. It takes query rows and start commands on the command port, keys and values on the fill port, and returns one unnormalized result per query on the result port. Registers are reached over an 8-bit register ring. This chapter gives everything that is visible at the tile's ports and registers. The arithmetic that turns a query into a result is given in the chapter Arithmetic of the specification.

Ports
-----

Every port except the resets is sampled and driven on the rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 943 ps
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``cmd_valid``, ``cmd_ready``
     - 1, 1
     - in, out
     - ``clk``
     - command handshake
   * - ``cmd_data``
     - 256
     - in
     - ``clk``
     - command beat
   * - ``kv_tvalid``, ``kv_tready``
     - 1, 1
     - in, out
     - ``clk``
     - fill handshake (AXI4-Stream)
   * - ``kv_tdata``
     - 256
     - in
     - ``clk``
     - four 64-bit fill lanes
   * - ``kv_tkeep``
     - 32
     - in
     - ``clk``
     - byte enables, equal within each lane
   * - ``res_valid``, ``res_ready``
     - 1, 1
     - out, in
     - ``clk``
     - result handshake
   * - ``res_data``
     - 256
     - out
     - ``clk``
     - result beat
   * - ``ring_clk``
     - 1
     - in
     - 
     - ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - ring reset, active low
   * - ``ring_in``, ``ring_out``
     - 8, 8
     - in, out
     - ``ring_clk``
     - register ring bytes
   * - ``scan_en``
     - 1
     - in
     - 
     - scan shift enable, low in functional mode
   * - ``scan_in``, ``scan_out``
     - 6, 6
     - in, out
     - ``clk``, ``ring_clk``
     - scan chains 0 to 4 on ``clk``, chain 5 on ``ring_clk``

A transfer takes place on a rising edge at which both valid and ready are high. Valid, once asserted, is held with its data until the transfer. Ready may rise and fall at any time. The tile drives ``cmd_ready``, ``kv_tready`` and ``res_valid`` from registers.

Engines and pairs
-----------------

The tile holds four engines. Engine 0 is in the south-west partition, engine 1 in the south-east, engine 2 in the north-west and engine 3 in the north-east. Engines 0 and 1 form the south pair and read the keys and values of head S. Engines 2 and 3 form the north pair and read head N. The two engines of a pair share one key and value stream, and each applies its own query row to it (grouped-query attention).

Each engine has two query buffers. A load writes the idle buffer, and a start makes it current once the engine has finished walking the tokens of its current query.

Command port
------------

A command is a header beat, followed by data beats where the opcode has them. Bits [3:0] of a header hold the opcode. Unused header bits must be zero and are ignored.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Header fields
     - Data beats
   * - 1
     - load
     - engine [5:4], query tag [31:16]
     - 2
   * - 2
     - start
     - pair [4] (0 south, 1 north), engine mask [9:8], token count N [31:16]
     - 0

A load writes the 64 query elements into the engine's idle buffer. The first data beat holds elements 0 to 31 and the second elements 32 to 63, element i of a beat at bits 8i+7 to 8i. Elements are FP8 E4M3.

A start runs the loaded queries of the engines in its mask over the next N tokens of the pair's stream. Mask bit 0 names the pair's lower engine (0 or 2) and bit 1 the upper one (1 or 3). An engine outside the mask takes no part, and its buffers are left alone.

A header with any other opcode, or a start with N = 0 or a mask of 0, is dropped and sets a bit of ``STATUS``. A load's data beats are never read as headers.

Ordering and blocking
~~~~~~~~~~~~~~~~~~~~~

Commands are accepted in order. The port holds one header at a time. A header is accepted at once, and while it waits in the port every command behind it waits too. A load waits until its engine's idle buffer is free. A buffer is free again once the query loaded into it has been started and the engine has taken it as current.

A start waits in the port until its pair has room for it in two queues, each of depth two: the dispatch queue, which a start leaves when it is dispatched, and the tracker's queue of each of the pair's two streams, which a start leaves when the fill has written its query's last word of that stream. The start then enters these queues. It is dispatched to its engines, at the same edge for both, when every engine of the mask has a loaded idle buffer and has finished walking its current query. A start enters the queues before its engines are ready, so loads and starts of the other pair pass it.

The threshold and exponential-ratio registers of each engine in the mask are copied when the start is accepted, before it waits for room in the queues. A ring write to them therefore applies to every start accepted after the write's response has left the tile, and never to a query that was accepted earlier.

A load to an engine that is running is legal and fills the idle buffer. A second load to the same engine before the first is started waits at the port.

The sender must load every engine of a start's mask before it sends the start. A start whose engine has no loaded buffer waits for that load in the pair's dispatch queue, and a later load of the pair's other engine can then wait for a buffer that only that start would free, which hangs the command port.

Fill port
---------

The fill is a 256-bit AXI4-Stream without a header. Lane j, bits 64j+63 to 64j, carries the next word of stream j, and ``kv_tkeep[8j+7:8j]`` marks whether it does. The keep bits of a lane are all set or all clear.

.. list-table::
   :header-rows: 1

   * - Lane
     - Stream
     - Read by
   * - 0
     - KS, keys of head S
     - engines 0 and 1
   * - 1
     - VS, values of head S
     - engines 0 and 1
   * - 2
     - KN, keys of head N
     - engines 2 and 3
   * - 3
     - VN, values of head N
     - engines 2 and 3

A stream carries the words of its pair's queries in the order in which their starts were accepted. Each query takes exactly 8N words of the key stream and 8N of the value stream. Word 8t + w of a query holds elements 8w to 8w+7 of token t's key or value row, element 8w + i at bits 8i+7 to 8i, in FP8 E4M3. No padding or header separates two queries.

A lane may carry a word of a query only after that query's start has been accepted on the command port, in an earlier cycle. Until then the sender clears the lane's keep bits. The tile holds ``kv_tready`` low while any lane that a beat keeps cannot yet be written. A word of a start that still waits in the port is held in the same way. A sender that breaks this rule can stall the fill and, through the pages that are never filled, the command port behind it.

The sender must keep the K and V streams of a pair in step: every beat that carries a word of one of the pair's lanes carries the word of the same index in the other. An engine uses a token's value only after its key, so a stream that runs ahead can hold its lane on a slot that the engines release only after reading words that the held beat keeps back, and the fill then stops for good.

Pages and slots
~~~~~~~~~~~~~~~

A page holds 256 words, the keys or values of 32 tokens of one stream. A query's words start a new page, and the page closes after 256 words or after the query's last word, whichever comes first. A query of N tokens therefore fills ceil(N / 32) pages of each stream.

Each bank holds two slots, one in each of its two SRAMs (halves). Stream j writes its pages into its slots k = 0 to 7 in turn, and then again from k = 0. Slot k of stream j is half ``SLOTHALF[j]`` bit k of bank ``BANKMAP[j]`` field k / 2. A map may name one half for several slots of its own stream, which then wait for each other. A slot is free, open (being written) or full. The fill writes only a free slot, which it opens for the stream's next page, and the engines read only a full one. A slot becomes full after its page's last write has reached the SRAM. It becomes free after every engine in the mask of the page's query has received the read data of the last word that it reads from the slot. A slot that the stream's next page needs and that is not free holds that lane, and through the shared ``kv_tready`` the whole beat.

Banks are numbered 4p + b, for bank b (0 to 3) of the partition of engine p. By default stream j uses both halves of bank b = j in every partition, eight slots in four banks.

The halves that the maps of two streams name never overlap, so no stream can wait for a half that another stream holds open, which would hold the beat and with it the other stream for good. A write to ``BANKMAP[j]`` or ``SLOTHALF[j]`` is refused, with the error bit and no change, if one of the halves that it would give stream j is named by the map of another stream, or is open or full with a page of another stream. A refused write never affects traffic. To move a stream onto halves that another stream uses, first move that stream off them.

Shared resources
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Both engines of a pair read one bank, half and address in one cycle
     - One SRAM read serves both (merged).
   * - Two engines read different addresses, or different halves, of one bank in one cycle
     - Round robin between the read ports of the bank. The loser waits at the head of its in-order queue. Every engine receives its words in the order it asked for them.
   * - Two pairs' streams mapped onto one bank
     - Legal. Reads of the two pairs arbitrate as above. Two lanes of one beat that write the same bank are written in consecutive cycles, lower lane first. The rate of one token every 64 / ``LANES`` cycles holds while no bank carries two streams. Streams that share a bank can lower it.
   * - The fill writes one half of a bank while an engine reads the other
     - Both proceed in the same cycle.
   * - A read and a write of the same half
     - Cannot occur: the fill writes only free slots and the engines read only full ones.
   * - ``BANKMAP`` or ``SLOTHALF`` written while its stream has open or full slots
     - Accepted unless it would overlap another stream. The new map applies from the stream's next slot. Engines learn each page's bank and half from the tracker, so their reads follow every page wherever it was written.
   * - A map write that would give two streams one half
     - Refused with the error bit. The maps are unchanged.

Result port
-----------

Each query of each engine returns one result of seven beats. Beat 0 is a header, and beats 1 to 6 carry the 64 output entries as one 1536-bit vector, entry i at bits 24i+23 to 24i, bits 256(k-1)+255 to 256(k-1) of that vector in beat k.

.. list-table::
   :header-rows: 1

   * - Beat 0 bits
     - Field
   * - [1:0]
     - engine
   * - [31:16]
     - query tag from the load
   * - [47:32]
     - maximum m, signed, 2\ :sup:`-8` units of the base-2 exponent
   * - [95:64]
     - sum l, unsigned, 2\ :sup:`-15` units
   * - [111:96]
     - token count N
   * - others
     - zero

Entries are signed 24-bit fixed point in 2\ :sup:`-10` units, scaled to 2\ :sup:`m`. The downstream merge takes the output row as the entries divided by l. A result's seven beats are never interleaved with another result. Each engine's results leave in the order of its queries. The order between engines is free (round robin among the engines with a result ready).

Register ring
-------------

The ring carries packets of six bytes. A byte whose bit 7 is clear outside a packet is idle. The tile passes every byte from ``ring_in`` to ``ring_out`` exactly 12 ``ring_clk`` cycles later, changing only what is given below.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - [7:6] = 2'b10, [5] write, [4:0] zero
     - [7:6] = 2'b11, [5] and [4:0] as in the request
   * - 1
     - hop count
     - zero
   * - 2
     - register address
     - as in the request
   * - 3
     - write data [7:0]
     - read data [7:0] of a read executed without error, otherwise as in the request
   * - 4
     - write data [15:8]
     - read data [15:8] of a read executed without error, otherwise as in the request
   * - 5
     - zero
     - [0] error, [1] core in reset

A request with a hop count above zero is forwarded with the count lowered by one. A request with a hop count of zero is for this tile. It is executed, and its response takes its place in the byte stream. Requests for this tile are executed in the order in which they arrive. Responses are forwarded unchanged. An address that names no register, or a write to a read-only register, returns the error bit and changes nothing. While the core is in reset (or its reset has not yet been seen by the ring node), a request for this tile returns bits 0 and 1 and is not executed. A request for this tile whose first byte enters ``ring_in`` at the first ``ring_clk`` edge after ``rst_n`` rises, or later, is executed. A packet must be followed by at least one idle byte before the next one.

The ring answers requests only while the ``clk`` period is at most half the ``ring_clk`` period. The node waits three ``ring_clk`` cycles for the register access, which takes about five ``clk`` cycles. With a slower ``clk`` a request can return the core-in-reset response and still be executed.

Registers
~~~~~~~~~

All registers are 16 bits wide and lie in the ``clk`` domain. Core reset sets them to their reset values. Ring reset alone leaves them unchanged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - read
     - 0x4154
     - tile identity
   * - 0x01
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - [0] unknown opcode, [1] start with N = 0 or an empty mask
   * - 0x02
     - ``LANES``
     - read
     - lanes per engine
     - the build's LANES
   * - 0x10 + e
     - ``THR[e]``
     - read, write
     - 0x0040
     - [7:0] rescale threshold of engine e, 2\ :sup:`-8` units
   * - 0x14 + e
     - ``RATIO[e]``
     - read, write
     - 0x0008
     - [4:0] exponentials of every 16 that engine e computes by polynomial (values above 16 act as 16)
   * - 0x18 + j
     - ``BANKMAP[j]``
     - read, write
     - see below
     - [4k+3:4k] bank of slots 2k and 2k+1 of stream j
   * - 0x1C + j
     - ``SLOTHALF[j]``
     - read, write
     - 0x00AA
     - [k] half of slot k of stream j
   * - 0x20 + e
     - ``TOKENS[e]``
     - read
     - 0
     - sum of N over the results of engine e whose header has left the tile, modulo 2\ :sup:`16`

The reset values of ``BANKMAP[j]`` and ``SLOTHALF[j]`` place stream j in both halves of bank j of every partition: (12 + j) << 12 | (8 + j) << 8 | (4 + j) << 4 | j. Unused bits of a register read as zero and ignore writes. A dropped header sets its ``STATUS`` bit at the third ``clk`` edge after it is accepted, and a set wins over a clear in the same cycle.

Resets
------

Both resets are asynchronous at the pins and are synchronized in every domain that they clear. Each must be held low for at least 24 ``clk`` cycles and 4 ``ring_clk`` cycles, whichever is longer, so that both domains see it and the reset pipeline and the handshake flops clear.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves running
   * - ``rst_n``
     - engines, banks' control, crossbar, tracker, fill, command, results, registers, the core side of the ring handshake
     - the ring node, which forwards packets and answers requests for this tile with the core-in-reset response
   * - ``ring_rst_n``
     - the ring node and both sides of its handshake. ``ring_out`` is 0 during the reset
     - all core traffic. Registers keep their values
   * - both
     - everything
     - nothing

From the third ``clk`` edge after ``rst_n`` falls until the sixth ``clk`` edge after it rises, ``cmd_ready``, ``kv_tready`` and ``res_valid`` are low. Because no flop has an asynchronous reset, the ports close on the synchronized reset and not at the instant the pin falls. ``ring_out`` is 0 from the third ``ring_clk`` edge after ``ring_rst_n`` falls until the byte that enters ``ring_in`` at the first edge after it rises leaves, and that byte and every later one are passed on. Bytes that enter ``ring_in`` while ``ring_rst_n`` is low are dropped. A command, fill beat or result in flight when the core reset falls is lost. After the reset the tile has no query loaded, no page, and the registers at their reset values. The first transfer is accepted in the first cycle in which the ready is high. A ring request that was being executed when either reset fell is never half done. A core reset gives the core-in-reset response, and the write then did not take place. A ring reset can cut the response, and the write may then have taken place without one, so after a ring reset the controller reads back any write that was in flight.

SRAM contents are not cleared by reset. The tracker starts with every slot free, so no stale word is read.

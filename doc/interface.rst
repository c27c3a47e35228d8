Bowbells-TSN interface
======================

This page gives everything that can be seen at the block's ports and registers. It is the reference for the testbench and for software. The internal organisation is in the specification (``spec.rst``).

Ports of ``tsn_switch``
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 156.25 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pcsN_rxd``, N = 0 to 3
     - in
     - 64
     - ``clk``
     - receive word from the PCS of port N, lane i in bits 8i+7 to 8i
   * - ``pcsN_rxc``
     - in
     - 8
     - ``clk``
     - receive control, bit i high when lane i holds a control character
   * - ``pcsN_txd``
     - out
     - 64
     - ``clk``
     - transmit word to the PCS of port N
   * - ``pcsN_txc``
     - out
     - 8
     - ``clk``
     - transmit control
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 16
     - ``apb_clk``
     - byte address, bits 1 and 0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data, valid with ``apb_pready`` in a read
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - APB3 completion and error
   * - ``irq``
     - out
     - 1
     - ``apb_clk``
     - interrupt, active high level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, both low in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 59
     -
     - scan chains: bits 13p to 13p+12 belong to port partition p, 52 to 57 to the top's ``clk`` domain, 58 to its ``apb_clk`` domain

The PCS interface is the XGMII of IEEE 802.3 clause 46 folded to one 64-bit word per ``clk`` cycle: lanes 0 to 3 are the first XGMII transfer and lanes 4 to 7 the second. Control characters are Idle (0x07), Start (0xFB), Terminate (0xFD) and Error (0xFE).

Frames on the PCS interface
---------------------------

A frame starts with Start in lane 0 or lane 4, followed by preamble and its start delimiter, so the delimiter is the eighth byte counted from Start. The receiver accepts both start lanes in any mix. The transmitter chooses its start lane with a deficit idle count, so its average gap is 12 bytes and no gap is shorter than 9 bytes (clause 46 rules). A cut-through express frame that was received with Start in lane 0 and is sent as soon as it arrives is moved to lane 4 of the same cycle, so that it has the latency in bytes of a frame received in lane 4 and the gaps of a back-to-back input are kept at the output. This only lengthens the gap in front of it.

The start delimiter says what the packet is (IEEE 802.3br):

.. list-table::
   :header-rows: 1

   * - packet
     - byte 7
     - byte 6
     - content
   * - express frame
     - SMD-E 0xD5
     - 0x55
     - whole frame and its FCS
   * - first fragment of preemptable frame *n*
     - SMD-S0..S3: 0xE6, 0x4C, 0x7F, 0xB3 for frame count 0 to 3
     - 0x55
     - first data bytes, then mCRC if more fragments follow, else FCS
   * - continuation fragment
     - fragment count 0..3: 0xE6, 0x4C, 0x7F, 0xB3
     - SMD-C0..C3: 0x61, 0x52, 0x9E, 0x2A for frame count 0 to 3
     - further data bytes, then mCRC or (last fragment) FCS

The FCS is the CRC-32 of clause 3.2.9 over all data bytes of the frame (destination address to the end of the payload), sent least significant byte first. The mCRC that ends a fragment which is not the last is the FCS of all data bytes sent so far of that frame, with its last two bytes inverted. The first continuation of a frame has fragment count 0, and each further one counts up by one modulo 4.

In this document a frame's *length* is its number of data bytes, from the destination address to the end of the payload, without the FCS. Every fragment except the last carries at least 60 data bytes (64 with the mCRC) and the last carries at least 60 bytes of data with its FCS.

Receive rules
~~~~~~~~~~~~~

A frame is errored when one of the receive errors below occurs. An errored frame is never delivered with a good FCS. Express frames are received whole.

.. list-table::
   :header-rows: 1

   * - receive error
     - effect
     - counter
   * - wrong FCS
     - the frame is errored
     - ``RX_FCS_ERRORS``
   * - a fragment whose CRC matches neither its mCRC nor the FCS
     - the frame ends there, errored, as a last fragment with a wrong FCS would, and its later continuations find no open frame
     - ``RX_FCS_ERRORS``
   * - a continuation's frame count differs from its first fragment's, or its fragment count is out of sequence
     - the open frame ends, errored, and the continuation is discarded
     - ``RX_FRAG_ERRORS``
   * - a continuation with no open preemptable frame
     - the continuation is discarded
     - ``RX_FRAG_ERRORS``
   * - a first fragment while a preemptable frame is still open
     - the old frame ends, errored
     - ``RX_FRAG_ERRORS``
   * - reassembly timeout (``REASM_TIMEOUT``)
     - the open frame ends, errored
     - ``RX_TIMEOUTS``
   * - an Error character after the start delimiter
     - the frame ends at the Error character, errored
     - ``RX_FCS_ERRORS``, except an Error in place of the Terminate after a correct FCS, which is counted nowhere
   * - line dropout (Start without Terminate)
     - the frame ends at the new Start, errored
     - ``RX_FCS_ERRORS``
   * - length below 60 bytes
     - the frame is errored
     - none when the FCS is correct
   * - length above 1536 bytes, or above the stream's maximum SDU
     - the frame is errored, and one longer than 1536 bytes is cut after its 1536th byte
     - ``RX_OVERSIZE``

An Error character makes a frame errored anywhere from the first byte after the start delimiter up to the Terminate, that is among the data bytes, in the FCS or mCRC, or in place of the Terminate. An Error character among the preamble bytes 1 to 5 is ignored. Bytes 6 and 7 are decoded as the delimiter, so an Error character in either of them leaves the packet unknown, and it is ignored up to the next Start without being counted.

The reassembly timeout is counted on ``pcsN_rxd``, from the cycle with the last data byte of a fragment to the cycle in which the first eight data bytes of its continuation are complete (the cycle after its Start in lane 0, two cycles after a Start in lane 4). A continuation that comes at most ``REASM_TIMEOUT`` + 3 cycles later completes its frame. With a non-zero ``REASM_TIMEOUT``, at ``REASM_TIMEOUT`` + 4 cycles or later the frame has already ended as timed out, and the continuation is discarded as one with no open frame. Express frames received in between do not stop the count.

Each received frame, preemptable ones after reassembly, is identified as a stream from its key: destination address, VLAN ID and priority. An untagged frame (bytes 12 and 13 not 0x8100) takes the port's default VLAN ID and priority. The priority is mapped to a traffic class by the port's ``PCP_MAP``.

Transmit rules
~~~~~~~~~~~~~~

The transmitter sends frames with a new FCS. A frame whose receive status was errored, or an express cut-through frame that grows beyond its class's maximum SDU, is ended with the FCS inverted. A frame that left through the egress buffer whole and is errored is dropped instead, and counted.

A port's traffic classes are express or preemptable at egress (``PREEMPT`` register). With ``PREEMPT.enable`` set, a preemptable frame may be interrupted by an express frame once the current fragment holds at least (1 + ``add_frag_size``) x 64 - 4 data bytes, and only when at least 60 data bytes remain. The minimum applies to every fragment, continuations included, and fragments are cut at whole 8-byte words of the frame. With ``PREEMPT.enable`` clear, every frame is sent with SMD-E and is never fragmented, but the egress still treats the classes whose bits are set as preemptable: their frames are stored and never cut through, and they count in the preemptable classes' 38 pages of the egress buffer.

A continuation follows its fragment at the minimum gap as soon as no express frame is ready to go, that is when none is being shown to the transmitter and none is picked with its gate open and its guard band passing. An express frame goes first when it is ready in the cycle 2 cycles before the one in which the continuation's Start would be on ``pcsN_txd``, or in the cycle before that. A gate or guard band that fails for a single cycle therefore does not cost an express frame its cut. If the express frame that caused a cut can no longer start, because its gate closes (for example after a step of the time base) or its guard band stops passing, and no other express frame is ready, the continuation's Start is on ``pcsN_txd`` 4 cycles after the egress sees the change, or at the minimum gap after the mCRC if that is later. It can take up to 10 cycles after the change when the express frame had taken the buffer's reads until then, because at least five words of the preemptable frame are read back before it continues, and buffer writes to the port can delay those reads by a few cycles more.

The kind in which a frame was received does not set the kind in which it leaves: the egress class decides. A frame is cut through the egress buffer only when it was received as an express frame, its egress class is express and outside cyclic queuing, and it did not pass through the ingress queue.

Frames of one stream leave each output in the order in which their ends were received, except in one case of a stream received in both kinds. An express frame that interrupts a preemptable frame of the same stream leaves before it while neither of them goes to the ingress queue. When either of them goes to the ingress queue, the order of the two is free. For example, an express frame that is queued while the preemptable frame that it interrupted was admitted usually leaves after that frame, but it can leave first when further express frames hold the preemptable frame back long enough for the queue's read-out. A frame that arrives while an earlier frame of its class from the same receive port is still being stored at the output is stored too, and is then handled as a stored frame.

Forwarding
----------

The destination mask of a frame comes from the stream filter table on a hit and from the port's default mask on a miss. The receiving port is always removed from the mask. A frame with an empty mask, a stream entry marked drop, or a meter verdict of non-conforming is dropped and counted. A multi-destination frame goes to all its destinations or, when one cannot accept it, to the ingress queue.

Stream identification
~~~~~~~~~~~~~~~~~~~~~

The key is the 64-bit value ``K = {1'b0, DA[47:0], VID[11:0], PCP[2:0]}``, where ``DA[47:40]`` is the first byte of the destination address on the wire. Two CRCs of ``K`` are computed MSB first with initial value 0 and no final inversion: ``C1 = K * x^32 mod P1`` with P1 = 0x04C11DB7, and ``C2 = K * x^32 mod P2`` with P2 = 0x1EDC6F41. The group is ``g = C2[6:0]`` and the four candidate indices are ``h0 = C1[7:0]``, ``h1 = C1[15:8]``, ``h2 = C1[23:16]``, ``h3 = C1[31:24]``. Displacement entry ``g`` holds a selector ``s`` and an 8-bit value ``d``, and the table index is ``h_s XOR d``. Software places each stream by choosing ``s`` and ``d`` per group so that the streams of the group land in free entries. The stream identification entry holds ``{valid, K[62:0]}``, and a lookup hits when the entry at the index is valid and equal to the key.

Every frame is looked up when its Start comes at least 32 bytes after the previous Start on its port. A frame of 16 data bytes or more always leaves that room, so only an errored frame can be followed more closely, and such a spacing is not supported.

Stream filter entry
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - dest_mask
     - ports the frame goes to
   * - 4
     - drop
     - drop every frame of the stream
   * - 5
     - meter_en
     - police the stream with its meter
   * - 16:6
     - max_sdu
     - largest length in bytes, 0 for no check; a longer frame is errored at its end
   * - 40:17
     - increment
     - GCRA increment per byte, in units of 2^-12 cycle
   * - 56:41
     - tolerance
     - GCRA tolerance, in units of 16 cycles
   * - 63:57
     - reserved
     - write 0

Metering
~~~~~~~~

Meter *m* belongs to the stream at table index *m* and holds a theoretical arrival time ``TAT``, a 32-bit count in units of 1/16 cycle. Time *t* is the core cycle count times 16. A frame is metered when the stream filter entry that its lookup reads has ``meter_en`` set. A frame looked up with ``meter_en`` clear is neither judged nor debited, and it changes no debit of a later frame. A metered frame is judged when it is looked up, at time ``t_l``: it conforms when ``t_l + tolerance * 256 - TAT``, taken as a signed 32-bit number, is zero or more. A non-conforming frame is dropped. A frame that is dropped for a drop entry or an empty mask counts in ``FILTER_DROPS_p`` whatever its verdict, and leaves its meter as it was. When a conforming frame ends, its meter is debited: ``TAT = max(TAT, t_l) + floor(length * increment / 256)``, where ``max`` compares as signed 32-bit differences and ``TAT`` is the value after every earlier debit. Debits of one meter are applied in the order in which the frames' Terminates reach their ports, and of Terminates in the same cycle the lower port's first. For a frame whose lookup decision was retried or held, the order against other ports' frames of the same meter is free. A conforming frame that ends errored or is dropped at the ingress queue is not debited. A debit of a frame whose lookup decision was not retried or held is seen by every lookup of a frame whose Start reaches ``pcsN_rxd`` 16 or more cycles after the debited frame's Terminate reaches its port, and by no lookup of a frame whose Start came 8 or more cycles before that Terminate. In between, the order is free. The meter table is cleared to ``TAT = 0`` by the initialisation after core reset. A meter that has not been used for 2^30 units is moved forward so that its count cannot wrap; this changes no verdict.

Traffic classes and queues
--------------------------

Each port has ``TRAFFIC_CLASSES`` classes (see the specification for the value that was built); class numbers above the highest are never produced, because ``PCP_MAP`` entries are limited to the highest class. Each class has a cyclic-queuing pair (IEEE 802.1Qch). With ``CQF_ENABLE`` clear for a class its frames wait in one FIFO. With it set, every ``CQF_PERIOD`` cycles the two queues swap roles: frames that complete at the egress during one period are sent in the next. Frames still waiting in the sending queue at a swap are dropped and counted as overrun. Transmission selection is strict priority by class, the highest class first, separately for express and for preemptable classes; express frames always go first.

Egress buffer
~~~~~~~~~~~~~

Each port's egress buffer holds 64 pages of 128 bytes. A frame starts in the bank after the last word that its lane wrote, so it occupies ceil((length + 8 + s x 8) / 128) pages, where s (0 to 3) is its first word's place in its page. At admission a frame reserves 13 pages, which hold the longest frame, and gives back at its end what it did not use. A frame that is being sent gives back each page once the page has been read, and its first page when its last word has been sent. While no input is sending to the output, each frame still arriving there counts only at the pages it holds plus one, because its last words are already on their way. Express classes may use every page. Preemptable classes together may use at most 38 pages, and class *k* at most ``CLASS_PAGES_k`` (13 or more) for its class. A frame that cannot be admitted waits in the ingress queue of its receive port.

Ingress queue
~~~~~~~~~~~~~

Each receive port has one 2 KB queue of 16 pages of 128 bytes. A frame goes into it when its destinations cannot accept it, when it is of a class that already has a frame in the queue or an earlier frame on its way there, or when a frame of the same kind (express or preemptable) from the queue is being forwarded. The queue's content is taken when the frame's lookup is requested, so a frame can still be queued behind a frame of its class that left the queue during its lookup. The queue is one FIFO, in the order in which the frames' first words reach it, and its head frame blocks those behind it. The head is forwarded once it is complete and every destination accepts it. A run of frames of the head's kind shorter than 49 bytes at the minimum gap can hold it back for as long as the run lasts, because the head is requested only while no lookup of its kind is in flight at its port. A preemptable head also waits while its port forwards an express frame. Express and preemptable frames are written separately, so an express frame can enter the queue while a preemptable frame that it interrupted is still arriving there, and it then waits behind that frame. A frame that is refused only because its destination was granted another frame that has not reached it yet or reached it within the last few cycles, because its source is still sending the previous frame of its kind, or because its source's ingress queue is starting a read-out, is retried for up to 6 cycles before it goes to the queue.

A frame of 56 bytes or fewer that would go into the queue is dropped instead and counted nowhere, since it is errored, and a frame of 57 to 59 bytes enters the queue and is dropped at the egress. A frame starts on a page of its own and takes ceil((length + 8) / 128) pages. A page is free when no frame in the queue holds it, and the read-out frees each page of the head frame as it leaves it. A frame is dropped and counted when it reaches the queue while fewer than 4 pages (64 words) are free or 8 frames are queued, or when it needs another page during the frame and none is free. While the queue's head frame is forwarded, the port's words wait for the queue's memory in eight places. When they are taken, the read-out waits for the writes, so a burst that fits in the queue is kept whole. Once the queue has dropped a frame for want of pages, entries or those places, and until it is empty again, the granted head's read-out goes ahead of the port's writes, so it is forwarded at one word a cycle, and a frame with a word that finds the eight places taken is dropped and counted. In that state, while the port receives frames of *m* words (1 + ceil(length / 8)) every *T* cycles ((length + 24) / 8 at the minimum gap) into the queue, a head of *n* words therefore costs at most ceil((*n* - 1 + *m*) / *T*) frames, for example 20 for a head of 1536 bytes behind frames of 60 bytes, and 2 behind frames as long as the head. The loss stops once a later frame of the class finds the queue without a frame of its class and is forwarded. A frame whose last word has not arrived when the next frame of its own kind reaches the queue is dropped and counted. The new frame is then admitted as if the dropped frame's pages were free, and it takes the dropped frame's place when no frame follows that one. A dropped frame with a later frame behind it keeps its place, and counts among the 8, until it reaches the head.

Gate control
~~~~~~~~~~~~

With ``GATE_CTRL.enable`` clear every gate is open. With it set, the operational list of (gate states, interval) entries runs cyclically from its base time with its cycle time, on the time base's seconds and nanoseconds (IEEE 802.1Qbv). Software writes the administrative list, its base time, cycle time and length, and sets ``GATE_CTRL.change``. The administrative list becomes operational at the later of its base time and the next whole cycle time after that base that is not in the past. The list that was operational is then replaced by a copy of the new one in the administrative half, during which ``GATE_STATUS.busy`` is set and every write to ``GATE_DATA`` fails with PSLVERR. Reads of the lists are served while busy is set. ``GATE_ADDR``, ``GATE_LENGTH``, ``GATE_CYCLE_NS`` and ``GATE_BASE_*`` are not list writes and are written as usual, and a change that is set while busy starts when the copy is done. The list follows entries of 40 ns or longer. It is read ahead at one entry every 6 cycles (38.4 ns), so entries shorter than 40 ns are not supported: the read-ahead falls behind them, and the gates can then stay closed or change late.

The base time, cycle time and length are taken when the change starts, and so is entry 0 of the administrative list, while the other entries are read from the list as it runs. The administrative list and its settings must therefore not be written between setting ``GATE_CTRL.change`` and the end of the change (``change`` reads 0 again), except to replace the pending change: setting ``change`` again starts the change afresh with the list and settings as they are then.

A frame of class *k* starts only while gate *k* is open and only if the gate stays open for (length + 24) x 0.8 ns (FCS, preamble and minimum gap included), where the time until a gate closes is taken over the current list entry and at most the three entries after it, and an entry beyond those, or one that has not been read yet, counts as closed (so a schedule that keeps a gate open over many short entries passes only frames that fit in four of them). An express frame that is cut through is judged by its class's ``MAX_SDU``. A frame that waits for its gate on an idle line starts on the pins 101 to 112 ns after the gate opens, whether it is stored or cut through. A window of (length + 24) x 0.8 ns + 71 ns or more passes it, and one shorter than (length + 24) x 0.8 ns + 62 ns never does. In between, the outcome depends on the phase of the gate's opening against the core clock.

The last byte of a frame leaves at most 32 ns after its gate closes, and the 32 ns are the pipeline from the time base to the pins. The exception is a preemptable frame that express frames interrupt. Its continuations are not gated, and the guard band counts the frame alone, so its last byte can leave later by the time of each cut, from the mCRC's Terminate to the continuation's Start, and by 9.6 ns (the mCRC and the continuation's preamble) for each cut after the first. A cut holds the wait before the first interrupting express frame, the express frames with their preambles, FCS and gaps, and the gap before the continuation. The wait is at most 18 cycles (115 ns) from the Terminate to the express frame's Start. It reaches that bound when the express frame is read from the buffer, which under gate control happens whenever the express class's gate does not stay open for its ``MAX_SDU`` and six cycles more, so always for a ``MAX_SDU`` above 1488 bytes, because the close time saturates at 1248 ns.

After a jump of the time base (a load or an offset by ``PTP_CMD``) every gate is closed, also in ``GATE_STATUS``, from at most 39 ns after the jump until the list has been realigned on the new time, and a frame popped before that can still start up to 45 ns after the jump. This takes about 2.2 us (340 cycles) plus about 38 ns (6 cycles) for each list entry ahead of the one that holds the new time, and no frame starts in that time. A frame that started before the jump is sent to its end, so the 32 ns bound does not apply to it. A list change that was pending at the jump becomes operational at its base time, or at the end of the realignment and the change's own phase computation (about 670 cycles after the jump) if that is later.

Timing
------

Express latency
~~~~~~~~~~~~~~~

For an express frame of a class outside cyclic queuing that is cut through, with no other traffic to its output and its transmitter idle, the number of cycles from the cycle with its Start on ``pcsN_rxd`` to the cycle with its Start on ``pcsM_txd`` is at most 14 for a start in lane 4 and at most 13 for a start in lane 0. A frame received in lane 0 then starts in lane 4 and one received in lane 4 in lane 0, so both take 108 bytes. When lookups of all four ports meet, a lookup waits up to three more cycles.

Residence time
~~~~~~~~~~~~~~

An event message of IEEE 1588 over Ethernet (EtherType 0x88F7, tagged or not, message types 0 to 3) leaves with its correction field increased by ``(t_tx - t_rx) * NS_PER_CYCLE`` in units of 2^-16 ns, where ``t_rx`` and ``t_tx`` are the cycles in which its Start is on the receive and transmit pins. The Start can be in lane 0 or lane 4 of those cycles, so the correction can differ from the time between the two Start characters by up to 3.2 ns either way. The cycle count is never stepped, so a time step during residence changes nothing. Receive and transmit timestamps of event messages are the time base's value in those same cycles.

Time base
~~~~~~~~~

The time is 48 bits of seconds and 32 bits of nanoseconds with a 24-bit fraction. Each cycle adds ``PTP_INCR`` (nanoseconds with 24 fraction bits, 0x06666666 at reset) and carries into the seconds at 10^9 ns. The seconds count modulo 2^48, so a negative ``PTP_OFFSET`` that takes the time below 0 s leaves it just below 2^48 s.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``rst_n``
     - 200 ns
     - every core register, both halves of the APB bridge, the interrupt status; after release the three table memories and the gate lists are initialised in 256 cycles
     - the APB slave itself, ``irq`` state, which falls once the cleared status reaches it
   * - ``apb_rst_n``
     - 200 ns
     - the APB slave, both halves of the bridge, ``irq``
     - every core register and table; traffic is not disturbed

The APB domain sees a core reset through a synchronizer, from at most 4 ``apb_clk`` cycles after ``rst_n`` falls until at most 5 ``apb_clk`` cycles after it rises. In that time every APB access completes in its first access cycle with PSLVERR and reaches no register, and an access that was waiting when the reset was seen completes at once with PSLVERR; whether it was performed is free. While ``apb_rst_n`` is low ``apb_pready`` is low and no access is taken. A write that has reached the core domain is performed completely and once, even when ``apb_rst_n`` falls during it; a write that has not is not performed. While ``rst_n`` is low the transmit ports send Idle and received words are ignored; a frame in progress at the release of ``rst_n`` is ignored up to its end. Table and list accesses made during the initialisation after core reset wait until it is done. A frame looked up during the initialisation is treated as a miss: it goes to the port's default mask and is not metered.

Registers
---------

Accesses are 32 bits wide. An access to an address that is not listed, or a write to a read-only register, completes with PSLVERR and changes nothing. A read of the write-only ``PTP_CMD`` completes without PSLVERR and returns 0. Reserved bits read 0. The top's registers start at 0x0000, and port *p*'s at 0x1000 x (p + 1).

The core domain performs an access in 2 ``clk`` cycles for a top register, 7 for a port register, 8 for a write of ``GATE_DATA`` and 11 for a read of it, and 4 or more for the stream filter, counted from the cycle in which it takes the request to the cycle in which it answers. A read of ``GATE_DATA`` takes longer because it passes the list SRAM's three-cycle read. Both wait behind the gate unit's own reads of the list (its read-ahead and the first entry of a new list), which can delay them. Table and list accesses take longer during the initialisation after core reset. The bridge's clock crossings into the core domain and back come on top of that, and ``apb_pready`` stays low until the answer has crossed.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x54534E31
     - block identifier
   * - 0x0008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 4p+e: event e of port p (0 receive timestamp, 1 transmit timestamp, 2 gate list change done, 3 error counted in ``RX_FCS_ERRORS``, ``RX_FRAG_ERRORS``, ``RX_TIMEOUTS``, ``RX_OVERSIZE``, ``IQ_DROPS``, ``EG_DROPS``, ``CQF_OVERRUNS`` or ``TX_TRUNCATED``); bit 16: a frame dropped by stream filtering or metering
   * - 0x000C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - ``irq`` is high while any enabled status bit is set
   * - 0x0010
     - ``STATUS``
     - RO
     - 1
     - bit 0: table initialisation in progress
   * - 0x0020
     - ``PTP_CMD``
     - WO
     -
     - bit 0: load the time from ``PTP_SET_*``; bit 1: copy the time to ``PTP_READ_*``; bit 2: add ``PTP_OFFSET`` to the time
   * - 0x0024
     - ``PTP_INCR``
     - RW
     - 0x06666666
     - nanoseconds per cycle, 8.24 fixed point
   * - 0x0028
     - ``PTP_SET_NS``
     - RW
     - 0
     - nanoseconds to load, below 10^9
   * - 0x002C
     - ``PTP_SET_SEC_LO``
     - RW
     - 0
     - seconds to load, bits 31:0
   * - 0x0030
     - ``PTP_SET_SEC_HI``
     - RW
     - 0
     - seconds to load, bits 47:32 in 15:0
   * - 0x0034
     - ``PTP_OFFSET``
     - RW
     - 0
     - signed nanoseconds to add, magnitude below 10^9
   * - 0x0038
     - ``PTP_READ_NS``
     - RO
     - 0
     - nanoseconds copied by ``PTP_CMD`` bit 1
   * - 0x003C
     - ``PTP_READ_SEC_LO``
     - RO
     - 0
     - seconds, bits 31:0
   * - 0x0040
     - ``PTP_READ_SEC_HI``
     - RO
     - 0
     - seconds, bits 47:32
   * - 0x0080
     - ``DEFAULT_MASK``
     - RW
     - 0
     - bits 4p+3 to 4p: destination mask for misses received on port p
   * - 0x0084
     - ``TABLE_CMD``
     - RW
     - 0
     - bits 1:0 table (0 stream identification, 1 stream filter, 2 meter, 3 displacement), bit 8 write, bits 23:16 index; a write to this register performs the command
   * - 0x0088
     - ``TABLE_DATA_LO``
     - RW
     - 0
     - entry bits 31:0, written before a write command and loaded by a read command
   * - 0x008C
     - ``TABLE_DATA_HI``
     - RW
     - 0
     - entry bits 63:32
   * - 0x0100 + 0x10 p
     - ``LOOKUPS_p``
     - RO
     - 0
     - frames of port p looked up
   * - 0x0104 + 0x10 p
     - ``MISSES_p``
     - RO
     - 0
     - lookups of port p that missed
   * - 0x0108 + 0x10 p
     - ``FILTER_DROPS_p``
     - RO
     - 0
     - frames of port p dropped for an empty mask or a drop entry
   * - 0x010C + 0x10 p
     - ``METER_DROPS_p``
     - RO
     - 0
     - frames of port p dropped as non-conforming

A displacement entry (table 3, index 0 to 127) is ``TABLE_DATA_LO`` bits 9:8 selector and 7:0 value. A meter entry (table 2) is ``TAT`` in ``TABLE_DATA_LO``. A read of either entry loads 0 into ``TABLE_DATA_HI`` and into the unused bits of ``TABLE_DATA_LO``. Counters are 32 bits and wrap. When two accesses meet on a table entry (software and a lookup or a debit), each is performed whole; which goes first is free. A ``TABLE_CMD`` access completes within 200 ``apb_clk`` cycles while the ports receive frames of 60 bytes or more, also at line rate on every port. Frames shorter than 60 bytes (runts, which are errored) at the minimum gap on every port can hold table accesses, meter writes among them, for as long as they arrive.

Port registers
~~~~~~~~~~~~~~

Offsets from port p's base. Registers and bits of a traffic class exist only for the built classes. ``MAX_SDU_k`` and ``CLASS_PAGES_k`` of a higher class answer every access with PSLVERR, and the bits of such classes in ``PREEMPT`` and ``CQF_ENABLE`` read 0 and ignore writes. ``GATE_STATUS`` shows all eight gates of the list whatever the number of classes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``PCP_MAP``
     - RW
     - identity, limited to the highest class
     - bits 3i+2 to 3i: traffic class of priority i; a value above the highest class is stored as the highest class
   * - 0x004
     - ``DEFAULT_TAG``
     - RW
     - 0
     - bits 2:0 priority and 15:4 VLAN ID of untagged frames
   * - 0x008
     - ``PREEMPT``
     - RW
     - 0
     - bits 7:0 class is preemptable at egress; bits 9:8 ``add_frag_size``; bit 16 ``enable``
   * - 0x00C
     - ``CQF_ENABLE``
     - RW
     - 0
     - bit k: class k uses cyclic queuing
   * - 0x010
     - ``CQF_PERIOD``
     - RW
     - 1000
     - swap period in cycles, at least 64
   * - 0x014
     - ``REASM_TIMEOUT``
     - RW
     - 2048
     - bits 15:0: reassembly timeout in cycles (Receive rules), 0 for none
   * - 0x018
     - ``NS_PER_CYCLE``
     - RW
     - 0x066666
     - bits 23:0: residence-time scale, 2^-16 ns per cycle
   * - 0x020 + 4k
     - ``MAX_SDU_k``
     - RW
     - 1518
     - largest length of class k at egress, 60 to 1536
   * - 0x040 + 4k
     - ``CLASS_PAGES_k``
     - RW
     - 40
     - pages that class k may hold when it is preemptable, 13 to 127; a value below 13 is stored as 13
   * - 0x080
     - ``GATE_CTRL``
     - RW
     - 0
     - bit 0 enable; bit 1 change (write 1, reads 1 until the change is done)
   * - 0x084
     - ``GATE_STATUS``
     - RO
     - 0x0000FF00
     - bit 0 busy, also set during the initialisation after core reset; bits 15:8 current gate states, all 1 while ``GATE_CTRL.enable`` is clear
   * - 0x088
     - ``GATE_BASE_NS``
     - RW
     - 0
     - administrative base time, nanoseconds
   * - 0x08C
     - ``GATE_BASE_SEC``
     - RW
     - 0
     - administrative base time, seconds bits 31:0
   * - 0x090
     - ``GATE_CYCLE_NS``
     - RW
     - 1000000
     - administrative cycle time in ns, at most 10^9
   * - 0x094
     - ``GATE_LENGTH``
     - RW
     - 1
     - administrative list length, 1 to 128
   * - 0x098
     - ``GATE_ADDR``
     - RW
     - 0
     - bits 7:0 list entry: 0 to 127 administrative, 128 to 255 operational (read only); it counts up by one after each access to ``GATE_DATA``
   * - 0x09C
     - ``GATE_DATA``
     - RW
     - 0xFF000000
     - entry at ``GATE_ADDR``: bits 31:24 gate states, bits 23:0 interval in ns; the initialisation after core reset writes the reset value (all gates open, interval 0) into every entry of both halves
   * - 0x0A0
     - ``RX_TS_NS``
     - RO
     - 0
     - receive timestamp of the last event message, nanoseconds; reading it clears ``TS_STATUS`` bit 0
   * - 0x0A4, 0x0A8
     - ``RX_TS_SEC_LO``, ``RX_TS_SEC_HI``
     - RO
     - 0
     - its seconds
   * - 0x0AC
     - ``TX_TS_NS``
     - RO
     - 0
     - transmit timestamp of the last event message; reading clears ``TS_STATUS`` bit 1
   * - 0x0B0, 0x0B4
     - ``TX_TS_SEC_LO``, ``TX_TS_SEC_HI``
     - RO
     - 0
     - its seconds
   * - 0x0B8
     - ``TS_STATUS``
     - RO
     - 0
     - bit 0 receive timestamp valid, bit 1 transmit timestamp valid
   * - 0x100
     - ``RX_FRAMES``
     - RO
     - 0
     - frames received whole and good
   * - 0x104
     - ``RX_FCS_ERRORS``
     - RO
     - 0
     - frames with a wrong FCS, and the other receive errors that the receive rules list under it
   * - 0x108
     - ``RX_FRAG_ERRORS``
     - RO
     - 0
     - continuations with a wrong frame count or fragment count or with no open frame, and first fragments that end an open frame
   * - 0x10C
     - ``RX_TIMEOUTS``
     - RO
     - 0
     - preemptable frames ended by the reassembly timeout
   * - 0x110
     - ``RX_OVERSIZE``
     - RO
     - 0
     - frames longer than 1536 bytes or than their stream's maximum SDU
   * - 0x114
     - ``IQ_FRAMES``
     - RO
     - 0
     - frames that entered the ingress queue
   * - 0x118
     - ``IQ_DROPS``
     - RO
     - 0
     - frames dropped at the ingress queue
   * - 0x11C
     - ``EG_DROPS``
     - RO
     - 0
     - errored frames dropped at the egress, and frames longer than their class's ``MAX_SDU`` dropped there
   * - 0x120
     - ``CQF_OVERRUNS``
     - RO
     - 0
     - frames dropped at a cyclic-queuing swap
   * - 0x124
     - ``TX_FRAMES``
     - RO
     - 0
     - frames sent
   * - 0x128
     - ``TX_FRAGMENTS``
     - RO
     - 0
     - preemptions: fragments sent that are not the last of their frame
   * - 0x12C
     - ``TX_TRUNCATED``
     - RO
     - 0
     - cut-through frames ended at their class's ``MAX_SDU`` with an inverted FCS

A new event message replaces the whole timestamp of its direction. Reading ``RX_TS_NS`` or ``TX_TS_NS`` does not hold the seconds, so the seconds read after the nanoseconds can belong to a later message, which then has set its ``TS_STATUS`` bit again.

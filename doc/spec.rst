Bowbells-TSN switching core: specification
==========================================

The block is the switching core of a four-port 10G time-sensitive bridge for fronthaul, between a small-cell distributed unit and its radio units. Each port exchanges one 64-bit word and 8 control bits per cycle with its PCS at 156.25 MHz. A received frame is parsed and reassembled (IEEE 802.3br), identified as a stream, filtered and metered (802.1Qci), switched, queued by traffic class with cyclic queuing (802.1Qch) under a gate schedule (802.1Qbv), and sent by a MAC merge layer that lets express frames preempt preemptable ones. PTP event frames get their residence time added to the correction field. Software reaches everything through one APB3 port on its own clock. The process is IHP SG13G2 with its single-port SRAM macros.

What is seen at the ports and registers is in ``interface.rst``. This page describes how the block is built, so that the RTL of each unit can be written and checked against it.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
   * - partition
     - ``tsn_port``
     - ``u_port0`` to ``u_port3``
     - ingress queue, four egress banks (256x64), gate lists (256x32)
   * - top
     - ``tsn_switch``
     - the block
     - stream identification, stream filter (256x64), meter (256x32)

The partition is hardened once and placed four times, so it is built without parameter overrides and does not know its own port number. ``TRAFFIC_CLASSES`` is a parameter of ``tsn_port`` with its default set inside the module.

Clocks, resets and modes
------------------------

``clk`` (6.4 ns) clocks everything except the APB slave and its half of the bridge, which run on ``apb_clk`` (20 ns, asynchronous). ``rst_n`` is synchronized in the top (``reset_sync``) and the synchronized reset goes to every core register, the partitions included, through their ``rst_n`` pins. ``apb_rst_n`` is synchronized likewise into the APB domain. Each domain also gets the other's reset through a two-flop synchronizer, for assertion and release, as a synchronous clear.

In the ``shift`` mode both clocks run at 40 ns with ``scan_en`` and ``test_mode`` high. Clock gates take ``test_mode`` on their test enable. Chains never mix the two domains.

The minimum reset length of 200 ns is 10 ``apb_clk`` cycles and 31 ``clk`` cycles. It covers the longest clear: a core reset must reach the APB half of the bridge through its two synchronizer stages and one further register (3 ``apb_clk`` cycles, 60 ns), and an APB reset must reach the core half in the same way (3 ``clk`` cycles) after a started write has completed (at most 4 ``clk`` cycles), with room for the synchronizer's uncertain first edge in each.

Bus word
--------

Frames move between units, and across the crossbar, as bus words of 64 data bits and 8 control bits (``tsn_pkg``):

.. list-table::
   :header-rows: 1

   * - control bit
     - name
     - meaning
   * - 0
     - valid
     - the word is present in this cycle
   * - 1
     - express
     - the word belongs to the express frame (1) or the preemptable frame (0) of its source
   * - 2
     - first
     - the word is the frame's descriptor
   * - 3
     - last
     - the word is the frame's last data word
   * - 6:4
     - bytes
     - with last: valid bytes in the word minus one
   * - 7
     - error
     - with last: the frame is errored

Data bytes are in wire order, byte 0 in bits 7:0. The FCS and mCRC are not carried. Every frame starts with one descriptor word, followed by its data words, the first of which holds bytes 0 to 7 (destination address and two bytes of source address). The descriptor:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - ``ptp_cycles`` value of the receive start cycle
   * - 34:32
     - traffic class
   * - 35
     - PTP event message
   * - 36
     - VLAN tagged
   * - 37
     - passed through the ingress queue
   * - 47:40
     - stream index
   * - 48
     - stream table hit
   * - 62:52
     - length in bytes, 0 while unknown (set by the egress for stored frames)

A source sends at most one express and one preemptable frame at a time, and their words interleave only at the boundaries of preemption: once an express frame has started on a bus it is sent without gaps of more than the arrival gaps of its own receive port.

Data flow in a partition
------------------------

The partition's units are, in data-flow order, the ingress (``ing_*``), egress queues (``eg_*``), gate control (``gate_*``) and MAC merge transmit (``mm_tx_*``), with the port registers (``port_regs``).

Ingress
~~~~~~~

``ing_rx`` registers the PCS word, detects Start in lane 0 or 4 and decodes the delimiter. It shifts lane-4 starts by four bytes so that data words are aligned to the frame, keeps the last four bytes back so that the FCS or mCRC is removed, and joins the fragments of a preemptable frame into one byte stream. This needs a holding register of up to seven bytes, which is part of the reassembly context.

``ing_reasm`` holds the context of one preemptable frame while express frames pass: frame count, next fragment count, running CRC, byte count, holding bytes, header state and the lookup result. An express frame and a preemptable one are processed by the same pipeline and each has its own CRC and byte count registers, so the preemptable context is only written back at the end of a fragment and read at the start of a continuation. The checks are those of the interface's receive rules; the CRC is updated once per cycle over up to eight bytes (``ing_crc``).

``ing_parse`` extracts the key and the PTP fields. The priority and VLAN ID are taken straight from the receive register in the cycle the tag arrives, the two CRCs of the key are computed in the same cycle, and the request is registered on ``sid_req_*``. An untagged frame sends its request in the same cycle, with the port's defaults. A continuation sends no request.

``ing_fifo`` is a 16-word FIFO of bus words, in order, in front of ``xbi_*``. The descriptor is written first, then data words as they leave the alignment stage. The head waits only when it is a descriptor with no decision yet. On ``sid_rsp_*`` the decision is forward (the descriptor leaves in the cycle after the response and the words follow, one a cycle), queue (the frame goes to the ingress queue) or drop (its words are discarded).

``ing_queue`` is the ingress queue: one ``sram_256x64`` with the frame boundaries and destinations in an 8-entry flop FIFO. The descriptor is stored as the frame's first word. Writes from the FIFO have priority, and reads use the other cycles. The head frame, once complete, is requested on ``xbi_qreq_*`` and read out on ``xbi_*`` after ``xbi_qgrant``. Words from the FIFO to the bus go first, then queue read-out words.

The ingress sends ``sid_end_*`` in the cycle after each frame's end status is known, with its stream index, length and whether it was metered and conforming.

Egress queues
~~~~~~~~~~~~~

``eg_*`` takes the three lanes ``xbo_*`` from the other ports. Each lane can carry one express and one preemptable frame, so the egress has six write contexts. The buffer is four ``sram_256x64`` banks, word-interleaved: word address *a* is in bank *a* mod 4, row *a* / 4. A page is 16 words (four rows in every bank); there are 64 pages, with the free list and the page chains in flops.

Each bank has a write queue of three entries. In each cycle a bank performs the transmit read if there is one for it, and otherwise the oldest queued write. A context writes consecutive addresses, so in any four consecutive cycles each of the four streams (three writes, one read) needs a bank at most once, and a queue never holds more than three writes. A word is therefore in its bank four cycles after it arrived, and a read of a frame that is still arriving is issued no earlier than that.

At the descriptor, the egress reserves 12 pages for the frame and gives back what it did not use at its end. ``xbo_credit[k]`` is high when a frame of class *k* can be admitted: for an express class, 12 pages beyond all reservations; for a preemptable class also at most 40 pages held by preemptable classes and at most ``CLASS_PAGES_k`` by the class. The allocator grants an output at most once in ``GRANT_SPACING`` (6) cycles, which covers the time until a grant shows in the credit.

A frame is linked into its class's queue when its last word is written; an express frame received as express, in an express class outside cyclic queuing and not from the ingress queue, is linked at its descriptor, so it is cut through the buffer. Stored frames carry their length in the descriptor when they are read.

Bypass: when the descriptor of a cut-through frame is in the egress input register and the transmitter can take it in that cycle (``mm_tx`` pops it), the frame goes straight from the input register to the transmitter and is not written to the buffer.

The egress offers the transmitter two channels, express and preemptable, each the head of a prefetch FIFO of bus words with a registered output. It presents a frame's descriptor only when the class's queue selection picks it: the highest class whose gate is open, whose guard band passes, and whose head frame is complete or cut through. A presented descriptor may be withdrawn until it is popped. Once a descriptor has been popped, every later word of the frame is present in each cycle in which the transmitter wants one, at up to one word a cycle.

Cyclic queuing swaps the two queues of every enabled class together every ``CQF_PERIOD`` cycles.

Gate control
~~~~~~~~~~~~

``gate_*`` runs the operational list from the ``sram_256x32`` (entries 0 to 127 in one half, 128 to 255 in the other; a flop says which half is operational). It reads the next entry ahead, so an entry's states apply from its start time. It gives the egress the gate states, the next entry's states and the nanoseconds to the end of the current entry. At a list change it swaps halves, then copies the new operational half into the other half in free cycles with ``busy`` set.

MAC merge transmit
~~~~~~~~~~~~~~~~~~

``mm_tx_select`` is the one-cycle selection loop: in each cycle it chooses an express word, a preemptable continuation, a fragment end (mCRC), or nothing, and pops the channel it takes. ``mm_tx_encode`` builds the XGMII words with start in lane 0 or lane 4 by deficit idle count, the delimiters, the FCS (``mm_tx_crc``) and mCRC, and the correction of PTP event messages (``mm_tx_ptp``). A descriptor popped in cycle *c* puts its Start on ``pcs_txd`` in cycle *c* + 2 when the transmitter was idle; data word *k* is then popped in cycle *c* + 1 + *k*. The correction field is added with one word of look-ahead, because its carry runs from later bytes into earlier ones.

The top
-------

Stream lookup
~~~~~~~~~~~~~

``psfp_lookup`` takes the four ports' requests with a work-conserving round robin: a lone request goes into the address register in the next cycle, and one waits at most three cycles. The displacement table (128 entries of selector and value, in flops) is read in the same cycle, so the address register holds the index. The address register drives the three table SRAMs, whose outputs are captured by registers beside them in the next cycle but one. The decision register then holds hit, destination mask (the port's bit cleared), maximum SDU and the meter verdict.

``psfp_meter`` keeps the meter states of frames in flight in eight flop entries, one per port and kind. A lookup of a meter that is in flight takes the state from the flops. A debit (``sid_end_*``) updates the flops and writes the SRAM. A sweep in free cycles moves forward meters that have not been used for 2^30 units.

Crossbar and allocator
~~~~~~~~~~~~~~~~~~~~~~

Each input drives one bus word a cycle onto its bus (``xbi_*``). Every output has its own lane from each of the three other inputs, so a frame from each can arrive at the same time, and its registers sit above its partition. The allocator (``xbar_alloc``) holds one connection per input and kind, as a destination mask; a lane register takes a word when the connection for its kind includes the lane's output. A connection is set by a grant and cleared by the frame's last word.

In each cycle the allocator takes at most one lookup decision and the ingress queues' requests. A lookup decision with an empty mask is answered drop. Otherwise it is granted when every destination has credit for the class, has had no grant in the last ``GRANT_SPACING`` cycles, and the input has no connection of that kind; otherwise it is answered queue. Queue requests are granted under the same rules with lower priority, round robin.

Time base
~~~~~~~~~

``ptp_timer`` holds the time and the cycle count. Both go to every partition through two register stages, the second beside each partition's north edge, so every partition sees them two cycles late. The receive and transmit stages correct for this and their own pipeline, so the interface's residence and timestamps refer to the pins.

APB slave and bridge
~~~~~~~~~~~~~~~~~~~~

``apb_slave`` runs on ``apb_clk``. An access is held in flops that have no reset and crosses to the core by a toggle request through ``sync_2ff``; the core half (``regs_core``) performs it and answers by a toggle acknowledge. The core half routes port accesses to ``cfg_*`` of the port and waits for ``cfg_ack``.

Express cut-through budget
--------------------------

Cycle 0 is the cycle with the Start on ``pcsN_rxd``, lane 4. Each line is the register that a word or decision reaches at the end of the cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
   * - 0
     - receive port register
   * - 1
     - start detection, delimiter, receive timestamp
   * - 3
     - VLAN tag in the receive port register
   * - 4
     - key CRCs, request register ``sid_req_*``
   * - 5
     - arbiter and displacement, address register beside the SRAMs
   * - 6
     - SRAM access (clock 0.9 ns early)
   * - 7
     - SRAM output registers
   * - 8
     - match, filter and meter decision
   * - 9
     - allocator grant, connection, ``sid_rsp_*``
   * - 10
     - crossbar lane register takes the descriptor from ``xbi_*``
   * - 11
     - egress input register
   * - 12
     - transmitter pops the descriptor
   * - 13
     - transmit port register with Start
   * - 14
     - Start on ``pcsM_txd``

That is 14 cycles for a lane-4 start and 13 for lane 0, and 17 when all four ports' lookups meet.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, synchronized core reset
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1, 1, 4, 4
     - scan
   * - ``pcs_rxd``, ``pcs_rxc``
     - in
     - 64, 8
     - PCS receive
   * - ``pcs_txd``, ``pcs_txc``
     - out
     - 64, 8
     - PCS transmit
   * - ``xbi_data``, ``xbi_ctrl``
     - out
     - 64, 8
     - bus word to the crossbar, registered
   * - ``xbi_qreq``, ``xbi_qreq_dest``, ``xbi_qreq_class``, ``xbi_qreq_express``
     - out
     - 1, 4, 3, 1
     - ingress queue head request
   * - ``xbi_qgrant``
     - in
     - 1
     - grant of the queue request, one cycle
   * - ``xbo_data``, ``xbo_ctrl``
     - in
     - 192, 24
     - three lanes: lane l from port (p + l + 1) mod 4, data in bits 64l+63 to 64l, control in 8l+7 to 8l
   * - ``xbo_credit``
     - out
     - 8
     - bit k: a frame of class k can be admitted
   * - ``sid_req_valid``, ``sid_req_key``, ``sid_req_group``, ``sid_req_hash``, ``sid_req_class``, ``sid_req_express``
     - out
     - 1, 63, 7, 32, 3, 1
     - lookup request: key, group g, indices h3..h0, class, kind
   * - ``sid_rsp_valid``, ``sid_rsp_action``, ``sid_rsp_dest``, ``sid_rsp_stream``, ``sid_rsp_hit``, ``sid_rsp_metered``, ``sid_rsp_max_sdu``
     - in
     - 1, 2, 4, 8, 1, 1, 11
     - decision: drop, forward or queue, destinations, stream index, hit, metered, maximum SDU
   * - ``sid_end_valid``, ``sid_end_stream``, ``sid_end_length``, ``sid_end_debit``
     - out
     - 1, 8, 11, 1
     - frame end: stream index, length, debit the meter
   * - ``ptp_time``, ``ptp_cycles``
     - in
     - 80, 32
     - time base (seconds in 79:32) and cycle count, two cycles late
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 10, 32
     - register access, one-cycle request, word address
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - completion, one cycle, at least one cycle after the request
   * - ``evt_irq``
     - out
     - 4
     - one-cycle events: receive timestamp, transmit timestamp, gate change done, error counted

Memories
--------

Every SRAM is behind ``sram_256x64`` or ``sram_256x32``, with its bit masks tied high, BIST inputs tied off and ``A_DLY`` tied to 1. Read data is captured by a register beside the macro with no logic in between, and addresses and write data are registered right before it. The SRAM's clock is tapped about 0.9 ns ahead of its neighbouring registers.

Signals inside the partition
----------------------------

``port_regs`` decodes ``cfg_*``, holds the port registers and counters, and gives the units their settings. Settings are static while traffic runs, except where the interface says otherwise.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - from, to
     - meaning
   * - ``cfg_pcp_map``
     - 24
     - regs to ing
     - ``PCP_MAP``
   * - ``cfg_default_pcp``, ``cfg_default_vid``
     - 3, 12
     - regs to ing
     - ``DEFAULT_TAG``
   * - ``cfg_reasm_timeout``
     - 16
     - regs to ing
     - ``REASM_TIMEOUT``
   * - ``cfg_preempt_class``
     - 8
     - regs to eg, mm_tx
     - ``PREEMPT`` bits 7:0
   * - ``cfg_preempt_enable``, ``cfg_add_frag_size``
     - 1, 2
     - regs to mm_tx
     - ``PREEMPT`` bits 16, 9:8
   * - ``cfg_cqf_enable``, ``cfg_cqf_period``
     - 8, 32
     - regs to eg
     - ``CQF_ENABLE``, ``CQF_PERIOD``
   * - ``cfg_max_sdu``
     - 88
     - regs to eg, mm_tx
     - ``MAX_SDU_k`` in bits 11k+10 to 11k
   * - ``cfg_class_pages``
     - 56
     - regs to eg
     - ``CLASS_PAGES_k`` in bits 7k+6 to 7k
   * - ``cfg_ns_per_cycle``
     - 24
     - regs to mm_tx
     - ``NS_PER_CYCLE``
   * - ``cfg_gate_enable``, ``cfg_gate_change``
     - 1, 1
     - regs to gate
     - ``GATE_CTRL`` enable, and a one-cycle pulse when change is written with 1
   * - ``cfg_gate_base_ns``, ``cfg_gate_base_sec``, ``cfg_gate_cycle_ns``, ``cfg_gate_length``
     - 32, 32, 30, 8
     - regs to gate
     - administrative settings
   * - ``list_req``, ``list_write``, ``list_addr``, ``list_wdata``
     - 1, 1, 8, 32
     - regs to gate
     - ``GATE_DATA`` access, one-cycle request
   * - ``list_ack``, ``list_err``, ``list_rdata``
     - 1, 1, 32
     - gate to regs
     - its completion, one cycle; ``list_err`` for a write while busy or to the operational half
   * - ``gate_busy``, ``gate_change_pending``, ``gate_change_done``
     - 1, 1, 1
     - gate to regs
     - status; ``gate_change_done`` is a one-cycle pulse when a new list becomes operational
   * - ``gate_open``, ``gate_next``, ``gate_remaining_ns``
     - 8, 8, 24
     - gate to eg, regs
     - current states, next entry's states, nanoseconds to the end of the current entry (saturating)
   * - ``eg_express_valid``, ``eg_express_data``, ``eg_express_ctrl``
     - 1, 64, 8
     - eg to mm_tx
     - express channel head, registered
   * - ``eg_preempt_valid``, ``eg_preempt_data``, ``eg_preempt_ctrl``
     - 1, 64, 8
     - eg to mm_tx
     - preemptable channel head, registered
   * - ``tx_express_pop``, ``tx_preempt_pop``
     - 1, 1
     - mm_tx to eg
     - the head is taken in this cycle
   * - ``rx_event``
     - 7
     - ing to regs
     - one-cycle counts: frame good, FCS error, fragment error, timeout, oversize, ingress queue frame, ingress queue drop
   * - ``rx_ts_valid``, ``rx_ts``
     - 1, 80
     - ing to regs
     - receive timestamp of an event message
   * - ``eg_event``
     - 2
     - eg to regs
     - egress drop, cyclic-queuing overrun
   * - ``tx_event``
     - 3
     - mm_tx to regs
     - frame sent, fragment, truncated
   * - ``tx_ts_valid``, ``tx_ts``
     - 1, 80
     - mm_tx to regs
     - transmit timestamp of an event message

The timestamps are taken by sampling ``ptp_time`` two cycles after the Start is on the pins, which is the time base's value in the cycle of the Start.

Floorplan
---------

The die is a 3:2 rectangle with its wide side south. The four partitions stand as columns along the south edge, port 0 at the west, 20 um apart and 10 um above the die edge, so each column sits right above its own PCS pins. The top owns a strip along the north edge, where the crossbar lanes of each output stand above their partition and the lookup, allocator, time base and APB logic sit at the centre.

Partition
~~~~~~~~~

The 256x64 macro is 784.48 um wide, so in a column of about 770 um the partition's SRAMs are rotated by 90 degrees and stand in columns along its west and east sides, with their pins facing the middle. The west column holds the ingress queue in the northern half and the gate lists in the southern half. The east side holds two columns of two egress banks. Data runs up the west half from the receive pins to ``xbi_*``, across the top strip, and down the east half from ``xbo_*`` through the egress buffer to the transmit pins. Three columns of 118.78 um with their halos leave a central channel of about 350 um for the logic, for the whole height.

The SRAM area of a partition is 5 x 93,181 + 49,489 = 515,394 um2, and of the top 2 x 93,181 + 49,489 = 235,851 um2. The cell areas of the first synthesis, and the outline that they give at 63% starting utilization, are in the run record of that synthesis (``runs/``); the outline is fixed at RTL freeze.

Top
~~~

The top's three SRAMs stand unrotated in a row under the north edge with their pins facing south, leaving a gap near the centre for the APB pins, ``clk`` and ``rst_n``. The partitions' north edges face the strip, where their ``xbi_*``, ``xbo_*``, ``sid_*``, ``ptp_*`` and ``cfg_*`` pins meet the top's logic.

Clocking
--------

``clk`` enters at the north centre and runs along the strip to each partition's clock pin at the middle of its north edge. The top balances its own leaves against the latency that each partition's timing view gives. Port budgets count from the mean clock arrival at the registers, so the PCS port registers of all four partitions and the top's own registers are kept within 2% of the period (128 ps) of that mean, and the project's flat timing checks it. Each SRAM's clock is tapped about 0.9 ns ahead of its neighbouring register leaves at the slow corner (at least 0.85 ns there and 0.35 ns at the fast corner), which covers the macros' input hold times without delay cells and leaves about 1 ns of slack on the read path (clock-to-output up to 5.46 ns, 5.73 ns with 5% derate).

Power
-----

Partitions carry their grid on Metal5 and TopMetal1, with supply pins on TopMetal1; the rotated SRAMs' Metal4 supply stripes are joined through Metal5 to TopMetal1. The top runs TopMetal2 straps across the die, joins each partition's TopMetal1 pins, and builds its own grid in the strip and the channels. The static drop of 3% per rail is shared out as 1.5% in a partition and 1.5% in the top, because the drops of the two levels add.

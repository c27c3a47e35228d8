Design review
=============

The plan was reviewed before design work by reviewers who had only the statement of work and the plan, and a second set of cases came from a later reading of the plan. Each row gives the failing case, its severity, what the design does about it, and the test or run that covers it. Bench runs are named by their ``+test`` value (``tb/README.rst``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - Express latency: a lane-4 start puts the VLAN tag a word later, and a fixed lookup slot makes a lone frame wait up to 3 cycles, so 16 planned cycles become 20.
     - serious
     - Work-conserving lookup arbiter, key CRCs in the partition so the request goes straight into the address register beside the SRAMs, transmit Start issued from the descriptor, and a bypass from the egress input register to an idle transmitter. Budget 14 cycles at lane 4, 17 with four lookups colliding (``spec.rst``, cut-through budget).
     - ``latency``: lane 0 and 4, lone and colliding, prints ``FIGURE express_latency_cycles``
   * - Preemptable words displaced into the ingress queue when express traffic takes the single output cycle (60% preemptable plus 30% express into one output).
     - serious
     - Every output has its own lane from each other input, and each lane carries one express and one preemptable frame, so neither displaces the other.
     - ``preemption``: the 60% plus 30% mix, no drop, ``IQ_FRAMES`` stays 0
   * - Egress bank conflicts between a stored frame's read and the next frame's write lose words or underrun the transmitter.
     - serious
     - A three-entry write queue per bank with read priority. Any four consecutive cycles bring a bank at most one access of each stream, except a preemptable frame that resumes right behind an express frame, which brings two in consecutive cycles. An arriving word may take the entry of the oldest word in the cycle that writes it, so a queue never holds more than three writes and a word is in its bank four cycles after arrival.
     - ``egress_stress``: maximum-size frames at every start phase modulo 4 with one, two and three write streams; partition case ``bank_write``: one waiting word beside three arrivals and two beside two
   * - Meter and maximum SDU need the length, which cut-through lacks at lookup, and overlapping lookups of one meter lose debits.
     - serious
     - GCRA: the verdict at lookup compares the theoretical arrival time, the debit of the real length comes at frame end, and meters of frames in flight are held in flops and forwarded to lookups of the same meter.
     - ``psfp``: three ports over one stream's rate with overlapping frames of mixed lengths, passes and drops predicted by the model
   * - A one-probe hashed table cannot hold colliding keys.
     - serious
     - Hash-and-displace index, one read per lookup (see the second review for the sizing).
     - ``psfp``: 256 streams with keys colliding under the plain hash
   * - A reset of one domain alone breaks the APB bridge (accesses hang in core reset, a stale acknowledge after APB reset).
     - serious
     - ``rst_n`` synchronized into the APB domain; during core reset every access completes at once with PSLVERR. Either reset clears both halves of the bridge; minimum length 200 ns covers the synchronizer round trip.
     - ``resets``
   * - A lost last fragment holds the output's preemptable connection.
     - serious
     - Reassembly timeout; the ingress ends the frame with an errored last word, which clears the connection and frees the egress pages; counted in ``RX_TIMEOUTS``.
     - ``errors``; the fragment protocol model (``protocol_model.rst``)
   * - SRAM hold: DIN and address hold at the slow corner exceed a launching flop's delay, and padding costs more than 2% of cell area.
     - serious
     - SRAM clocks tapped about 0.9 ns early, bit masks tied high, inputs registered right before the macro (``sram_256x64``, ``sram_256x32``).
     - placed and routed timing at both corners and the hold-buffer area check: on commit 978b0a8 (run J) hold is met at both levels, at the sign-off too (+0.111 ns partition, +0.044 ns top), with hold buffers at 0.74% (partition) and 0.24% (top) of cell area and no delay cell used; the SRAM clocks lead by 0.99 to 2.09 ns at the slow corner and by at least 0.343 ns at the fast one (one SRAM under the 0.35 ns of the plan, listed) (``runs/third_route.rst``)
   * - Area: 14 um2 per cell cannot hold the flops, so the 63% outline passes 7 mm2.
     - serious
     - ``TRAFFIC_CLASSES`` is set from the first synthesis, nearest 28,000 cells but within the 7 mm2 outline at 63%.
     - first synthesis run record in ``runs/``; ``die_area_um2`` goal: at RTL freeze the 63% outline is 4616 x 3080 um (14.2 mm2), and the goal of 7 mm2 stays open (``doc/spec.rst``, ``signoff/pending``)
   * - FCS lost on cut-through: only the mCRC was checked, and the transmitter writes a new FCS.
     - serious
     - The ingress checks the FCS of every frame and marks the last word errored; the transmitter inverts the FCS of such a frame, and a stored errored frame is dropped.
     - ``errors``: corrupted FCS on express, preemptable and PTP frames
   * - Residence time taken from the time that software can step.
     - minor
     - Residence is measured on the cycle count, which is never stepped.
     - ``ptp``: a time step during residence
   * - Gate lists swapped, not copied, so the administrative half holds the old list after a change.
     - minor
     - After a swap the new operational half is copied back in free cycles with ``busy`` set; writes while busy fail with PSLVERR.
     - ``cqf_gates``: change, read back, edit one entry, change again
   * - An oversize cut-through express frame started at the guard band overruns the gate close.
     - minor
     - The guard band of a cut-through express frame uses its class's ``MAX_SDU``, and the transmitter ends such a frame at ``MAX_SDU`` with an inverted FCS and counts it.
     - ``cqf_gates``: an oversize frame at the guard band
   * - Frames that miss the stream table have no destination.
     - minor
     - A miss takes its port's default mask.
     - ``ptp`` and ``psfp``: a Sync frame and other frames that miss
   * - The die was sized as the core, so real margins give 64%.
     - minor
     - The die is the core plus margins; the specification states each level's utilization.
     - floorplan script and the floorplan check
   * - PCS port paths: the clock from the north centre reaches the southern port registers late.
     - not a fault as stated
     - Port budgets count from the mean clock arrival at the registers, which stay within the skew window of the mean.
     - sign-off port budgets and skew, the project's flat timing: on commit 978b0a8 (run J) the PCS registers of all four partitions and the top's registers lie within 107 ps (slow) and 74 ps (fast) of their mean, against 128 ps (``runs/third_route.rst``); with the kit's via resistances (run F2, ``runs/flat_timing.rst``) the PCS registers lie within 62 and 138 ps on the frozen layouts and 100 and 164 ps on the ECO layouts, which stays listed

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - One brief collision cuts an input to half its rate: port 1 sends 8 Gb/s of class-1 frames to port 2, one overlapping frame of port 0 makes the allocator refuse a port-1 frame, and every later class-1 frame must pass the single-port ingress queue, which then drains at half rate.
     - serious
     - Fixed in the architecture: every output takes a lane from each of the three other inputs, so a second input never has to wait for a lane, and the 8 KB buffer absorbs the overlap. The ingress queue serves only when the output's buffer has no room.
     - ``overload``: the brief-collision case, every frame passes
   * - Express or preemptable is not defined per link, so a frame received as preemptable could be cut through to a port that sends its class as express, and stall mid-frame.
     - serious
     - The received kind selects the bus context and the egress class setting selects the transmit MAC. A frame is cut through only when both are express.
     - ``preemption``: different ``PREEMPT`` settings on the two ports
   * - A three-way bank conflict loses a word: a read and two write streams on one bank, with only one holding register per stream.
     - serious
     - Fixed by the per-bank write queues of three entries (bound derived in ``spec.rst``), and reads wait until a word is committed.
     - ``egress_stress``: three streams with colliding start phases
   * - Best-effort frames behind a closed gate take the whole buffer and block express traffic.
     - serious
     - Express classes may use every page, preemptable classes together at most 40 of 64 and each at most ``CLASS_PAGES``. The credit to the allocator is per class.
     - ``cqf_gates`` and ``overload``: a closed class-0 gate with class-0 traffic, then an express frame
   * - An APB reset alone can tear a core register write while the core captures the held address and data.
     - serious
     - The held address, data and read data flops have no reset, and each domain takes the other's reset through a two-flop synchronizer as a synchronous clear that lets a started write finish.
     - ``resets``: the APB reset swept across the write handshake
   * - The displaced hash cannot place most sets of 256 streams: keys with the same hash and the same displacement entry always collide.
     - serious
     - Each displacement entry also selects one of four hashes. With 128 entries, ``scripts/displacement_sizing.py`` placed every one of 1000 random sets of 256 keys (with one hash and 128 entries, 289 of the 1000).
     - ``psfp``; the sizing script

Review of the changed architecture
----------------------------------

Giving every output a lane from each other input changed the plan, so the specification and the interface were reviewed again by a reviewer who had only the requirements and those two documents.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - Every frame started at bank 0, so a lane that switches frame or kind hits bank 0 twice within four cycles; with three lanes and a read on bank 0 its write queue reaches four entries and a word is lost.
     - serious
     - A frame starts in the bank after its lane's last word, and a write that has waited three cycles takes the bank from the read.
     - ``egress_stress``
   * - A 12-page reservation does not hold a 1536-byte frame (193 words), and an oversize frame was not cut anywhere.
     - serious
     - 13-page reservation, express reserve 26 pages, frames cut at 1536 bytes at the ingress and never written beyond their 13th page.
     - ``egress_stress``, ``errors``
   * - The 6-cycle spacing does not cover a grant from the ingress queue, whose read-out reaches the egress 6 cycles after the grant.
     - serious
     - 8 cycles of spacing after a queue grant, with the read-out's descriptor on the bus in the cycle after the grant.
     - ``overload``
   * - A frame refused for spacing or for its source's previous frame goes to the ingress queue, and every later frame of its class follows it through the half-rate queue, so a line-rate class loses 42% of its frames.
     - serious
     - Such a refusal is retried for up to 6 cycles before the frame is queued; only a lack of credit queues at once.
     - ``workload`` (back-to-back frames with lookup waits), ``overload``
   * - A descriptor that waits on the bus for its decision could be taken by a lane into another active frame of its kind.
     - serious
     - Connections are first granted, then active; a lane takes a descriptor only from a granted connection. (The review counted the budget one cycle short; the descriptor is on the bus before its response, so the 14 cycles stand.)
     - ``latency``, ``overload``
   * - An APB reset can perform a write twice, because the cleared request toggle looks like a new request to the core.
     - serious
     - Toggles have no reset; a side cleared by reset copies the other side's synchronized toggle.
     - ``resets``
   * - A write that waits for the table initialisation held the core half's clear beyond the minimum reset length.
     - serious
     - The core half copies a write and finishes it from the copy; its clear is not held back.
     - ``resets``
   * - An APB access caught by the start of a core reset never completed, and the PSLVERR window was understated.
     - serious
     - A waiting access completes with PSLVERR once the reset is seen; the interface gives the window (4 ``apb_clk`` cycles after the fall, 5 after the rise).
     - ``resets``
   * - The guard band could not be decided from the current entry's remaining time and the next entry's states.
     - serious
     - The gate unit gives each gate's time until it closes, reading entries ahead, with an unread entry counted as closed.
     - ``cqf_gates``
   * - The debit visibility rule could not hold for a frame that started just before the debited frame's Terminate.
     - minor
     - The interface leaves the order free between 8 cycles before and 16 cycles after the Terminate.
     - ``psfp``
   * - In-flight meter copies, software writes and the sweep could lose a debit.
     - minor
     - Every meter write updates the SRAM and all flop copies; the sweep cancels itself when the meter was written after its read.
     - ``psfp``
   * - The ingress queue's 8-frame limit was not in the interface.
     - minor
     - Stated in the interface's ingress queue rule.
     - ``overload``

Review of the registered lookup request
---------------------------------------

After the first full layout the top's lookup path missed the clock by 0.88 ns at placement: the request from a far partition crossed the strip, the round robin, the displacement table and the index in one cycle. Each port's request is now registered at the top with its index, and the round robin drives the table SRAMs' address in the next cycle (``spec.rst``, Stream lookup). A reviewer who had only the requirements, the specification, the interface and the change worked the cases through it: the latency stage by stage, four requests in one cycle, a request in the cycle of a table write, a core reset in mid-lookup and the order of meter debits. The latency stays at 14 cycles for a lane-4 start and 17 with four lookups colliding.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - failing case
     - severity
     - fix
     - covered by
   * - A frame that starts as soon as the partitions leave reset is looked up while the table initialisation still runs. Holding the initialisation off for lookups stretches it to about 413 cycles and lets the lookup read entries from before the reset; keeping it first puts the initialisation word at the lookup's index.
     - serious
     - Initialisation keeps its priority and the late lookup address is gated off while it runs; a lookup granted then is a miss, sent to the port's default mask and not metered (interface, Resets). An assertion in each table wrapper checks that the registered access and the late lookup never meet.
     - ``resets``: tables full of streams, a core reset, frames on every port from the release on, every one a miss, all 768 entries read back cleared
   * - With only the index held at the top, a waiting request's key, class, kind and flags were read from the partition's register one cycle later, so a short errored frame followed by another frame after the minimum gap took the next frame's fields; its port register could also be loaded and cleared in one cycle.
     - serious
     - The port register holds every request field, and a load beats a clear. An assertion checks that a register is never loaded while it waits. The interface states the request spacing that is looked up (Starts at least 32 bytes apart); only an errored frame can come closer.
     - ``psfp``: four requests in one cycle, the last granted port sending a 12-byte frame and then a metered frame of the other class, both decisions, the counters and the debit
   * - Holding the other SRAM accesses off with the signal of the old design counts the register granted in the cycle, so each lookup blocks two SRAM cycles and the meter SRAM needs 1.14 accesses a cycle at line rate with every stream metered.
     - minor
     - The hold-off is "a port register is still valid after this cycle", so a lone lookup blocks one cycle.
     - ``latency``: metered 64-byte frames on all ports at the minimum gap for about 1,000 cycles, frames 16 to 18 cycles after a Terminate see its debit
   * - The macro's write input in a lookup cycle, and the reset of the port registers' valid bits, were not given: a software write registered before an idle cycle would be repeated at the lookup's index.
     - minor
     - A lookup cycle forces a read; the valid bits are reset with the core reset.
     - ``latency``: a write to each table with a lookup swept over 32 cycles across it, both entries read back; ``make xcheck``
   * - The cycle estimates left out 0.75 ns of the measured logic, and the SRAM clock lead had no maximum, although the late address must meet the macro's early edge.
     - minor
     - The specification gives a maximum lead of 2.3 ns at the slow corner, and the top's placement times the macros with their lead.
     - top placement and routed timing (``runs/fourth_route.rst``)
   * - The partition shares the SRAM wrappers, so a late input on them would change the partition.
     - minor
     - The three table SRAMs have wrappers of their own (``sram_256x64_late``, ``sram_256x32_late``); the partition is unchanged.
     - partition equivalence (``make equiv``)
   * - The area estimate of the three added read ports was low, and software's read port was not named.
     - minor
     - Software reads the displacement table through port 1's read port in a cycle without a port 1 request. The top grew from 22,228 to 26,619 cells in synthesis.
     - ``apb_irq``; ``runs/unit_area.rst``

Review of the port fault mends
------------------------------

The mends of eight faults found at the block's ports changed the ingress queue, the credit path, the egress's stored path and skid, the transmitter's cut, the gate unit's reaction to a jump of the time base, the timing of frame ends and the meter's debit order, and added a scan chain to each partition. A reviewer who had only the requirements, the specification and the interface worked cases through these changes after the new layout. The four serious faults were mended afterwards, and their mends were reviewed again (next section).

.. list-table::
   :header-rows: 1

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - Three ports end conforming frames of one meter in the same cycle, so its debits are written 19, 22 and 25 cycles after the Terminate, and a fourth port's lookup from a Start 16 cycles after the Terminate misses two of them; lookups from other ports can also hold a single debit off past the window.
     - serious
     - Debits of one meter are computed one a cycle, each from the previous result, and every result is forwarded to lookups from the cycle it is computed until the meter SRAM holds it.
     - ``psfp``: ends of one meter's frames from three ports in one cycle or two, and a fourth port's frame 16 to 18 cycles later, alone and under misses from every port
   * - With ends sent 12 cycles after the Terminate, a port with an open preemptable metered frame and back-to-back express frames of a metered stream needs a fourth meter entry while the earliest express frame's debit waits behind lookups, and one frame's debit is lost or takes another frame's lookup time.
     - serious
     - Four entries per port, each freed when its debit leaves the engine's first stage.
     - ``psfp``: an open metered preemptable frame with 4 to 8 express frames of a metered stream between its fragments, under other ports' metered frames
   * - A lookup decision held because its descriptor had not reached the FIFO head is granted while the input's earlier frame still drains, and its descriptor reaches the egress up to 7 cycles after the grant, past the spacing of 6; a second grant to that output then sees credit without the first frame's 13 pages.
     - serious
     - An output is held from a grant until the granted descriptor passes on its input's bus, and is free again 5 cycles later, when the registered credit leaves out that frame's pages.
     - ``egress_stress``: admission behind a held lookup decision, 42 points
   * - An express frame withdrawn after its cut (a jump of the time base closes its gate) leaves the preemptable frame waiting for an express frame that may not come for most of a list cycle.
     - serious
     - The continuation follows at the minimum gap once no express frame is shown or picked.
     - partition case ``withdrawn_express``
   * - The partition's port table gave 12 scan bits against 13 chains.
     - serious
     - Table corrected to 13.
     - ``make check`` holds the partition's DEF to 13 scan port pairs
   * - A frame taken into the skid just before a jump of the time base may be popped after every gate has closed.
     - minor
     - None yet.
     - none yet
   * - Gates close 38.4 ns after a jump, and a frame popped before that starts 44.8 ns after it, beyond the 32 ns that the interface gave.
     - minor
     - The interface gives 39 and 45 ns.
     - none (``cqf_gates`` and ``ptp`` judge frames from 16 cycles after the step)
   * - A change pending at a jump whose base falls within the realignment cannot become operational at its base.
     - minor
     - The interface gives the later of the base and the end of the realignment.
     - none
   * - The realignment figure for a 128-entry list was low, and a list of entries shorter than a realignment step never realigns.
     - minor
     - The specification gives about 1,100 cycles and states the limit.
     - none
   * - The transmitter text let every unblocked express frame into the skid, which the egress admits only with at most two words waiting.
     - minor
     - The transmitter text follows the skid's rule.
     - ``latency``, ``preemption``
   * - A 12-word queue head leaves at line rate only with a full read-out buffer and an empty write buffer at the grant.
     - minor
     - Once the queue has lost a frame for want of room, a granted head takes every SRAM cycle until the queue is empty, and the specification states the drain rule and its loss bound.
     - ``overload`` (a 9-word head, and a head behind an input at line rate)
   * - An express frame picked with a word or two left before the cut starts a few cycles after the minimum gap.
     - minor
     - The specification states it.
     - ``preemption``
   * - The receive rule on the reassembly timeout contradicted ``REASM_TIMEOUT`` = 0, which turns the timeout off.
     - minor
     - The rule applies to a non-zero value.
     - none
   * - A class given 13 pages can still lack credit while other preemptable classes hold more than 25 pages.
     - minor
     - The specification states the shared condition.
     - none
   * - An express frame waiting for its gate behind a preemptable frame that cannot be cut starts long after 101 to 105 ns.
     - minor
     - The interface gives that delay for an idle line.
     - none

Review of the second mends
--------------------------

A second reviewer, again with only the requirements, the specification and the interface, worked cases through the mends above. Two of the meter findings did not hold against the RTL, which already updated every flop copy on a software write and filled a new entry through the adder. The two wording faults were made good in the documents.

.. list-table::
   :header-rows: 1

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - Frames shorter than 64 bytes at the minimum gap on every port take every meter SRAM cycle for lookups, the four-place result queue fills, the engine stops, and a frame 16 cycles after a Terminate misses that frame's debit.
     - serious
     - The engine never stops: the queue has 12 places, each forwarded to lookups, which covers every result that can arrive while lookups hold the SRAM.
     - ``psfp``: two conforming frames on every port, then 14-byte misses every 4 cycles, and a frame 18 cycles after a Terminate
   * - Under line-rate traffic the engine is never empty, so the sweep and software meter writes, which waited for it, never take place; ``TABLE_CMD`` hangs and an idle meter can wrap.
     - serious
     - Software and sweep writes take the engine's next slot and go through it in order with the debits.
     - ``psfp``: a meter write and read during back-to-back metered frames on every port, within 200 APB cycles
   * - An end carries no kind, so a preemptable frame's end can go to the entry of an express frame of the same stream looked up after it.
     - serious
     - Ends carry the frame's kind and whether its lookup was metered (``sid_end_express``, ``sid_end_metered``), and match on meter and kind.
     - ``psfp``: a 1500-byte preemptable frame and an express frame of its stream at the minimum gap, on every port
   * - An end of a frame looked up while ``meter_en`` was clear frees the entry of a later metered frame of its stream.
     - serious
     - Only metered lookups take entries, and an end that was not metered is ignored.
     - ``psfp``: ``meter_en`` set while a frame of the stream is arriving
   * - A software write is lost against an in-flight copy of its meter.
     - serious as stated
     - Not a fault of the RTL: the write updates every flop copy of its meter in its cycle. The specification now says so.
     - ``psfp``: a meter write during a 1500-byte frame of its stream
   * - A new entry misses the result computed in its fill cycle.
     - serious as stated
     - Not a fault of the RTL: the entry is filled through the adder's output. The specification now says so.
     - none beyond the meter runs of ``psfp``
   * - The sweep reads a meter while its first new result is in the write stage, and its later write loses that debit.
     - serious, rare
     - The sweep is cancelled by a result of its meter in the write stage at its read, or in the engine at its write.
     - none (the case arose once in scratch runs of the meter alone)
   * - One grant per output per cycle was not stated.
     - minor
     - Stated; the allocator already granted so.
     - none
   * - An express frame picked in the cycle in which the continuation is popped loses the cut.
     - serious
     - The express announcement is registered from the pick of the next cycle, so it is high in the cycle of the pick.
     - partition case ``continuation_race`` (a second express frame picked around the continuation's pop); it did not fail before the mend, since the interface gives no time at the pins by which a frame counts as ready
   * - An express frame whose gate closes for one cycle lets the continuation start, and the interface gave two outcomes.
     - serious
     - The announcement is held one cycle after a pick ends, so a one-cycle failure keeps the cut; the interface gives one outcome.
     - ``continuation_race``: a class-1 gate entry of 6 or 12 ns swept across the cut; it did not fail before the mend
   * - A continuation after a withdrawal can start with too few words read back, so a bank write that takes a read leaves a word missing.
     - serious
     - A continuation waits until five words of its frame are read back, which gives it the same three cycles of slack as a stored frame; the Start then comes up to 10 cycles after the withdrawal.
     - ``continuation_race``: a withdrawal under bank writes from two lanes; neither it nor a scratch checker of every word in ``withdrawn_express`` reached the cycle
   * - The minimum fragment size was not stated per fragment.
     - minor
     - Stated per fragment; the transmitter already counted it so.
     - the partition testbench's monitor checks the size of every non-final fragment in every case


Review of the line-rate mends
-----------------------------

The mends of five faults at the ports changed the ingress's decision timing and runt rule, the ingress queue's read-out priority, the egress's page release and follow-on offer, the credit that the allocator reads, the lookup arbiter and the transmit start lane of cut-through frames. A reviewer who had only the requirements, the specification and the interface worked cases through these changes before the layout. A full state search of the new lookup arbiter, with every port requesting at least 4 cycles apart, found no wait over three cycles and no starved port, and the stated FIFO, decision, loss and credit bounds were recomputed and hold. Three faults were found.

.. list-table::
   :header-rows: 1

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - An express frame that is queued while the preemptable frame of its stream that it interrupted was admitted can be read out before that frame ends, when further express frames hold it back, and then leaves first, while the interface said that it leaves after it.
     - minor
     - The interface leaves the order of such a pair free when either frame goes through the ingress queue.
     - none
   * - A run of frames shorter than 49 bytes of the queue head's kind keeps a lookup of that kind in flight at every cycle, and the queue requests its head only while none is, so the head waits for as long as the run lasts and later frames of its class overflow the queue.
     - minor
     - None in the RTL yet. The interface states that such a run can hold the head back. The mend would keep a waiting descriptor off the bus in the cycle of the queue's grant and drop the in-flight condition.
     - none
   * - A cut-through PTP event frame takes 108 bytes from either receive lane, but the correction counts cycles, 13 for a lane-0 receive and 14 for a lane-4 receive, so two frames with the same residence are corrected 6.4 ns apart.
     - minor
     - None in the RTL yet. The interface defines the correction in cycles and states that it can differ from the time between the Start characters by up to 3.2 ns either way.
     - ``ptp`` checks the correction in cycles

Protocol models
===============

Two Murphi models check the 802.3br fragment handling before and alongside the RTL. They are checked with rumur by ``make -C models model``, which compiles each model to a C verifier, runs it and fails on a broken property or a deadlock. The generated files go to ``build/models``.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - run time (4 threads)
   * - ``fragment_protocol.m``
     - 19,466,248
     - 29 s
   * - ``ingress_pipeline.m``
     - 1,711,371
     - 39 s

Fragment protocol
-----------------

``fragment_protocol.m`` runs the MAC merge transmitter against the receive reassembly as packets on one link. The transmitter sends three preemptable frames and two express frames. A preemptable frame is cut into up to six fragments of one or two chunks each, so the fragment count wraps, and express frames may go between any two fragments. The frame count starts at any value, so three frames cover every wrap of the modulo-4 count. The link holds up to three packets and can lose or corrupt two of them.

The data of a frame is a row of chunks. We model a perfect CRC by keeping a summary of what the receiver has appended (owner, chunk count, and whether the row is still the sent one), so an mCRC or FCS check passes exactly when the received bytes are the bytes the CRC was computed on. The receiver handles every packet kind in every state and stops with an error on anything else.

The model checks these properties:

- a frame delivered good equals the sent frame, and no frame with a lost or corrupted packet is delivered good,
- each kind is delivered in order, and no frame is delivered twice,
- every frame that the receiver opened is ended, and every undamaged frame is delivered good,
- the receiver never waits forever, because the timeout ends a frame whose remaining packets are gone.

The timeout fires only when no packet of the open frame is on the link or still to be sent. This stands for the configuration rule that ``REASM_TIMEOUT`` must be longer than the longest run of express traffic the link partner may put between two fragments, because express words do not restart the timer.

Left out: the byte level (lengths, minimum fragment sizes, the 60-byte rules), corrupted start delimiters (the SMD codes are at Hamming distance 4, so a corrupted one is taken as lost), lost Terminates (a packet is lost or garbled as a whole), and the transmitter's rules for when it may preempt.

Ingress pipeline
----------------

``ingress_pipeline.m`` steps the ingress one clock cycle per rule, with the receive register, delimiter decode with the 4-byte FCS hold-back, the alignment stage that joins fragments into frame words, and the CRC verdict one cycle later. The line is a legal 802.3br sender of two preemptable frames of up to three fragments and one express frame. It starts in lane 0 or lane 4 and puts the next Start in the word after Terminate whenever the 5-byte receive gap allows it. Fragments carry 8, 9, 12 or 15 data bytes and the express frame 8 or 12, which only brings ends and starts closer together than on the wire. These lengths make the holding register take every value from the second fragment on. A lookup answers one to three cycles after its request, in request order, and one packet may have a wrong CRC.

The context holds frame count, next fragment count, holding bytes, header state and an ownership tag. CRC, byte count, errored status and lookup result are per-kind registers updated in place. The model checks these properties:

- the holding bytes read at a continuation are the ones written at the previous fragment's end, belong to the same frame and match its byte count,
- a continuation is accepted exactly when it is in sequence, and it never sends a lookup request,
- every output word holds bytes of one frame, words of a kind come in order, and each frame ends once with its sent length and the right errored status,
- the lookup result of every frame is kept until its end,
- the pipeline drains and every frame is delivered.

Left out: the ingress FIFO and queue, the parser's fields, the reassembly timeout (no packet is lost here, which the first model covers), line faults other than a wrong CRC, and the ``last`` flag on the final data word, which the model shows as a separate end event.

Findings and decisions
----------------------

Each finding below is a counterexample that one of the four switches at the top of ``ingress_pipeline.m`` brings back. All of them show with the shortest gaps, so each is also a bench case for the ingress.

.. list-table::
   :header-rows: 1

   * - switch
     - counterexample
     - decision
   * - ``CONTEXT_AT_DECODE``
     - A continuation that starts in lane 0 in the word after the previous fragment's Terminate has its delimiter decoded in the same cycle in which the alignment stage writes the context back, so it reads the old next fragment count and is rejected.
     - The frame count and next fragment count are checked and written at delimiter decode (the next count is set when a continuation is accepted). Holding bytes and header state are written in the alignment stage at the fragment end and read there when the continuation's first bytes arrive, at least two cycles later. No bypass is needed.
   * - ``NO_OWNER_TAG``
     - A frame ends with its FCS and a first fragment starts in lane 0 right after it. The new frame has opened the context at decode before the verdict on the old frame's last fragment, which then closes the context and the new frame's continuation is discarded.
     - The context carries an ownership bit that every SMD-S toggles. The verdict stage closes the context only when the bit still matches the frame it judged, and a decode that opens the context wins over a close in the same cycle.
   * - ``MCRC_ENDS_FRAME``
     - A wrong mCRC is known one cycle after a back-to-back continuation has been accepted, so closing the context at the verdict lets the continuation's words follow a frame that has already ended.
     - A wrong mCRC sets the frame's errored status and leaves the frame open. It ends, errored, at its last fragment, at the next SMD-S, at an out-of-sequence continuation or at the timeout.
   * - ``LOOKUP_SAVED``
     - The lookup answer of a preemptable frame arrives in the cycle its fragment ends in the alignment stage, and the write-back copies the old value, so the answer is lost.
     - The lookup result is kept per kind and written in place, like the CRC and byte count. The kind of an answer follows from the request order.

The fragment protocol model settles the receive rules as follows. A continuation whose frame count or fragment count is out of sequence ends the open frame as errored and is itself discarded and counted. A first fragment that arrives while a frame is open ends the old frame as errored. A continuation with no open frame is discarded and counted. With these rules the model found no counterexample. It also shows that the fragment count only makes the error show earlier: with a perfect CRC, data safety holds even without the fragment count check, because the cumulative mCRC covers every byte of the frame so far.

Bench cases to add
------------------

- A lane-0 continuation in the word after the previous fragment's Terminate, once for each holding byte count.
- The same with the shortest express frame between the two fragments, in both start lanes.
- A frame ending with its FCS and a new SMD-S in lane 0 in the next word, followed by its continuation.
- A fragment with a wrong mCRC followed by a back-to-back continuation and the final fragment. The frame must end once, errored.
- A lookup answer that arrives in the cycle a fragment's last bytes are aligned.
- Lost last fragment followed by a continuation of the next frame (frame count differs), and a lost middle fragment (fragment count out of sequence), each ending the frame errored once.
- An open frame whose remaining fragments are lost, ended by ``REASM_TIMEOUT``.

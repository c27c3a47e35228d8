Testbench bring-up on the integrated RTL
========================================

The top-level testbench was first built against the integrated RTL of commit a40f6b9 with ``signoff run signoff/tsn_switch.toml --only lock,design,bench``. Every run failed in its first cycles, for two faults of the bench: it judged the transmit ports at 3 ns, before any clock edge had let the synchronized reset act, and its APB3 master sampled PREADY and PRDATA in a race with the design's registers, so every read returned the ``ID`` register::

    ERROR cycle 0 (3000): port 0 transmits 00/0000000000000000 while rst_n is low
    ERROR cycle 4502 (28810000): PCP_MAP of all sevens reads 534e31

The master now drives the setup phase 1 ns after a rising edge and samples on the falling edge before the completing edge, and the Idle check starts at the fourth ``clk`` edge with ``rst_n`` low (``reset_sync`` takes up to three). The ``overload`` run waited only 300 quiet cycles for port 2 to drain its queues, and now waits until the port has been silent for 1000 cycles.

Result at commit f3adef0, one whole bench run in 36 s:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - figure
   * - ``workload``
     - pass
     - ``FIGURE line_rate_gbps 10.000``
   * - ``latency``
     - pass
     - ``FIGURE express_latency_cycles 17``
   * - ``preemption``
     - fail, fault 1
     -
   * - ``errors``, ``egress_stress``, ``psfp``, ``overload``, ``ptp``, ``apb_irq``, ``resets``, ``random`` (seed 1)
     - pass
     -
   * - ``cqf_gates``
     - fail, faults 2 and 3
     -

The other passing runs also pass with seeds 2 to 4, except ``random``, which fails on fault 1 with seeds 2 and 3.

Design faults
-------------

1. ``preemption``, port 2, cycles 2216 to 2220. The express channel showed a descriptor for one cycle during the transmitter's minimum gap. The transmitter ended the preemptable fragment with its mCRC on it but did not pop it, the egress withdrew it, and the continuation followed the mCRC at once. The stored express frame could read the buffer only from cycle 2249, because the resumed preemptable frame's reads took the transmit read port. Cause: ``mm_tx_select`` preempts on a descriptor that can still be withdrawn, and ``eg`` gives preemptable reads no lower priority.
2. ``cqf_gates``, port 2, about cycle 25090. Six stored 680-byte frames leave 100 cycles apart instead of 88, so one frame fewer fits in a cyclic-queuing period and the swap drops it (``CQF_OVERRUNS`` rises by 2, against 1 expected). Cause: ``eg_prefetch`` fetches a stored frame only after the previous one and shows it only once its FIFO is full.
3. ``cqf_gates``, port 3, about cycle 93443. With a list of 128 short entries, gate 0's close time stays at 140 ns through a 5080 ns open window, so no frame of 200 to 500 bytes starts. The gate unit reads four entries ahead. The interface now states that limit, so this case is the bench's to adapt, and until then the run stays a listed miss.

Not run: the bench in the four-state simulator on the integrated RTL, gate-level runs, coverage and mutants.

Fixes of faults 1 and 2
-----------------------

``mm_tx_select`` now holds back the preemptable continuation after an mCRC until an express frame has started, and ``eg_prefetch`` takes the next stored frame into the channel FIFO once the current one has been read, so stored frames leave back to back. With these, ``preemption`` passes (23 and 9 preemptions) and the six 680-byte frames of ``cqf_gates`` leave 88 cycles apart. ``cqf_gates`` still fails, from about cycle 73443, on the gate list with many short entries (fault 3). Eleven of the twelve runs pass with seed 1; other seeds were not run after the fix. Left open: a preemptable frame that waits after its mCRC has no timeout if the egress withdraws the express frame and shows no other.

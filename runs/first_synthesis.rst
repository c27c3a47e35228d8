First synthesis and outline
===========================

Both levels were synthesized from the RTL of 23 December, with the slow corner's Liberty, the
technology LEF for wire estimates and the functional SDC. The partition was built alone with
``TRAFFIC_CLASSES`` at its default of 8, and the top with the four partitions as black boxes. The
partition's file list in ``designs/tsn_port.json`` did not yet name ``rtl/gate_offset.sv``,
``rtl/gate_phase.sv`` and ``rtl/gate.sv``, so they were added to the list for this run.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - cell area (um2)
     - with SRAMs (um2)
     - clock estimate
   * - ``tsn_port``
     - 85,923
     - 12,897
     - 1,326,010
     - 1,841,401
     - missed by 0.45 ns
   * - ``tsn_switch`` (own logic)
     - 20,828
     - 6,197
     - 443,577
     - 679,427
     - met, 0.05 ns spare

The partition is about three times the planned 28,000 cells. Its latest path in synthesis runs
from ``ptp_time[66]`` to ``u_gate.time_step``.

Outline
-------

``scripts/outline.py`` sizes the die from these areas for 63% starting utilization over the core,
counting the cells and SRAMs of every level.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - four partitions, cells and SRAMs
     - 7,365,604
   * - top, cells and SRAMs
     - 679,427
   * - all levels
     - 8,045,030
   * - core at 63%
     - 12,769,890

A 3:2 core of that area with 5 um margins gives a die of about 4387 x 2928 um (12.8 mm2). With
20 um side margins, 20 um channels, the 10 um gap at the south edge and a 338 um strip for the top,
each partition is 1072 x 2578 um and the die 4388 x 2926 um. These are the values in
``flow/tsn_port/setup.tcl`` and ``flow/tsn_switch/setup.tcl``. The die is well over the 7 mm2 goal,
which a smaller ``TRAFFIC_CLASSES`` has to bring down, and the outline is to be computed again
from the synthesis of the chosen value. The logic channel of a partition is then about 665 um
rather than 350.

Second synthesis with two traffic classes
-----------------------------------------

To find how much the class count moves the size, the partition was synthesized again with ``TRAFFIC_CLASSES`` at 2, the lowest accepted value, on the RTL of commit fb7a432 (a copy of ``rtl/tsn_port.sv`` with the default changed, under the build folder).

.. list-table::
   :header-rows: 1

   * - classes
     - cells
     - registers
     - cell area (um2)
     - clock estimate
   * - 8
     - 85,923
     - 12,897
     - 1,326,010
     - missed by 0.45 ns
   * - 2
     - 79,254
     - 12,316
     - 1,237,696
     - missed by 0.48 ns

Two classes take only 7.8% of the cells and 6.7% of the cell area off, not the third that the estimate expected, because most of the partition is class-independent: the egress buffer's six write contexts, the per-bank write queues and the two channel FIFOs, the ingress FIFO and queue, and the transmitter. No class count brings the outline near 7 mm2, so the rule of choosing the count nearest 28,000 cells within the outline cannot be met. Two classes is the value the rule points to, but it was not applied in this revision: the egress queue selection still gives width warnings at two classes in lint, and the testbench has not yet passed at any class count. The default therefore stays at 8, and the outline and the cell ceiling stay open in ``signoff/pending``.

Flat timing with the kit's via resistances (run F2)
===================================================

Flat timing reads the top and its four partitions as one netlist, each level with its own extracted
wires (``flow/flat_timing.tcl``, ``make flat`` for the frozen layouts and ``make eco-flat`` for the ECO
layouts). Run F1 is the flat timing as it stood until now, on the frozen layouts of runs P2 and T7i.
Run F2 is the same script after two corrections, on the same frozen layouts and, for the first time,
on the ECO layouts of ECO run 3 (commit c6455ac), timed on the updated kit.

Cause
-----

The ECO stage's own timer read setup about 0.6 ns worse than the sign-off on both ECO levels, and the
flat timing used the same timer settings. Two differences were found by comparing the partition's ECO
timing and parasitics with those of its sign-off.

First, the layout steps' hook for constraints turns on the layout tool's sign-off aim, a margin on data
paths that steers repairs. It is not part of the sign-off's timing, which uses the Liberty tables, the
extracted wires and the constraints' 5% derates alone. On the partition's ECO layout the first buffer
of the reset tree (``rebuffer16650``, a buf_8) reads 0.173 ns with the aim and 0.140 ns at the
sign-off, at the same load and input slew.

Second, the platform's wire settings write a tenth of the kit's via resistance into the database
(2 ohm for 20 on Via1 to Via4, 0.4 for 4.0 on TopVia1), and every extraction of the flow inherits
it. The sign-off sets the kit's values before it extracts. Over the partition's ECO layout the
sign-off's SPEF holds six times the total resistance of the flow's, with 5% less capacitance.

Fix
---

The flat timing now sets each cut layer's resistance from the kit's technology LEF before it extracts
(``flow/vias.tcl``; the log lists every layer, for example ``vias: Via1 2.0 ohm in the database, 20 in the kit``) and
leaves the layout tool's aim out, so it times the paths as the sign-off does. The ECO variant reads
the ECO netlists and layouts, the updated cell Liberty and the updated extraction rules, and its misses
are listed under keys that begin with ``eco_`` (``scripts/check_flat.py --key-prefix``, seen to fail on
``tests/cases/flat_hold`` where only the unprefixed key is listed).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (ns)
     - F1 frozen
     - F2 frozen
     - F2 ECO
   * - setup, slow corner
     - +0.051
     - +0.309
     - +0.010
   * - hold, slow corner
     - +0.305
     - +0.297
     - +0.286
   * - setup, fast corner
     - +1.171
     - +1.310
     - +1.259
   * - hold, fast corner
     - +0.085
     - +0.021
     - +0.009
   * - hold, shift mode, slow and fast
     - +0.079, +0.040
     - +0.297, +0.021
     - +0.287, +0.009
   * - PCS input setup and hold, slow
     - +0.099, +0.550
     - +0.309, +0.709
     - +0.192, +0.703
   * - PCS output setup and hold, fast
     - +1.172, +0.085
     - +1.325, +0.151
     - +1.259, +0.158
   * - register arrivals from their mean, slow
     - 0.271
     - 0.333
     - 0.346
   * - register arrivals from their mean, fast
     - 0.114
     - 0.171
     - 0.181

F2 meets setup and hold at both corners and in both modes on both databases. Setup at the slow corner
moves towards the sign-off's figures (the frozen top signs off at +0.227 ns, the ECO top at +0.029
ns), and hold at the fast corner loses up to 64 ps to the higher via resistance. The ECO's worst
setup path is the top's lookup request across the partition edge (``port_to_top`` +0.010 ns), and its
worst hold lies inside one level, not across a partition's edge (every edge keeps at least 0.126 ns).

The arrival window of 128 ps (2% of the period) fails at both corners now. The 312 lookup port
registers at the top are clocked about 0.3 ns late on purpose and give the largest offsets. Without
them, the frozen layouts reach 143 ps at the slow corner (the meter's entry registers) and 138 ps at
the fast corner (the PCS receive registers of port 2), and the ECO layouts 151 ps and 164 ps (PCS
registers of ports 2 and 3). The clock trees were balanced with the low via resistance, so the real
spread to the far partitions is larger than the layout steps saw. The ECO keeps the frozen clock tree,
so it cannot change these figures. All eight misses are listed in ``signoff/pending`` with their
figures. Read as the sign-off reads the same window (the larger of 2% and 300 ps), only the late lookup
registers at the slow corner miss it.

The top's ECO was made again after this run (ECO runs 4 and 5, ``runs/eco_run4.rst``). On ECO run 5
the same script gives setup +0.095 ns at the slow corner, hold +0.011 ns at the fast corner, and
arrivals within 345 ps (slow) and 180 ps (fast) of their mean, 149 ps and 164 ps without the late
lookup registers.

Not done
--------

The layout steps themselves (route reports, the partition's timing views, the ECO stage) still
extract with the low via resistance, so the partition's views that the top's sign-off reads hold
slightly optimistic internal delays. Flat timing covers the paths across the levels in their place.
The flow's wire settings are corrected only when the frozen design is next rebuilt, since they are
inputs of every layout stage.

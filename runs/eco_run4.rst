Top ECO runs 4 and 5: the top's whole ECO sign-off
===================================================

ECO run 3 (``runs/eco_run3.rst``) met the top's slack and electrical checks, but the top's ECO database
had never been through a whole sign-off. Three attempts each stopped on one check, and each cause was
mended before the next. The partition's ECO database did not change in any of them: its ``eco.def``
came out bit for bit the same in every rerun (sha256 ``b6390fbe...``), so its whole sign-off of ECO
run 3 (``SIGNOFF PASS``) still stands.

.. image:: eco_run4_tsn_switch.png

First attempt: the frozen clock tree
------------------------------------

::

    FAIL  frozen       4 of 5 items passed, 715 s
            fail clock_tree: 102 changes: rebuffer101 (added), rebuffer103 (added), rebuffer104 (added), ...

The meter SRAM's BIST inputs are held low by one tie cell through a chain of 107 buffers, and the
check traces that chain as a clock tree, because it ends on the macro's ``A_BIST_CLK`` pin. 74 of the
buffers are ``buf_1``, which the update withdraws, and the ECO swaps each in place. The start layout
is read with the updated Liberty, which has no ``buf_1``, so the check traces it only as far as the
first ``buf_1`` seen from the pin, and all 100 cells above it read as added. One buffer beside the
chain and the stream identification SRAM, whose BIST clock pin got a new tie cell, read as changed for
the same reasons. No clock runs on these nets. The 102 names stand under ``[frozen] except`` in
``signoff/tsn_switch_eco.toml`` with that reason, and ``--only frozen`` then passed (``frozen.except
allows 102 changes``). A first list of the 104 swapped buffers of the whole network was refused,
since 30 of them were not in the failure (``30 frozen.except names that match no change``).

Second attempt: shorts at the partitions' edges
-----------------------------------------------

::

    FAIL  routing      5 of 13 items passed, 1833 s
            fail rules/Short/Metal3: 733 in .../routing/violations.txt: _00081_ and inst:u_port1 at 1787.520 2539.320 um, ...
            fail rules/Short/Metal4: 433 ...
            fail rules/Short/Metal5: 389 ...

Shorts and spacing faults on Metal2 to Metal5, 2,012 in all, lay between top nets and the partitions,
within 3 um of the partitions' north edge (and a few at the south edge). The partition's abstract keeps
the real shapes within 5 um of its edge, and the partition's ECO rerouted nets in that band: 1,399
shapes of its ECO abstract are not in the frozen one (1,122 at the north edge, 257 at the south). The
top's ECO read the ECO abstract into its session, but the top's database already held the frozen
abstract under the same name, and the layout tool kept that one. The top's router therefore saw the
frozen edge shapes and kept its frozen wires where the partition now has wires. Its own check found
nothing, while the same check on ``eco.def`` read with the ECO abstract found 1,058 faults.

ECO run 4 (commit 38a19f0) puts every shape of the ECO abstract that the frozen one lacks into the top
as an obstruction at each of the four partitions (5,596 in all), asks the router's check which top
nets break a rule against them (466), and routes those again with the other touched nets. The
obstructions are taken out again before the layout is saved. The check on ``eco.def`` read with the ECO
abstract then found no fault, and the sign-off's routing check passed.

Third attempt: one path 8 ps short
----------------------------------

::

    FAIL  slack        41 of 42 items passed, 475 s
            fail setup/func/slow_1p08V_125C: -0.007684 ns (at least 0), u_xbar.u_alloc.response_action[0]$_DFFE_PP_/Q
            to u_port0/sid_rsp_action[0]; 1 of 16392 endpoints miss, by 0.007684 ns in all

The lookup response to port 0 runs from the allocator at the centre of the strip to the west
partition, and the rerouted edge nets made it longer. The ECO's repairs time the paths with the layout
tool's own margin, which read the top about 0.6 ns slower than the sign-off (``runs/flat_timing.rst``),
so they never singled this path out. ECO run 5 (commit 089f6b7) adds a last setup repair at the top
(``tools/hooks/eco/tsn_switch_final.tcl``) that reads the paths as the sign-off does, without that
margin and with the kit's via resistances, and repairs the failing paths alone to a margin of 0.03 ns
with the clock tree locked. The first try of it, with every unchanged cell locked, could change
nothing (``Resized 0``); with the clock tree alone locked it resized one inverter on the path, and the
repair moved 8 tie cells of the filter SRAM closer to their pins.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO run 3
     - ECO run 4
     - ECO run 5
   * - standard cells changed (limit 30%)
     - 25.66%
     - 25.61%
     - 25.63%
   * - hold buffers (limit 2% of cell area)
     - 1.81%
     - 1.80%
     - 1.80%
   * - router violations, own check
     - 0
     - 0
     - 0
   * - faults of ``eco.def`` against the ECO abstract (router's check)
     - 1,058
     - 0
     - 0
   * - setup, slow corner, read as the sign-off does (ns)
     - not read
     - -0.021
     - +0.073
   * - flat setup at the slow corner, flat hold at the fast corner (ns)
     - +0.010, +0.009
     - +0.001, +0.011
     - +0.095, +0.011
   * - sign-off setup, slow corner (ns)
     - +0.029
     - -0.008
     - +0.088
   * - sign-off hold, fast corner (ns)
     - +0.005
     - passed
     - +0.006

The stage's own report, which times with the layout tool's margin, reads run 5 at -1.019 ns of setup
and -0.011 ns of hold at the fast corner, since the saved database now carries the kit's via
resistances. The same database and wires timed without that margin read +0.073 ns and +0.011 ns. The
sign-off decides.

Fourth attempt: ECO run 5
-------------------------

The whole sign-off of ECO run 5 ran from a checkout of commit 089f6b7 (``signoff run
signoff/tsn_switch_eco.toml --record -j 10``). 26 checks finished and passed, among them::

    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed, 384 s
    PASS  frozen       6 of 6 items passed, 623 s
            note: clock_tree: frozen.except allows 102 changes
    PASS  gatesim      24 of 24 items passed, 864 s
    PASS  routing      6 of 6 items passed, 1322 s
    PASS  ir           2 of 2 items passed, 1351 s

Setup is +0.088 ns at the slow corner and +1.285 ns at the fast one, hold +0.006 ns at the fast corner
and +0.285 ns at the slow one (from the run's path reports). DRC, LVS and the mutant check had not
finished after two and a half hours. Other runs shared the machine (the CI trial and the hand-off
views), its 47 GB ran out, and the kernel killed a 9.8 GB Python process at the time the mutant check
stopped writing and a 19.7 GB DRC process; three DRC decks of 5 to 22 GB each were still running. The
run was stopped and is not a sign-off. It must run again alone, and stays listed (``eco_tsn_switch``).

Fifth attempt: ECO run 5 alone
------------------------------

The run was repeated on the same layouts with nothing else on the machine, from a checkout of commit
2b7f43d (``signoff run signoff/tsn_switch_eco.toml --record -j 8``). 27 checks passed, the mutant check
among them (27 of 30 mutants caught in the whole draw and 18 of 20 in control logic, with the five
survivors of the runs on commit 79ac1e3), as did power and IR on ideal supplies. Two checks did not::

    ERROR lvs          12 of 13 items passed, 1928 s
            error inside/tsn_port: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

The partition's ECO GDS had been written again after the partition's ECO sign-off, once
``scripts/def2gds.py`` made its LEF paths absolute. It holds the same instances and shapes, but the
file differs (sha256 ``ecdf94ef...`` against the ``aef52769...`` that the partition's run judged), so
the top's LVS finds no run that signs off the macro it reads. ``make signoff`` runs the partition's
ECO sign-off on the current GDS ahead of the top's, which mends this.

DRC did not finish either. The kernel's out-of-memory killer stopped two of the rule decks, 16 and 24
minutes after they started, with this run alone on the machine. Memory use peaked at 46.8 GB of the
machine's 47 GB while four decks of 5 to 16 GB, the LVS extraction and the mutant check ran side by
side. The GDS that the ECO's DRC reads is 390 MB, against 254 MB for the frozen top's, so the same
decks need more memory here than in the frozen run that passed. The run was stopped once the killed
decks were seen, and wrote no ``runs/signoff.csv`` rows. A 24 GB swap file now stands beside the
memory (``README.md``), and ``make signoff`` runs each level on 8 cores, one level at a time.

Rebuild from a clean clone
--------------------------

A clean clone of commit bc4e200 with an empty build folder rebuilt both frozen levels with ``make -j2
route`` in 27 minutes, and their ``route.def`` and ``route.v``, the partition's LEF abstract and slow
timing view came out bit for bit the same as those of runs P2 and T7i, which the frozen sign-offs
judged. ``make -j2 eco`` then took 13 minutes and gave the same ``eco.def`` at both levels as ECO
run 3. ECO run 5 was built in that clone.

The router's check of the top's routes against the partitions' edges then moved into a hook
(``tools/hooks/eco/edges.tcl``, commit b9b3ab5), since it uses an option of the layout tool's own.
``make eco-tsn_port eco-tsn_switch`` at that commit, in the same clone, gave the same ``eco.def`` at
both levels as ECO runs 3 (partition) and 5 (top).

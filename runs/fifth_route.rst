Fifth route: hold padding at the top
====================================

Run T6 (``runs/fourth_route.rst``) left three items open at the top: 2,836 hold buffers (2.32% of the
top's cell area, against 2%), the flow's routed setup of -0.073 ns and the flat setup of -0.218 ns, both
on the lookup response from the allocator to port 0. These runs start from the layout of run T6 with
the partition of run P2, whose whole sign-off passed (``runs/signoff_runs.rst``).

Where the hold buffers were
---------------------------

Each hold buffer chain of run T6 was traced in the routed netlist from its first buffer back to the
driver and forward to the first cell that is not a hold buffer:

.. list-table::
   :header-rows: 1

   * - start of the chain
     - end
     - buffers
   * - displacement rows of the lookup (``u_psfp.u_lookup.g_row[*].row_value``)
     - the late lookup port registers (``held_index``) and the table staging register
     - 1,309
   * - PCS receive die ports
     - partition receive pins
     - 473
   * - meter entries (``u_psfp.u_meter.g_entry[*]``)
     - the next meter flop's scan input
     - 492
   * - other registers and repair buffers
     - various
     - 562

The routed top was then timed at the fast corner in a session of its own, with every hold buffer
taken out and the wires estimated from the placement. Three ends missed hold, by 0.01 ns each
(``held_key`` scan inputs of the lookup), and about twenty more had less than 0.05 ns. The unbuffered
displacement rows reached ``held_index`` with 0.107 ns to spare. Hold repair of the layout tool pads
ends that meet the margin narrowly, more so under registers that are clocked late on purpose, and its
log at the routing stage of run T6 says so::

    [INFO RSZ-9495] 578 endpoints meet hold too narrowly for coupling and variation. They are padded for
    up to 0.6 % of the area (3 % under skew on purpose); ...
    [INFO RSZ-0032] Inserted 1624 hold buffers.

The fix keeps a hold margin at the tree for the ends that miss it and pads none that meet it
(``tools/hooks/tsn_switch/hold.tcl``, ``flow/tsn_switch/setup.tcl``), and the routing stage mends only
ends that miss (margin -0.001 ns). The hook lies in a folder of the top's name, which only the top's
stamps read, so the partition's stages stay as they were.

Runs T7a to T7e
---------------

Runs T7a and T7b differ only in the margin at the tree; T7d and T7e also moved the allocator's response
registers toward their partition pins, to share the crossing of the strip between two cycles. None
changed the placement before the tree.

.. list-table::
   :header-rows: 1

   * - figure
     - T6
     - T7a (0.05)
     - T7b (0.08)
     - T7d (0.08, moved)
   * - hold buffers, share of the top's cell area
     - 2,836, 2.32%
     - 752, 0.63%
     - 1,453, 1.17%
     - not counted
   * - setup, slow corner
     - -0.073 ns
     - -0.153 ns
     - +0.164 ns
     - +0.007 ns
   * - hold, fast corner
     - +0.053 ns
     - +0.046 ns
     - +0.075 ns
     - +0.032 ns
   * - global overflow, router violations
     - 0, 0
     - 0, 0
     - 2, 0
     - 23, 17

Setup at the slow corner varies by about 0.3 ns between T7a and T7b on the same placement, through the
setup repair at the routing stage, which no longer works around padded paths. T7a missed on the lookup
response to port 1 (``sid_rsp_max_sdu[8]``, -0.15 ns). T7b met it, and its flat timing met setup too
(below). The moved registers of T7d met setup with less margin and crowded the strip: the router left
17 Metal4 spacing faults at the time pins of ports 0 and 1, on the densest pin rows of the abstract.
Run T7e routed the wires of the nets named in the report again, in two rounds, and cut the faults only
to 15 and then 14, so the move was dropped. T7b went on to the whole sign-off below.

Flat timing of T7b (``make flat``)::

    ok   flat slow func: worst setup slack 0.051 ns, TNS 0.000 ns
    ok   flat slow func: worst hold slack 0.262 ns, TNS 0.000 ns
         flat slow func: 7542 register arrivals within 271 ps of their mean 2.939 ns, limit 128 ps
    ok   flat fast func: worst setup slack 1.171 ns, TNS 0.000 ns
    ok   flat fast func: worst hold slack 0.075 ns, TNS 0.000 ns
    ok   flat fast func: 7542 register arrivals within 114 ps of their mean 1.269 ns, limit 128 ps
    ok   flat slow shift: worst hold slack 0.078 ns, TNS 0.000 ns
    ok   flat fast shift: worst hold slack 0.040 ns, TNS 0.000 ns

The register arrivals still spread to 271 ps at the slow corner, through the lookup's port registers
that are clocked 0.3 ns late on purpose; that item stays listed.

Whole sign-off of T7b, and runs T7g to T7i
------------------------------------------

The top's whole sign-off on T7b (commit a1917e0, ``signoff run signoff/tsn_switch.toml --record``)
passed 25 checks, LVS, equivalence, the bench, coverage, mutants, grid and IR among them, and failed on
two::

    FAIL  electrical   13 of 19 items passed, 531 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst u_psfp.u_tables.u_sid_ram.u_macro/A_DIN[41]
                 0.8356 ns (at most 0.5952), u_psfp.u_tables.u_sid_ram.u_macro/A_DIN[59] 0.7658 ns (at most 0.5952)
    FAIL  slack        40 of 42 items passed, 536 s
            fail hold/func/fast_1p32V_m40C: -0.001465 ns (at least 0), u_psfp.u_meter.g_entry[3].entry_time[19]$_DFF_P_/Q
                 to u_psfp.u_decide.stage3_key[15]$_DFF_P_/SCD; 1 of 16381 endpoints miss

It was stopped during DRC, once the fix below was ready, so its verdict was not written. The SRAM
input was driven by an ``inv_16`` that setup repair had put 780 um from the pin; the router's timer read
0.30 ns of slew there. The scan link read +0.090 ns of hold in the router's timer; at the sign-off the
capturing register's clock arrived 0.21 ns later than there, through a branch six buffers deep, and the
launching register's 0.11 ns later.

The top's routing stage now ends with a last repair on the routed layout (``flow/tsn_switch/route.tcl``):
every SRAM input whose driver stands more than 100 um away gets a ``buf_4`` beside its pin (194 inputs),
and hold is mended once more, ends that meet the margin left alone. Only the new cells are legalized,
and the nets that they touch are routed again.

.. list-table::
   :header-rows: 1

   * - figure
     - T7g (buffers, hold scaled by 0.88 and 1.12 on nets)
     - T7h (hold margin 0.11 ns)
     - T7i (hold margin 0.10 ns)
   * - hold buffers added after routing
     - 0
     - 1,244
     - 823
   * - hold buffers, share of the cell area
     - 1.17%
     - 2.12%
     - 1.79%
   * - router's timing: setup slow, hold fast
     - +0.143 ns, +0.074 ns
     - not kept
     - +0.100 ns, +0.100 ns
   * - sign-off ``--only slack,electrical``
     - electrical passes; hold -0.0015 ns on the same scan link
     - not run
     - both pass: setup +0.227 ns, hold +0.033 ns

Scaling the net delays as the sign-off scales the capacitance found no end to mend, since the gap on
that link lies in the clock buffers' delays on the long branch, so T7h and T7i used a plain margin.
T7i is the layout that was kept (commit 904cd7f); its routed DEF is the same as that of the run in the
second checkout. Its flat timing (``make flat``) meets setup at the slow corner by 0.051 ns and hold at
the fast corner by 0.085 ns, and the register arrivals spread as in T7b (271 ps slow, 114 ps fast). The
top's whole sign-off on it gave ``SIGNOFF OPEN`` with the die goal alone open (``runs/signoff_runs.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - run T6
     - run T7i
   * - hold buffers, share of the top's cell area
     - 2,836, 2.32%
     - 2,276, 1.79%
   * - router's timing, setup slow and hold fast
     - -0.073 ns, +0.053 ns
     - +0.100 ns, +0.100 ns
   * - flat timing, setup slow and hold fast
     - -0.218 ns, +0.053 ns
     - +0.051 ns, +0.085 ns
   * - sign-off, setup and hold
     - +0.399 ns, +0.032 ns (``--only``)
     - +0.227 ns, +0.033 ns (whole run)
   * - global overflow, router violations
     - 0, 0
     - 2, 0

.. image:: fifth_route_tsn_switch.png

The picture is run T7i after detailed routing.

ECO run 2 on the partition of run P2, and trials
------------------------------------------------

``make eco-tsn_port eco-views`` on run P2 with the committed flow (``doc/eco.rst``) swapped 15,416
``inv_1`` and 9,643 ``buf_1``, changed 26.34% of the standard cells and routed clean, but left setup
at -0.808 ns (TNS -54.3 ns) at the slow corner, one corner a session. The worst path, from the lookup
response pin into the ingress's length register::

                  frozen    ECO
    input delay    2.000   2.000   (from the mean clock arrival)
    logic          3.014   4.156   18 levels; remap48716 (xnor2_1): 9 fF 0.160 ns -> 29 fF 0.536 ns
    slack         +0.420  -0.736

The trials below changed ``flow/eco.tcl`` and hooks of its own in a second checkout; none is committed.
E2 and E3 were stopped after their first repair, the others ran to the end.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup, slow corner
     - cells changed
   * - E2
     - setup repair pays more area per period, closes ends within reach, keeps logic
     - -0.751 ns after the repair on global routes (stopped there)
     - not counted
   * - E3
     - unchanged cells unlocked for the repairs
     - -0.746 ns after the repair on global routes, whose sizing round was taken back (stopped there)
     - 223 cells moved
   * - E4
     - as E3, with port delays not grown with the miss
     - -0.818 ns
     - not counted
   * - probe
     - the ECO layout at the slow corner alone, extracted, every cell free, one ``repair_timing``
     - -0.005 ns before routing (675 cells sized, 499 buffers)
     - not routed
   * - E6
     - layout step at the slow corner alone
     - -0.736 ns
     - not counted
   * - E7
     - as E6, setup repair sizing unchanged cells in place
     - -0.549 ns
     - not counted
   * - E8
     - as E7, the routed repair with cells free
     - -0.461 ns (TNS -50.2 ns), hold +0.028 ns at the fast corner
     - 28,942 (29.05%)

The repair closes the partition at the slow corner when it sees that corner alone and may size the
unchanged cells, but routing its changes took back about 0.45 ns, and by then the ECO had spent nearly
all of its 30% of changed cells. The swap itself costs most: every ``inv_1`` becomes an ``inv_2`` with
twice the input capacitance. Not tried: a replacement that keeps the load (an ``inv_2`` only where the
driver has slack, else the driver sized down), and a setup repair after routing on extracted wires
with its own budget of cells.

The top went through the ECO on run T7i afterwards, with the committed flow and the partition's ECO
views of this run (``make eco-tsn_switch``): 4,095 ``inv_1`` and 7,987 ``buf_1`` swapped, 27.49% of its
standard cells changed (``eco_check.py`` passes), routed clean, hold +0.074 ns at the fast corner, and
setup -1.431 ns at the slow corner on 866 endpoints, the worst on the lookup responses into port 0,
whose required times come from the partition's ECO view and carry its own miss. Neither ECO sign-off
ran.

Whole-block routing in the ECO, trial t12 and run c26
=====================================================

Trial ``t11`` had shown that one routing step which routes every wide-rule
net afresh along its guides leaves no net open (record *Open wide-rule nets
in the ECO's routing, trials t8 to t10 and run c25*). This record takes that
ECO through its rounds (trial ``t12``), then routes the whole block afresh in
each round, and gives run ``c26``, the ``make signoff`` of that flow from a
clean checkout with an empty build folder.

Trial t12: wide-rule nets routed afresh (d302b94)
-------------------------------------------------

``make eco`` of d302b94 in the build folder of run ``c19`` (a clean checkout
of 3658141; the flow up to routing has not changed since) on its routed
database, with six routing threads. Besides 06be2c4's routing, d302b94 sizes
each clock delay buffer of the shift round by its estimated slew and allows a
fourth repair round. Each round's detailed routing ended with 0 violations
and no open net (no retry ran). The ECO's measurements at each round's
input:

.. list-table::
   :header-rows: 1

   * - round input
     - setup, func slow (ns)
     - TNS (ns)
     - hold, worst (ns)
     - tree pins over 150 ps, slow
     - clk_core arrival, shift slow (ns)
   * - 1 (routed)
     - -0.374
     - -1.29
     - +0.012 (shift, fast)
     - 2
     - 1.694 to 2.239
   * - 2
     - -0.067
     - -0.15
     - -0.050 (shift, fast)
     - 4
     - 1.686 to 2.219
   * - 3
     - -0.206
     - -0.61
     - -0.034 (shift, fast)
     - 5
     - 1.683 to 2.236
   * - 4
     - -0.219
     - -0.74
     - -0.082 (shift, fast)
     - 6
     - 1.684 to 2.257

The pins over 150 ps after the first routing were inputs of clk_core's
spine, the ``buf_16`` chain from the entry buffer to the column groups
(``clock_tree_2672/A``, ``clock_tree_2946/A``, ``clock_tree_3192/A``). Each
round split the ``buf_16`` that drove them beside itself, which added a pin
to the net above it, and the next routing put that net over in turn: round 3
found ``clock_split_1/A`` and the ring mux's shift input over, round 4
``clock_tree_2945/A``, driven by a ``buf_16`` with that one load, which no
split can mend. The worst setup path of round 3's input launched 0.72 ns
after its clock gate's capture edge (2.126 against 1.406 ns). In the flow's own routing the spine met the
limit (the two pins over at round 1's input were of one ``buf_2`` net, which
round 1 sized up). The wide-rule nets, routed afresh among the other nets'
kept wires in the ECO, took longer and more resistive paths than when the
flow routed all nets together, so the rounds drifted apart instead of
closing. The trial was stopped in round 4's repairs.

The whole block routed afresh in each round (d9cfa9a)
-----------------------------------------------------

Commit d9cfa9a removes the wire of every signal and clock net in each ECO
routing step, after the incremental global route of the nets that the
round's repairs touched, and keeps every net's guides, so that the detailed
router routes the whole block as the flow's routing does. The open-net
retry of cb8a3b2 would now repeat the same step at a fixed thread count, so
it is off by default (``ECO_ROUTE_RETRIES`` = 0).

Run c26
-------

Run ``c26`` is one ``make signoff`` of a fresh clone of d302b94 with an
empty build folder, placement on four threads and routing on eight. While
the flow wrote its final report, before the ECO began, the checkout moved
to d9cfa9a, whose changes since d302b94 are in the ECO's routing step, the
ECO's variables and documents; make rebuilt no stage for it, so the ECO, the
sign-off and the project's scripts ran at d9cfa9a. The flow up to routing
is the one of 3658141, and the ECO's first measurement equals that of run
``c19`` and trial ``t12`` in every figure. The whole ``make signoff`` took
186 minutes: global routing 18 (one tree net lost its wide rule,
``clock_tree_net_3487``, and no overflow remained), detailed routing 38 with
0 violations, and each ECO routing step about 30.

.. list-table::
   :header-rows: 1

   * - round input
     - setup, func slow (ns)
     - TNS (ns)
     - hold, worst (ns)
     - tree pins over 150 ps, slow
   * - 1 (routed)
     - -0.374
     - -1.29
     - +0.012 (shift, fast)
     - 2
   * - 2
     - -0.008
     - -0.02
     - +0.015 (shift, fast)
     - 0
   * - 3 (final)
     - +0.181
     - 0
     - +0.026 (shift, fast)
     - 0

Round 1 removed 307 chained buffers, buffered 25 weak drivers, sized the
``buf_2`` of the two pins over (``clock_tree_1120``) to ``buf_4``, took a new
global route for 491 nets and routed 68,342 more afresh; its detailed router
ended with 0 violations after one antenna repair. Round 2 removed 17 chained
buffers and buffered 5 weak drivers, routed 70 nets from a new global route
and 68,772 afresh, and ended with 0 violations. In shift at the slow corner
clk_core's sinks spread 0.545 ns at round 1's input and 0.557 ns at round
2's, within the ECO's 0.56 ns, so no clock delay buffer was added. Round 3's
input met every measured session, and the ECO ended there.

Sign-off
--------

``signoff run`` inside ``make signoff``::

   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 1848, recorded as 1864 (within 0.02)
   SIGNOFF FAIL spr_slice (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The same database was signed off again with ``--record`` (``-j 6``, from a
clone of d9cfa9a whose flow folder is ``c26``'s). It wrote runs/signoff.csv
in 19 minutes::

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS spr_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A third run on the same database, from a clone of 7b267c5 (d9cfa9a with
that file), compared the figures with it (``-j 6``, 18 minutes)::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's scripts in the same ``make signoff`` all passed: the floorplan
check (28 of 28; 58.0% utilization, worst 50 um region 0.54, 0.65 after
growth), the clock report, slack per domain pair (every pair timed, none
negative, record *Slack by clock domain pair, run c26*), scan shift (11,055
flops on 8 chains, no mismatch), the reset check, the hand-off views and
their cross-check, and power over the whole workload (38.68 mW). The clock
report::

   clock tree pins 22529, worst slew 0.143 ns at u_fetch.g_color[2].u_lane.waiting_count[1]$_SDFF_PP0_/CLK
   clock tree pins over 0.150 ns of slew: 0
   clock_report: 0 over limit

At the slow corner clk_core reaches its sinks in 1.730 to 2.236 ns in func
(0.506 ns of skew) and in 1.678 to 2.236 ns in shift (0.558 ns, the ring
registers through the ring mux included); at the fast corner the latest is
1.030 ns and the worst tree pin reads 0.085 ns (``clock_tree_2672/A``).
clk_half and clk_quarter spread 0.468 and 0.469 ns against clk_core.

Run c27: the ECO and sign-off again
-----------------------------------

Run ``c27`` is ``make signoff`` of 6cdb3c8, which adds the recorded figures
and documents to d9cfa9a, in ``c26``'s checkout and build folder: make
rebuilt no stage up to routing (only the flow variant's GDS merge ran
again), and the ECO, sign-off and project scripts ran again from ``c26``'s
routed database. Every ECO figure repeated ``c26``'s, and the ECO's routed
databases of both rounds, the final database, its DEF and its netlist are
byte for byte the same as ``c26``'s; the final GDS differs only in the date
fields of its library and structure headers. Sign-off inside that ``make
signoff``::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project script passed again with the same figures (clock report 0
pins over, every domain pair timed with none negative, scan shift, reset
check, hand-off views and their cross-check, power over the whole workload
38.68 mW), and the whole ``make signoff`` ended without an error after
105 minutes.

Figures against run c17
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``c17``
     - ``c26``
   * - setup before the ECO, func slow (ns)
     - -0.686
     - -0.374
   * - setup after the ECO (ns)
     - +0.097
     - +0.181
   * - hold, worst (ns)
     - +0.017 (shift, fast)
     - +0.026 (shift, fast)
   * - clk_core insertion delay, slow, latest (ns)
     - 2.236
     - 2.236
   * - clk_core skew, slow (ns)
     - 0.517
     - 0.506 (func), 0.558 (shift)
   * - divided clocks against clk_core, slow (ns)
     - 0.481, 0.425
     - 0.468, 0.469
   * - tree pins over 150 ps
     - 14 at slow (worst 0.203 ns)
     - none (worst 0.143 ns slow, 0.085 ns fast)
   * - clock pin slew at typical (ps)
     - 82.12
     - 88.59
   * - power over the lines, typical (mW)
     - 83.53
     - 83.63
   * - power over the whole workload (mW)
     - 38.63
     - 38.68
   * - standard cells placed
     - 68,942
     - 69,000
   * - cell area (um2)
     - 1,403,284
     - 1,404,311
   * - cells at synthesis
     - 53,115
     - 53,115
   * - IR drop
     - 0.092%
     - 0.084%
   * - wire length (um)
     - 9,094,843
     - 9,090,380

``c26``'s tree is the one that the tree build has made since the split of
long ``buf_16`` nets (runs ``c18`` to ``c21``), on the placement of ``c19``.

What was not run
----------------

Trial ``t12`` was stopped in round 4's repairs and has no sign-off. No run
took d9cfa9a's ECO from a database other than ``c26``'s routed one, and no
rebuild at another thread count was made.

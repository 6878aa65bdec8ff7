Clean rebuild and sign-off, run rc1
===================================

Run ``rc1`` is the final database. A fresh clone of commit 2d53bd5, with an
empty build folder, ran ``make gds`` in 67 min 27 s (placement on four
threads, routing and the later stages on eight). The clone was then brought to
17ca707, which changes only the ECO (``flow/flow.mk``,
``flow/scripts/eco.tcl``), the hand-off SDC writer and ``signoff/pending``.
None of these is an input of the stages already built, and ``make signoff``
found them up to date. It then ran the ECO, the whole sign-off and the
project's scripts in 81 min 48 s. The flow variant is ``base`` and its ECO
variant ``base_eco``.

The rebuild reproduces run ``g3`` exactly, which was built stage by stage from
the same flow and RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - ``g3``
     - ``rc1``
   * - HPWL after global placement
     - 6,091,885 um
     - 6,091,885 um
   * - HPWL after detailed placement
     - 7,534,036 um
     - 7,534,036 um
   * - routed wire, vias
     - 8,915,700 um, 620,053
     - 8,915,700 um, 620,053
   * - first ECO measurement, func setup at slow
     - -0.8751 ns, TNS -16.108 ns
     - -0.8751 ns, TNS -16.108 ns

Two new ECO steps
-----------------

After one ECO round ``g3`` still missed setup by 0.315 ns on the fetch lanes'
miss flags. The repair session sizes cells only, and every failing path ran
through a gate with no stronger size in the kit driving a long wire::

     1   92.3012    1.8389    1.5580    9.7829 ^ _79250_/Y (sg13g2_a221oi_1)
     1   72.3797    1.3137    1.2201    9.8653 v _72871_/Y (sg13g2_nand4_1)

Its repair log reads -0.343 ns of setup up to iteration 175 and +0.037 ns
from iteration 179 on, after three more cells were sized. The extraction of
the routed result gave -0.315 ns, within 28 ps of the earlier figure. What
moved the session's figure in those last iterations was not traced further.

The func repair at the slow corner now lists such drivers before it repairs.
These are gates without a stronger size, with an output slew over 0.5 ns, on
a path within 0.3 ns of its limit. Each gets a buf_4 beside it that takes all
its loads.

The second step serves the clock skew in shift. There clk_core reaches the
ring registers through the ring mux, and on ``g3`` the latest of them
(2.276 ns) stood 0.619 ns after the earliest memory read register (1.657 ns).
The shift repair at the slow corner now measures every register's clock
arrival. Where a register's early arrival lies more than 0.56 ns below the
latest late arrival, it moves behind one more buffer placed among the early
registers of its leaf net, buf_2 for up to four registers and buf_4 above. The
memories keep their clocks, since their read paths bind.

Both steps were first tried as one more round on ``g3_eco``, the second with
buf_2 only:

.. list-table::
   :header-rows: 1

   * - variant
     - steps
     - func setup at slow (ns)
     - worst hold (ns)
     - shift clk_core skew at slow (ns)
   * - ``g3_eco``
     - one round
     - -0.315
     - +0.036
     - 0.619
   * - ``g3_eco2``
     - weak drivers (85 buffers)
     - -0.004
     - +0.039
     - not measured
   * - ``g3_eco3``
     - weak drivers and clock delays (79 buffers)
     - -0.033
     - +0.034
     - 0.595

ECO rounds of rc1
-----------------

.. list-table::
   :header-rows: 1

   * - round
     - input setup, func slow (ns)
     - input TNS (ns)
     - input worst hold (ns)
     - slew misses
     - repairs
     - nets routed again
   * - 1
     - -0.8751
     - -16.108
     - -0.1047 (shift fast)
     - 133
     - 28 buffer chains removed, 131 weak drivers buffered, 117 clock delays
     - 1,144
   * - 2
     - -0.1715
     - -0.921
     - +0.0386 (shift fast)
     - 0
     - 27 weak drivers buffered, 20 clock delays
     - 533 and every wide-rule net
   * - 3
     - +0.0680
     - 0
     - +0.0395 (shift fast)
     - 0
     - input meets, loop ends
     -

Both routing steps ended with no DRC violation. The ECO took 51 min.

Sign-off
--------

The sign-off run inside ``make signoff`` ended in SIGNOFF FAIL on two items
that were true of ``g3`` only. ``slack`` failed because signoff/pending still
listed the setup miss::

    FAIL  slack        39 of 40 items passed, 176 s
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row

``record`` failed because runs/signoff.csv still held the figures of ``g3``
(setup -0.31533 ns against +0.068025). Every timing, electrical, physical and
logic check passed, and only the mutant score stayed open. The stale rows
were removed in 181274f, and the whole sign-off ran again on the same
database with ``--record``
(``signoff run signoff/spr_slice.toml -j 8 -D layout=base_eco --record``),
which wrote runs/signoff.csv and gave::

    SIGNOFF OPEN spr_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - ``g3`` after one ECO round
     - ``rc1``
   * - setup, func, slow
     - -0.315 ns
     - +0.068 ns
   * - hold, worst of both modes and corners
     - +0.036 ns
     - +0.040 ns (shift, fast)
   * - clock pin slew at typical
     - met
     - 75.0 ps
   * - IR drop, VDD and VSS
     - 0.152%, 0.081%
     - 0.151%, 0.081%
   * - power on the workload at typical
     - 54.3 mW
     - 54.7 mW
   * - DRC, LVS
     - pass
     - pass, 236,972 instances compared
   * - mutants
     - 25 of 30
     - 25 of 30

The project's scripts
---------------------

.. list-table::
   :header-rows: 1

   * - script
     - ``rc1``
   * - floorplan check
     - 28 passed, worst bin 0.54 (0.65 after growth)
   * - clock report
     - 0 over. clk_core 1.703 to 2.236 ns in func at slow (0.533 ns), 0.574 ns in shift at slow, 0.803 to 1.036 ns at fast
   * - slack per domain pair
     - every pair timed, record *Slack by clock domain pair, run rc1*
   * - scan shift
     - 11,021 flops on 8 chains, no mismatch
   * - four-state reset check
     - no unknown control output
   * - hand-off views and cross-check
     - written, every port within 0.1 ps, every model latency within 1 ps of the clock report

The cross-check used to miss by 5 ps at ``pix_ready``. For an output budget
the timer captures at the reference register with a latency between its early
and late arrivals (1.8225 ns, against 1.8056 and 1.9957 ns on ``g3``), and the
hand-off SDC had taken the late arrival for ``-max``. Taking the early one put
every output 17 to 19 ps off. The writer now reads the capture latency from
each port's own check, and on ``g3`` every port then agreed within 0.1 ps.

One make signoff from a clean checkout, run rc2
-----------------------------------------------

Run ``rc2`` is a second fresh clone, of a1c3a33, with an empty build folder,
in which ``make signoff`` ran once from synthesis to the hand-off check in
121 min 43 s. It gave the same database as ``rc1``. The routed wire
(8,915,700 um, 620,053 vias), every ECO round's measurement (-0.8751, -0.1715
and +0.0680 ns of func setup at slow) and the sign-off figures are equal,
and so are the clock report and the slack table. Its sign-off, with
signoff/pending and runs/signoff.csv as ``rc1`` left them, gave::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN spr_slice (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The floorplan check (28 passed), the clock report (0 over), the slack table,
the scan shift (11,021 flops on 8 chains), the four-state reset check and
the hand-off cross-check all passed, and ``make signoff`` exited with 0,
since the sign-off command does not fail on SIGNOFF OPEN.

What was not done
-----------------

The ring tree
itself still spreads 0.561 ns in shift at slow, and the skew is met by the
ECO's clock delays rather than by the tree builder. The mutant score is
unchanged, and ``signoff run --release`` was not run because the mutants are
open.

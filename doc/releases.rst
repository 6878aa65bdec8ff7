Release notes
=============

A release of the slice is a commit whose ``make signoff`` has been run end to
end from a clean checkout with an empty build folder, and recorded together
with the database it built. Releases 1.0 and 1.1 are not signed off, because
the mutant score is still open in both.

Main branch after release 1.2
-----------------------------

Release 1.2 has four defects at its ports, repaired on the main branch with
the RTL of bf78482 and the testbench checks that show each one (record
*Frame restart, first beat under div_sync and ring completion*):

- two ``frame_start`` pulses on neighbouring edges cancelled the line
  writer's restart, and a ``div_sync`` on the ``frame_start`` edge made it
  restart one clk_half edge early, so a whole frame could be lost or shifted;
- the first beat could leave 25 or 26 cycles after ``line_start`` when a
  ``div_sync`` stretched clk_quarter just before it (the limit is 24);
- a command that the core finished while ``ring_rst_n`` held the ring node
  was never reported as the last finished one;
- a COLLECT answer could carry the address or read data of two commands.

Run ``c26``, one ``make signoff`` from a clean checkout with an empty build
folder whose ECO, sign-off and project scripts ran at d9cfa9a, is the layout
of the repaired RTL. Sign-off's own checks pass on its final database
(SIGNOFF PASS with 30 checks against the figures recorded from it, also
inside the ``make signoff`` of run ``c27``, which rebuilt the same final
database from ``c26``'s routed one), and every project script passes, the
clock report included. Power over the lines
reads 83.63 mW against 81.46 mW for 1.2. It has not been declared a release.

Against release 1.2's flow, the tree build splits any ``buf_16`` net over
0.12 ns of modelled slew among copies of its driver (9055763), and the ECO
gives half the loads of a ``buf_16`` still over its target to a copy beside
it (3658141), starts a new cell that lands outside the core or on a memory
beside it before legalization (6116240), sizes its clock delay buffers by
estimated slew and allows four repair rounds (d302b94), and routes the whole
block afresh along the kept guides in each round (d9cfa9a). Records
*Clock-path slew of the repaired RTL's tree, runs c18 to c21*, *Open
wide-rule nets in the ECO's routing, trials t8 to t10 and run c25* and
*Whole-block routing in the ECO, trial t12 and run c26* give the runs
between.

Release 1.2
-----------

Release 1.2 is commit ea4873d. It moves the power figure to the workload's
lines and recovers power there with clock gates in the RTL, on the main
branch's clock tree (the 150 ps limit in the constraints):

- Sign-off's power is counted over the workload's lines, from the first
  ``line_start`` of the line sequence to the end of the last output beat
  (scripts/workload_window.sh reads the two times), and ``make power-whole``
  gives the whole-run figure beside it (record *Power over the lines and
  clock gates in the RTL*).
- Commit 5cee1ab gates the memories' read data, the fetch lanes' waiting
  records and delay line, the packer's FIFO and the filter stages
  (specification, Clock gates in the datapath).
- Commit 5281244 sizes up weak fanout buffers at the tree stage, and cb0d75b
  lets the legalizer search further after the global-route repair (record
  *Weak fanout buffers sized before routing, run ft*).
- Commit 586711b ends the placement's spreading at limits of 0.50 and 0.52
  and spreads the moved cells over their target region, which clears the
  crowded region at the blue even memory's pins (record *Regional density
  and clock-tree slew, runs t1, t2 and c12*).
- Commits 39c762b and e5fb832 let the ECO count clock-tree pins over 150 ps,
  and mend them: it sizes up their buffer or mux, moves the buffer after a
  clock gate next to it, and gives a far pin of an unsizable driver a buffer
  of its own halfway (same record).
- ``make lint`` passes and runs in ``make check`` (b0878bf).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (``c3``)
     - main before (``c6``)
     - 1.2 (``c15``)
     - target of 1.2
   * - power over the lines, typical (sign-off ``power_mw``)
     - not measured
     - 88.27 mW
     - 81.46 mW
     - at most 79.44 mW: missed by three attempts
   * - power over the whole workload, typical
     - 51.65 mW
     - 52.27 mW
     - 37.30 mW
     - at most 51.65 mW
   * - standard cells in the layout, fill and taps aside
     - 68,483
     - 68,882
     - 67,811
     - at most 69,500
   * - cell area (sign-off ``cell_area_um2``)
     - 1,388,644 um2
     - 1,391,687 um2
     - 1,384,857 um2
     - at most 1,415,000 um2
   * - tree pins over 150 ps, every corner and mode
     - 12 (0.194 ns)
     - none
     - none (worst 0.144 ns)
     - none
   * - setup before the ECO, func, slow
     - -0.713 ns
     - -0.986 ns
     - -0.285 ns
     - aim at least -0.3 ns
   * - ECO rounds with repairs
     - 2
     - 2
     - 2
     - at most 2
   * - setup, func, slow
     - +0.037 ns
     - +0.061 ns
     - +0.026 ns
     - not negative
   * - worst hold
     - +0.041 ns
     - +0.032 ns
     - +0.009 ns (shift, fast)
     - not negative
   * - clk_core skew / latest insertion, func, slow
     - 0.516 / 2.185 ns
     - 0.541 / 2.222 ns
     - 0.546 / 2.252 ns
     - at most 0.6 / 2.7 ns
   * - worst 50 um region after growth
     - 0.65
     - 0.65
     - 0.64
     - at most 0.65
   * - mutants caught
     - 25 of 30
     - 25 of 30
     - 26 of 30 (20 of 20 in control logic)
     - at least 26

The power over the lines is 7.7% below ``c6``'s, against the 10% aimed at.
Three attempts missed it: the datapath gates (``c9``, 80.85 mW), the same with
the lane tags and read addresses gated (``a2``, 81.34 mW) and local tree
stages that may take a smaller buffer (``c13``, 79.61 mW, record *Clock-tree
sizing for power over the lines, trials t3 and run c13*). 1.2 reads 0.61 mW
over ``c9``: its ECO took two rounds of repairs against one, and its shift
skew step added 95 clock delay buffers. Every other target is met, and 1.2
meets every check that 1.1 met. Run ``c15``, ``make signoff`` from a clean
checkout of ea4873d with an empty build folder, took 183 minutes and ends in
SIGNOFF PASS (30 checks passed), with the record check passing against the
committed runs/signoff.csv in the same run and every one of the project's
scripts passing on the same database (record *Release 1.2, run c15*).

To rebuild release 1.2, check out the release commit and run ``make signoff``
with an empty build folder::

    git checkout ea4873d
    make signoff

Release 1.1
-----------

Release 1.1 is commit 8225c6d. It keeps the RTL (99313a6) and the placement
of release 1.0 and recovers area and power in the flow:

- Hold is repaired after the clock tree in four sessions, each of one corner
  and one mode. The tree and global-route stages load both corners, and
  there they had bought about 2,800 hold buffers for misses that sign-off
  does not see (record *Hold repair one corner at a time*).
- The ring tree is built in two halves around the middle of its registers,
  and the tree meets the shift skew itself, so the ECO adds no clock delay
  buffers. Each tree stage takes the smallest buffer within 15 ps of the best
  delay (record *Ring tree, stage sizing and clock slew*).
- Gates with no stronger size that drive long wires are buffered before
  routing (record *Weak drivers buffered before routing*).
- The ECO sizes up the buffer of an output port that is over its load limit.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (``rc1``)
     - 1.1 (``c3``)
     - target of 1.1
   * - standard cells in the layout, fill and taps aside
     - 71,652
     - 68,483
     - at most 69,500
   * - hold buffers in the layout
     - 2,943
     - 39
     - reported (each repairs a real miss at the fast corner within the
       0.05 ns margin)
   * - cell area (sign-off ``cell_area_um2``)
     - 1,448,377 um2
     - 1,388,644 um2
     - at most 1,415,000 um2
   * - power on the workload at typical
     - 54.7 mW
     - 51.6 mW
     - at most 53.5 mW
   * - setup, func, slow
     - +0.068 ns
     - +0.037 ns
     - not negative
   * - worst hold
     - +0.040 ns
     - +0.041 ns
     - not negative
   * - clk_core skew in shift, slow
     - 0.574 ns after 137 ECO clock delays
     - 0.516 ns, none
     - at most 0.6 ns

Every target in the table is met, and 1.1 meets every check that 1.0 met
(record *Clean rebuild of release 1.1*). The verdict is SIGNOFF OPEN with the
mutant score as the one open item, so the block is not signed off.

The final database is run ``c3``. It was built by ``make signoff`` from a
clean checkout of the flow at f19c4f4, which was brought to the ECO's last
fix (3d12396) before the ECO began. The flow variant is ``base`` and the ECO
variant ``base_eco``.

The release commit 8225c6d has the flow, constraints and RTL of 3d12396. The
later commits up to 8225c6d change records, documents and the layout of
flow/scripts/clock_tree.tcl (procs used once are inlined and comments are
shorter), and the tree that the restyled script builds on rc1's placement is
byte-identical to that of 3d12396.

Run ``c4``, a fresh clone of 8225c6d with an empty build folder, ran
``make signoff`` end to end in 123 minutes. Sign-off ended in SIGNOFF OPEN
with 29 checks passed (the record check among them) and only the mutants
open. Every project script that ``make signoff`` runs passed, and every
sign-off figure equals those of run ``c3`` (record *Clean rebuild of release
1.1*).

To rebuild release 1.1, clone the repository, check out the release commit
and run ``make signoff`` with an empty build folder::

    git checkout 8225c6d
    make signoff

Runs toward release 1.2
-----------------------

Before release 1.2, the main branch had these changes:

- Sign-off's power is counted over the workload's lines, from the first
  ``line_start`` of the line sequence to the end of the last output beat
  (scripts/workload_window.sh reads the two times), and ``make power-whole``
  gives the whole-run figure beside it.
- Commit 5cee1ab gates the memories' read data, the fetch lanes' waiting
  records and delay line, the packer's FIFO and the filter stages
  (specification, Clock gates in the datapath; record *Power over the lines
  and clock gates in the RTL*).
- Commit 5281244 sizes up weak fanout buffers at the tree stage, and cb0d75b
  lets the legalizer search further after the global-route repair (record
  *Weak fanout buffers sized before routing, run ft*).

Run ``c9`` is a clean clone of that flow (its commit's design files equal the
main branch's at eb7d76e) built with ``make signoff``:

.. list-table::
   :header-rows: 1

   * - figure
     - main before (``c6``)
     - ``c7`` (gates only)
     - ``c9`` (gates and fanout sizing)
     - aim of 1.2
   * - power over the lines, typical
     - 88.27 mW
     - 80.93 mW
     - 80.85 mW
     - at most 79.44 mW
   * - power over the whole workload, typical
     - 52.27 mW
     - 37.05 mW
     - 37.02 mW
     - at most 51.65 mW
   * - standard cells in the layout, fill and taps aside
     - 68,882
     - 67,354
     - 67,275
     - at most 69,500
   * - cell area
     - 1,391,687 um2
     - 1,379,670 um2
     - 1,379,290 um2
     - at most 1,415,000 um2
   * - setup before the ECO, func, slow
     - -0.986 ns
     - -0.915 ns
     - -0.536 ns
     - at least -0.3 ns
   * - ECO rounds with repairs
     - 2
     - 3
     - 1
     - at most 2
   * - setup / hold after the ECO
     - +0.061 / +0.032 ns
     - +0.065 / +0.013 ns
     - +0.154 / +0.015 ns
     - not negative
   * - clk_core skew / latest insertion, slow
     - 0.541 / 2.222 ns
     - 0.531 / 2.217 ns
     - 0.530 / 2.246 ns
     - 0.6 / 2.7 ns
   * - tree pins over 150 ps, slow
     - none
     - 5 (0.152 ns)
     - 5 (0.151 ns)
     - none
   * - worst 50 um region after growth
     - 0.65
     - 0.78
     - 0.78
     - at most 0.65
   * - mutants caught
     - 25 of 30
     - 26 of 30
     - 26 of 30
     - at least 26

Sign-off passed every check on ``c7`` and ``c9`` except the record, which
still held ``c6``'s figures. Run again on ``c9``'s database with ``--record``,
which wrote runs/signoff.csv, it ended in SIGNOFF PASS with 29 checks. Every
project script passed on ``c9`` except
the floorplan check's regional density and the clock report's slew limit.
Run ``c10`` added a wider placement spreading and a local tree sized for
105 ps of estimated slew. Its placement passed the density check (0.64 after
growth), but it made 820 gate copies where ``c9`` made 662, its global route
did not converge on overflow after more than 160 extra iterations, and it was
stopped; both changes were taken back. Run ``c11`` then took ``c9``'s
placement through the 105 ps tree alone to detailed route. Its global route
converged as ``c9``'s did and the ``buf_2`` net came under the limit, but the
ring mux output read 0.180 ns before the ECO, driving the larger first
buffer of the ring tree, so that change stays out too. So at that point the
main branch missed two of its own checks and the power aim over the lines,
and release 1.1 stayed current.

Main branch after release 1.1
-----------------------------

Commit 812590a changes the clock tree. Every tree net longer than 300 um
takes the wide rule, each quarter of the spine feeds eight or sixteen
columns, and a repeater splits any tree wire over 1,000 um. The constraints
now limit clock-path slew to 150 ps, which the clock report reads.

Run ``c6``, a fresh clone of 812590a, ran ``make signoff`` end to end in 130
minutes. Every project script passed, and sign-off failed only on the record
check, because its excepted endpoint count read 1,870 against the recorded
1,822 (2% allowed). The count includes antenna diodes on the reset nets, and
those differ (44 against 20) while the registers and gates are the same. The
whole sign-off was run again on the same database with ``--record``, which
wrote runs/signoff.csv and ended in SIGNOFF OPEN with only the mutants open
(record *Clock-path slew on the routed tree*).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (``c3``, ``c4``)
     - main (``c6``)
   * - standard cells in the layout, fill and taps aside
     - 68,483
     - 68,882
   * - cell area
     - 1,388,644 um2
     - 1,391,687 um2
   * - power on the workload at typical
     - 51.6 mW
     - 52.3 mW
   * - setup, func, slow
     - +0.037 ns
     - +0.061 ns
   * - worst hold (shift, fast)
     - +0.041 ns
     - +0.032 ns
   * - clk_core skew, func and shift, slow
     - 0.516 ns
     - 0.541 ns
   * - latest clk_core insertion, slow
     - 2.185 ns
     - 2.222 ns
   * - tree pins over 150 ps of slew, slow
     - 12 (worst 0.194 ns)
     - none (worst 0.144 ns)

The main branch meets every target of release 1.1 and every limit of 1.0.
It is not a release, because no ``make signoff`` of it has yet passed in one
run against its own record.

Release 1.0
-----------

Release 1.0 is commit a1c3a33, and its final database is run ``rc1``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (``rc1``)
   * - power on the workload at typical
     - 54.7 mW
   * - standard cells in the layout
     - 71,652
   * - cell area
     - 1,448,377 um2
   * - setup, func, slow
     - +0.068 ns
   * - worst hold
     - +0.040 ns

The release rebuilds from a clean clone of that commit with
``make signoff``, which took 121 minutes for run ``rc2`` and gave the same database
and figures as ``rc1`` (record *Clean rebuild and sign-off, run rc1*)::

    git checkout a1c3a33
    make signoff

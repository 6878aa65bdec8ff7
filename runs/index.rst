Runs
====

Each row is one flow run of the whole block at 9.259 ns, or one stage of it.
Slack is at the slow corner (1.08 V, 125 C) with 5% OCV and the limits'
uncertainty. Up to placement the clocks are ideal and the wires estimated;
later rows name their source. Hold is the worst of both corners. Rows up to
``be2`` used the kit's wire estimate, rows from ``r2`` on the fitted one
(flow/scripts/set_rc.tcl), which reads about 1 ns worse at placement. Area is
the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
   * - first placement
     - e5ed09a
     - detailed placement
     - -13.18
     - -9,573
     - +0.11
     - not routed
     - not routed
     - 1.123
   * - RTL round one
     - fc2cfdf
     - detailed placement
     - -7.51
     - -1,036
     - not read
     - not routed
     - not routed
     - not read
   * - RTL round two
     - ef884ef
     - detailed placement
     - -3.93
     - -357
     - +0.11
     - not routed
     - not routed
     - 1.194
   * - lane look-ahead and setup repair (``trial3``)
     - fea1ccb
     - detailed placement
     - -0.79
     - -1.97
     - +0.11
     - not routed
     - not routed
     - 1.274
   * - lane compare from registers, sliced products (``t4b``, flow of 42fa242)
     - 5d111a7
     - detailed placement
     - -0.12
     - -0.20
     - +0.12
     - not routed
     - not routed
     - not read
   * - scan chains, fixed outline (``be2``, placement)
     - dd26028
     - detailed placement
     - -0.36
     - -0.70
     - +0.12
     - not routed
     - not routed
     - not read
   * - ``be2`` clock tree
     - dd26028
     - clock tree
     - -0.67
     - -1.62
     - +0.05
     - not routed
     - not routed
     - 1.40
   * - first routed layout (``base``), flow session at global route
     - 5d111a7
     - global route
     - +0.002
     - 0.00
     - +0.034
     - 0
     - not routed
     - not read
   * - ``base``, sign-off of 6_final (9c31c2b)
     - 5d111a7
     - routed, filled, streamed
     - -2.249
     - -185.3
     - -0.422 (shift)
     - 0
     - 0 (DRC and LVS passed)
     - 1.387
   * - ``r2`` placement (fitted wire loads)
     - 5d111a7
     - detailed placement
     - -1.354
     - -40.2
     - ideal clocks
     - not routed
     - not routed
     - not read
   * - ``r2`` clock tree
     - 5d111a7
     - clock tree
     - -1.319
     - -38.0
     - +0.050
     - not routed
     - not routed
     - not read
   * - ``r2`` global route
     - 5d111a7
     - global route
     - -0.940
     - -22.6
     - +0.050
     - 0
     - not routed
     - not read
   * - ``r2`` own trunks (make trunk-cts), global route
     - 5d111a7
     - global route
     - -0.837
     - -19.7
     - +0.050
     - 0
     - not routed
     - not read
   * - ``r2`` after the ECO, sign-off
     - 5d111a7
     - routed, filled, streamed
     - -1.543
     - -30.39
     - -0.427 (shift)
     - 0
     - 0 (DRC and LVS passed)
     - 1.444
   * - ``r2`` after one round of the ECO loop (``r2eco_eco2``, 936f05d), sign-off timing only
     - 5d111a7
     - routed, filled
     - -0.403
     - -4.63
     - +0.030 (shift fast)
     - 0
     - not run
     - not read
   * - ``g1`` (gated divided clocks, reset tree)
     - 61afa12
     - detailed placement
     - -0.292
     - -4.0
     - ideal clocks
     - not routed
     - not routed
     - 1.300
   * - ``g2`` (frame fix, reduced divider)
     - 4283aca
     - global route
     - -1.830
     - -22.4
     - +0.050
     - 0
     - not routed
     - not read
   * - ``g3`` (filter add split)
     - 99313a6
     - global route
     - -0.018
     - -4.9
     - +0.052
     - 0
     - not routed
     - not read
   * - ``g3`` routed, extracted
     - 99313a6
     - routed, filled, streamed
     - -0.875
     - -16.11
     - -0.105 (shift fast)
     - 0
     - 0
     - not read
   * - ``g3`` after one ECO round (``g3_eco``, fa0bb4e), whole sign-off
     - 99313a6
     - routed, filled, streamed
     - -0.315
     - -1.95
     - +0.036 (shift fast)
     - 0
     - 0 (DRC and LVS passed)
     - 1.444
   * - ``g3_eco2``, one more round with the weak-driver buffers (634bee3)
     - 99313a6
     - routed, filled, streamed
     - -0.004
     - -0.004
     - +0.039 (shift fast)
     - 0
     - 0
     - not read
   * - ``g3_eco3``, the same with the clock delays in shift
     - 99313a6
     - routed, filled, streamed
     - -0.033
     - -0.033
     - +0.034 (shift fast)
     - 0
     - 0
     - not read
   * - ``rc1`` clean rebuild to GDS (2d53bd5), equal to ``g3``
     - 99313a6
     - routed, filled, streamed
     - -0.875
     - -16.11
     - -0.105 (shift fast)
     - 0
     - 0
     - not read
   * - ``rc1`` after three ECO rounds (``base_eco``, 17ca707), whole sign-off
     - 99313a6
     - routed, filled, streamed
     - +0.068
     - 0
     - +0.040 (shift fast)
     - 0
     - 0 (DRC and LVS passed)
     - 1.448
   * - ``rc2``, one ``make signoff`` from a clean clone of a1c3a33
     - 99313a6
     - routed, filled, streamed
     - +0.068
     - 0
     - +0.040 (shift fast)
     - 0
     - 0 (DRC and LVS passed)
     - 1.448
   * - ``x1``, hold one corner a session, on ``rc1``'s placement and tree (f194253's hold step)
     - 99313a6
     - global route
     - -0.006
     - not read
     - not read
     - 0
     - not routed
     - not read
   * - ``c1``, clean clone of f194253 (hold, weak drivers, stage sizing), stopped in its first ECO round
     - 99313a6
     - routed, filled, streamed
     - -1.589
     - -19.88
     - +0.021 (shift fast)
     - 0
     - 0
     - not read
   * - ``c2``, clean clone of ef27f90 (and the ring tree in two halves), before the ECO
     - 99313a6
     - routed, filled, streamed
     - -0.713
     - -9.08
     - +0.015 (shift fast)
     - 0
     - 0
     - not read
   * - ``c2`` after three ECO rounds, whole sign-off (electrical failed on one port buffer)
     - 99313a6
     - routed, filled, streamed
     - +0.082
     - 0
     - +0.045 (shift fast)
     - 0
     - 0 (DRC and LVS passed)
     - 1.389
   * - ``c3``, clean clone of f19c4f4 brought to 3d12396 before its ECO, after two ECO rounds, whole sign-off (release 1.1)
     - 99313a6
     - routed, filled, streamed
     - +0.037
     - 0
     - +0.041 (shift fast)
     - 0
     - 0 (DRC and LVS passed)
     - 1.389
   * - ``c4``, clean clone of 8225c6d, ``make signoff`` (rebuild of release 1.1, figures equal to ``c3``'s)
     - 99313a6
     - routed, filled, streamed
     - +0.037
     - 0
     - +0.041 (shift fast)
     - 0
     - 0 (DRC and LVS passed)
     - 1.389
   * - ``c5``, ``c3``'s placement, stages from the tree on with eight columns a quarter and the wide rule on long tree nets
     - 99313a6
     - detailed route, before the ECO
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
   * - ``c6``, clean clone of 812590a, ``make signoff`` (new tree; sign-off failed only on the record's excepted endpoints, then re-recorded)
     - 99313a6
     - routed, filled, streamed
     - +0.061
     - 0
     - +0.032 (shift fast)
     - 0
     - 0 (DRC and LVS passed)
     - 1.392
   * - ``c6`` power window: sign-off's power check on ``c6``'s final database over the workload's lines (88.27 mW) and over the whole run (52.27 mW)
     - 99313a6
     - sign-off power only
     - not read
     - not read
     - not read
     - not read
     - not read
     - 1.392
   * - ``ft``, ``c6``'s placement, stages from the tree on with weak fanout buffers sized up (before the ECO: -0.336 ns, TNS -0.96)
     - 99313a6
     - detailed route, before the ECO
     - -0.336
     - -0.96
     - -0.006 (shift fast)
     - 0
     - 0
     - 1.387
   * - ``c7``, clean clone of 5cee1ab (datapath clock gates), ``make signoff`` (before the ECO -0.915 ns, TNS -16.62; met at round 4 input; 80.93 mW over the lines, 37.05 mW whole run; density and clock slew checks failed)
     - 5cee1ab
     - routed, filled, streamed
     - +0.065
     - 0
     - +0.013
     - 0
     - 0 (DRC and LVS passed)
     - 1.380
   * - ``a2``, 1284e90 (also the lane tags and read addresses gated), ``make signoff`` (before the ECO -0.979 ns; met at round 3 input; 81.34 mW over the lines; density and clock report failed)
     - 1284e90
     - routed, filled, streamed
     - +0.091
     - 0
     - +0.021
     - 0
     - 0 (DRC and LVS passed)
     - 1.392
   * - ``c9``, clean clone of the gated RTL with weak fanout buffers sized at the tree stage (design files as eb7d76e), ``make signoff`` (before the ECO -0.536 ns, TNS -3.58; met at round 2 input; 80.85 mW over the lines, 37.02 mW whole run; density and clock slew checks failed)
     - 5cee1ab
     - routed, filled, streamed
     - +0.154
     - 0
     - +0.015
     - 0
     - 0 (DRC and LVS passed)
     - 1.379
   * - ``c10``, ``c9`` with spreading up to six regions and local tree buffers sized for 105 ps (bdfd786); placement density 0.64 after growth, stopped in global route without convergence
     - 5cee1ab
     - global route, stopped
     - not read
     - not read
     - not read
     - not converged
     - not routed
     - not read
   * - ``c11``, ``c9``'s placement, tree to detailed route with local tree buffers sized for 105 ps of estimated slew (clock report before the ECO: the ``buf_2`` net under 150 ps, ring mux output 0.180 ns, 3 pins over)
     - 5cee1ab
     - detailed route, before the ECO
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - not read
   * - ``t1``, ``c9``'s synthesis and floorplan, placement to global route with the spreading of 586711b (worst region 0.64 after growth)
     - 5cee1ab
     - global route
     - -0.129
     - -5.7
     - not read
     - 0
     - not routed
     - not read
   * - ``t2``, ``c9``'s routed database through the ECO of 39c762b (clock pins over 150 ps counted and sized; 0 over after it)
     - 5cee1ab
     - routed, ECO
     - +0.169
     - 0
     - not read
     - 0
     - not read
     - not read
   * - ``t3``, tree stage alone on ``c9``'s placement with ten stage delays and tolerances (record *Clock-tree sizing for power over the lines, trials t3 and run c13*)
     - 5cee1ab
     - tree, estimated
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
   * - ``c12``, clean clone of 39c762b, ``make signoff`` (before the ECO -0.285 ns, TNS -0.885, 5 clock pins over 150 ps no size mends); stopped in the first ECO round
     - 5cee1ab
     - routed, before the ECO
     - -0.285
     - -0.885
     - +0.026
     - 0
     - 0 (router)
     - not read
   * - ``c13``, clean clone of c4c277b (local tree tolerance 0.03 ns), ``make signoff`` (79.61 mW over the lines, 35.64 mW whole run; three ECO rounds; clock report failed on 3 pins; record failed)
     - 5cee1ab
     - routed, filled, streamed
     - +0.095
     - 0
     - +0.027
     - 0
     - 0 (DRC and LVS passed)
     - 1.377
   * - ``t4``, ``c12``'s routed database through the ECO of e5fb832 (met at round 3 input, 0 clock pins over 150 ps); whole sign-off with ``--record``: SIGNOFF PASS
     - 5cee1ab
     - routed, filled, streamed
     - +0.026
     - 0
     - +0.009
     - 0
     - 0 (DRC and LVS passed)
     - 1.385
   * - ``c14``, clean clone of e5fb832, ``make signoff``; stopped in the first ECO round to start ``c15``, which builds the same flow
     - 5cee1ab
     - routed, before the ECO
     - -0.285
     - -0.885
     - +0.026
     - 0
     - 0 (router)
     - not read
   * - ``c15``, clean clone of ea4873d (release 1.2), ``make signoff``, 183 minutes: SIGNOFF PASS with the record compared in the same run, every project script passing, 81.46 mW over the lines and 37.30 mW whole run (record *Release 1.2, run c15*)
     - 5cee1ab
     - routed, filled, streamed
     - +0.026
     - 0
     - +0.009
     - 0
     - 0 (DRC and LVS passed)
     - 1.385
   * - ``c17``, clean clone of bf78482 (repaired RTL), ``make signoff``, 172 minutes, before the ECO
     - bf78482
     - routed
     - -0.686
     - -3.49
     - +0.010
     - 0 (one tree net left without its wide rule)
     - 0 (router)
     - not read
   * - ``c17`` after three ECO rounds: sign-off 29 passed, record failed on the moved figures, clock report failed on 14 ring-tree spine pins at up to 0.203 ns, every other project script passing; sign-off again on the same database with ``--record``, then compared: SIGNOFF PASS, 30 passed (record *Layout and sign-off of the repaired RTL, run c17*)
     - bf78482
     - routed, filled, streamed
     - +0.097
     - 0
     - +0.017
     - 0
     - 0 (DRC and LVS passed)
     - 1.403
   * - ``t5``, ECO with spine drivers split by side on ``c17``'s routed database (flow/trials/eco_spine_split.patch); round 3 input: 3 tree pins over at the ring mux, shift hold -0.073 ns; not taken
     - bf78482
     - routed, ECO
     - +0.055
     - 0
     - -0.073
     - 0
     - not read
     - not read
   * - ``c18``, clean clone of 9055763 (tree build splits long ``buf_16`` nets), ``make signoff``; identical to ``c19`` up to the ECO's second round, stopped there
     - bf78482
     - routed
     - -0.374
     - -1.29
     - +0.012
     - 0
     - 0 (router)
     - not read
   * - ``c19``, clean clone of 3658141 (tree split and the ECO's split of a ``buf_16``), ``make signoff``, before the ECO: worst ring-tree pin 0.128 ns
     - bf78482
     - routed
     - -0.374
     - -1.29
     - +0.012
     - 0 (two tree nets left without their wide rule)
     - 0 (router)
     - not read
   * - ``c19`` at the ECO's second round input: three spine nets over 150 ps after the first round's clock routing; the round's hold repair stopped on legalization (DPL-0036), 114 minutes (record *Clock-path slew of the repaired RTL's tree, runs c18 to c21*)
     - bf78482
     - routed, ECO
     - -0.060
     - -0.13
     - -0.050
     - 0
     - not read
     - not read
   * - ``c20``, ``make signoff`` in ``c19``'s build at 08204d9 (legalization retried with every cell free): same rounds, same stop
     - bf78482
     - routed, ECO
     - -0.060
     - -0.13
     - -0.050
     - 0
     - not read
     - not read
   * - ``t6``, trial: ``c20``'s ECO continued by hand from its failing step with the ECO of 6116240; final: 6 spine pins over 150 ps at slow (worst 0.196 ns), clk_core skew 0.697 ns; not taken
     - bf78482
     - routed, ECO
     - -0.224
     - -0.77
     - -0.082
     - 0
     - not read
     - not read
   * - ``c21``, ``make signoff`` at 6116240 on ``c19``'s routed database: first two ECO rounds as ``c19``'s, stopped in the second
     - bf78482
     - routed, ECO
     - -0.060
     - -0.13
     - -0.050
     - 0
     - not read
     - not read
   * - ``t7``, trial: one ECO round of 52796d1 (touched wide nets routed again only) on ``c19``'s routed database; second round input: no tree pin over 150 ps, clock report 0 over limit (worst 0.142 ns)
     - bf78482
     - routed, ECO
     - -0.120
     - -0.26
     - +0.005
     - 0
     - 0 (router)
     - not read
   * - ``t8``, trial: ``make eco`` of f33ab47 on ``c19``'s routed database; round 2's detailed routing left 85 untouched wide-rule clock nets open (DRT-0206), so the ECO ended on round 1's result (record *Open wide-rule nets in the ECO's routing, trials t8 to t10 and run c25*)
     - bf78482
     - routed, ECO
     - -0.120
     - -0.26
     - +0.005
     - 0
     - open nets (router)
     - not read
   * - ``c22``, ``make signoff`` of f33ab47 from a clean checkout: stopped in detailed routing when ``t8`` showed its ECO would stop
     - bf78482
     - detailed routing
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``t9``, trial: ``make eco`` of cb8a3b2 (open nets routed again) on ``c19``'s routed database; final: 10 tree pins at 0.170 to 0.185 ns behind two clock delay buffers, clock report 20 over limit
     - bf78482
     - routed, ECO
     - -0.080
     - -0.14
     - +0.009
     - 0
     - 0 (router)
     - not read
   * - ``c23``, ``make signoff`` of cb8a3b2 from a clean checkout: stopped in detailed routing when ``t9`` showed its ECO would end as ``t9``'s
     - bf78482
     - detailed routing
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``t10``, trial: ``make eco`` of ed91ba3 (router's guide updates saved) on ``c19``'s routed database; round 2's routing left the same 85 nets open, round 3's input as ``t9``'s; stopped in round 3
     - bf78482
     - routed, ECO
     - +0.056
     - 0
     - -0.016
     - 0
     - 0 (router)
     - not read
   * - ``c24``, ``make signoff`` of ed91ba3 from a clean checkout: stopped in detailed routing when ``t10`` showed its ECO would end as ``t9``'s
     - bf78482
     - detailed routing
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
   * - ``c25``, ``make signoff`` of 37d3b5f in ``c19``'s build folder (stages up to routing not rebuilt): ECO misses, 97 wide-rule clock nets open, clock report 10 pins over, SIGNOFF FAIL (routing, lvs, parasitics, slack, record); figures read with partial parasitics
     - bf78482
     - routed, ECO
     - -0.107
     - -0.20
     - +0.019
     - 0
     - 97 open nets (sign-off)
     - not read
   * - ``t11``, trial: one routing step of 06be2c4 (every wide-rule net routed afresh along its guides) on ``c25``'s round 3 input: 0 violations, no open net; clock report: clk_core 1.701 to 2.302 ns, skew 0.600 ns in shift, 10 pins over
     - bf78482
     - ECO routing step
     - not read
     - not read
     - not read
     - 0
     - 0 (router)
     - not read
   * - ``t12``, trial: ``make eco`` of d302b94 on ``c19``'s routed database (wide-rule nets routed afresh each round, six routing threads): no open net, but the rounds diverged (round 4 input: setup -0.219 ns, hold -0.082 ns, 6 tree pins over); stopped in round 4 (record *Whole-block routing in the ECO, trial t12 and run c26*)
     - bf78482
     - routed, ECO round 4 input
     - -0.219
     - -0.74
     - -0.082
     - 0
     - 0 (router)
     - not read
   * - ``c26``, ``make signoff`` from a clean checkout with an empty build folder, ECO and later steps at d9cfa9a (whole block routed afresh in each ECO round): ECO met at round 3's input; sign-off failed only its record check, then SIGNOFF PASS against the figures recorded from it; every project script passes, clock report 0 pins over (record *Whole-block routing in the ECO, trial t12 and run c26*)
     - bf78482
     - routed, ECO
     - +0.181
     - 0
     - +0.026
     - 0
     - 0
     - 1.404
   * - ``c27``, ``make signoff`` of 6cdb3c8 in ``c26``'s checkout and build folder (stages up to routing not rebuilt): ECO figures and final database byte for byte as ``c26``'s; SIGNOFF PASS, 30 passed, every project script passing, ``make signoff`` ended without an error (record *Whole-block routing in the ECO, trial t12 and run c26*)
     - bf78482
     - routed, ECO
     - +0.181
     - 0
     - +0.026
     - 0
     - 0
     - 1.404

Records
-------

- *Cell count against V_TAPS*: why ``V_TAPS`` is 3.
- *First placement of the full RTL*: the
  worst paths and the RTL fixes that followed.
- *Closing placed timing*: three RTL rounds,
  lean synthesis, region spreading and setup repair, from -13.18 to -0.79 ns.
- *Scan chains and the first clock tree*: the
  stitched placement, the tree's insertion delay against the 2.7 ns target,
  and what was not run.
- *First full pass to GDS*: the whole
  sign-off run, the fitted wire loads, the timing ECO, the third clock tree
  structure and what is still open.
- *div_sync realignment in RTL simulation*: the
  testbench's ``div_sync`` run on the gated divided clocks, with the phases
  before and after each pulse and every line's first-beat latency.
- *Own clock tree on the gated divided clocks*:
  four structures at the tree stage on the placement of ``g1``.
- *Gated divided clocks, reset tree and the second full pass*: runs ``g1`` to ``g3``, the filter path, the
  regional density, the clock tree of the routed layout, its ECO and sign-off.
- *Slack by clock domain pair, run g3*: written
  by ``make domain-slack`` from the layout of ``g3`` after its ECO.
- *Closing the routed ECO against the extraction*:
  why the r2 ECO and sign-off disagreed, the ECO in rounds, and its figures
  per round.
- *Clean rebuild and sign-off, run rc1*: the final database from a clean
  checkout, the ECO's weak-driver buffers and clock delays, its three rounds,
  sign-off and the project's scripts, and run ``rc2``, one ``make signoff``
  from a clean checkout that repeated it.
- *Slack by clock domain pair, run rc1*: written by ``make domain-slack``
  from the final database.
- *Hold repair one corner at a time*: why the tree stage bought 2,864 hold
  buffers, the tool's own paths, and the four one-corner sessions.
- *Weak drivers buffered before routing*: the calibration of the rule on
  ``rc1`` and setup before the ECO in run ``c2``.
- *Ring tree, stage sizing and clock slew*: the trials on ``rc1``'s
  placement, the tree of ``c2`` and the clock pins still over 150 ps.
- *Power by unit, runs rc1 and c3*: where the clock and register power sits,
  what the flow recovered and what RTL clock gating could.
- *Clean rebuild of release 1.1*: runs ``c2``, ``c3`` and ``c4`` from clean
  checkouts, sign-off, the project's scripts and the figures against
  ``rc1``.
- *Slack by clock domain pair, run c3*: written by ``make domain-slack``
  from the final database of release 1.1.
- *Hand-off budget and excepted endpoints, runs rc1 and c3*: why the hold
  slack of ``pix_ready`` and sign-off's excepted endpoint count moved between
  the two releases.
- *Clock-path slew on the routed tree*: why 12 tree pins of ``c3`` read over
  150 ps, the trials on its placement, the routed tree of ``c5``, the limit
  in the constraints and the clean rebuild ``c6``.
- *Power over the lines and clock gates in the RTL*: the power window, where
  the power sits over the lines, the gated groups and runs ``c7`` and
  ``a2``.
- *Weak fanout buffers sized before routing, run ft*: why ``c6``'s routed
  paths were slow, the tree-stage sizing and its trial on ``c6``.
- *Regional density and clock-tree slew, runs t1, t2 and c12*: why a region
  at the blue even memory's pins stayed crowded and one tree net read
  0.151 ns, the spreading and ECO fixes, and the clock pins of ``c12`` that no
  larger size mends.
- *Clock-tree sizing for power over the lines, trials t3 and run c13*: the
  ``buf_4`` taken on delay alone, the tree trials and the third attempt at
  the power aim.
- *Release 1.2, run c15*: the release run of ea4873d, its ECO rounds,
  sign-off, the project's scripts and the table against ``c6`` and 1.1.
- *Slack by clock domain pair, run c15*: worst setup and hold per pair of
  clocks on release 1.2's layout (written by scripts/domain_slack.sh).
- *Frame restart, first beat under div_sync and ring completion*: the
  testbench checks of the four RTL repairs, before and after them.
- *Layout and sign-off of the repaired RTL, run c17*: the clean rebuild of
  the repaired RTL, its ECO rounds, the ring tree's spine pins over 150 ps,
  trial ``t5`` and the figures against release 1.2.
- *Slack by clock domain pair, run c17*: worst setup and hold per pair of
  clocks on the layout of ``c17`` (written by scripts/domain_slack.sh).
- *Clock-path slew of the repaired RTL's tree, runs c18 to c21*: the tree
  model against ``c17``'s routed tree, the split of long ``buf_16`` nets in
  the tree build and in the ECO, runs ``c18`` to ``c21`` and trials ``t6`` and ``t7``.
- *Open wide-rule nets in the ECO's routing, trials t8 to t10 and run c25*:
  the wide-rule nets that the ECO's router writes open, routing them again,
  run ``c25`` and its sign-off, and trial ``t11`` of routing every wide-rule
  net afresh.
- *Whole-block routing in the ECO, trial t12 and run c26*: the ECO's rounds
  with wide-rule nets routed afresh (trial ``t12``), the whole block routed
  afresh in each round, run ``c26`` and its sign-off.
- *Slack by clock domain pair, run c26*: worst setup and hold per pair of
  clocks on the layout of ``c26`` (written by scripts/domain_slack.sh).

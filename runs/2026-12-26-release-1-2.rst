Release 1.2, run c15
====================

Run ``c15`` is the final database of release 1.2. A fresh clone of commit
ea4873d, with an empty build folder, ran ``make signoff`` end to end in 183
minutes (placement on four threads, routing on eight), and the make ended
with exit 0. A CI run of .ci/run shared the machine for its first six
minutes. Nothing else ran beside it.

The run repeats trial ``t4`` (record *Regional density and clock-tree slew,
runs t1, t2 and c12*), whose figures runs/signoff.csv holds: the routed
setup before the ECO, the ECO's edits and rounds, and every figure that
sign-off records are the same.

ECO rounds
----------

The ECO's own lines for func at the slow corner, and its judgement of each
round's input::

    eco: measured mode=func corner=slow_1p08V_125C setup=-0.2850 tns=-0.8854 hold=0.2273 slew=247 capacitance=5 fanout=0 clock_slew=5
    eco: round 1 input misses
    eco: clock pin clock_tree_1963/A over 0.145 ns, clock_tree_1963 moved next to its gate u_fetch.g_color\[0\].u_lane.g_waiting\[0\].u_gate.u_cell_part15
    eco: clock pin u_clock.u_ring_mux.u_cell/A1 over 0.145 ns, clock_slew_1 put halfway from clock_tree_2379 (sg13g2_buf_16)
    eco: 95 clock delay buffers
    eco: measured mode=func corner=slow_1p08V_125C setup=-0.1740 tns=-0.3663 hold=0.2284 slew=0 capacitance=1 fanout=0 clock_slew=0
    eco: round 2 input misses
    eco: measured mode=func corner=slow_1p08V_125C setup=0.0262 tns=0.0000 hold=0.2188 slew=0 capacitance=0 fanout=0 clock_slew=0
    eco: measured mode=shift corner=fast_1p32V_m40C setup=5.6430 tns=0.0000 hold=0.0095 slew=0 capacitance=0 fanout=0 clock_slew=0
    eco: round 3 input meets

Two rounds of repairs, as the aim of release 1.2 allows. The routed setup
before the ECO, -0.285 ns in func at the slow corner, meets the aim of at
least -0.3 ns.

Sign-off
--------

The whole sign-off inside ``make signoff`` compared its figures with the
committed runs/signoff.csv in the same run::

    PASS  mutants      2 of 2 items passed, 1068 s
    PASS  rtl          7 of 7 items passed, 1215 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_line_cycles=1041 bench_first_beat_cycles=21 synth_cells=52922 die_area_um2=5.816e+06 core_area_um2=5.6639e+06 cell_area_um2=1.3849e+06 wire_length_um=8.7877e+06 power_mw=81.459 period_ns=9.259 setup_slack_ns=0.026217 hold_slack_ns=0.009469 timed_endpoints=47596 exceptions=9 excepted_endpoints=1750 max_delays_ns=49.259
    SIGNOFF PASS spr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

After the make, ``signoff run signoff/spr_slice.toml --release -j 8 -D
layout=base_eco`` on the same database (the release bars, with nothing
allowed open) took 1,171 s and ended the same way::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS spr_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The notes of both runs that bear on what the pass covers: the kit's extra DRC rules and
density were not run (``decks.extra_rules`` is false above 10,000 cells); 128
of 36,342 compare points of the RTL check rest on 20,000 random cycles
(filter slices) rather than a proof; equivalence and the RTL check compare
with ``scan_en`` and ``scan_mode`` at 0; power's activity comes from a run
without cell delays, so glitch power is left out; LVS and DRC take the
memories as black boxes. Mutants: 26 of 30 caught, 20 of 20 in control logic.

From its report: 67,811 placed cells, cell area 1,384,857 um2, power
81.46 mW over the lines (clock network 18.63, sequential cells 31.34,
combinational cells 22.54, memories 8.95 mW), IR drop 0.087% on each rail, clock pin slew 83.96 ps at
typical.

The project's scripts
---------------------

On the same database, as ``make signoff`` ran them:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make check-floorplan``
     - 28 of 28 pass; utilization 57.8% at placement; worst 50 um region 0.54
       at (3560, 411) um, 0.64 after growth, limit 0.65
   * - ``make clock-report``
     - ``clock_report: 0 over limit``; clk_core 1.706 to 2.252 ns at slow
       (skew 0.546 ns) in func and in shift, 0.774 to 1.048 ns at fast
       (0.274 ns); clk_half and clk_quarter within 0.483 and 0.475 ns of
       clk_core at slow; no tree pin over 150 ps, worst 0.144 ns at slow and
       0.089 ns at fast
   * - ``make domain-slack``
     - every pair timed, none negative (record *Slack by clock domain pair,
       run c15*); worst +0.026 ns setup (clk_core, func, slow) and +0.009 ns
       hold (clk_core, shift, fast)
   * - ``make scan-shift``
     - ``scan-shift: PASS, 11032 flops on 8 chains``: 15,346 shift cycles, 0
       mismatches
   * - ``make reset-xcheck``
     - ``reset-xcheck: PASS``: 200 clk_core cycles after reset, 0 unknown
       outputs
   * - ``make handoff`` and ``make handoff-check``
     - views one corner and mode a session; every port within 0.0001 ns of
       the block's constraints in both modes at every corner; model
       latencies within 0.002 ns of the clock report
   * - ``make power-whole``
     - ``figures: power_mw=37.299`` over the whole workload at typical

Against run c6 and release 1.1
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``c3`` (1.1)
     - ``c6`` (main before)
     - ``c15`` (1.2)
     - target of 1.2
   * - power over the lines, typical
     - not measured
     - 88.27 mW
     - 81.46 mW (-7.7%)
     - at most 79.44 mW: missed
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
   * - cell area
     - 1,388,644 um2
     - 1,391,687 um2
     - 1,384,857 um2
     - at most 1,415,000 um2
   * - tree pins over 150 ps, every corner and mode
     - 12
     - none
     - none
     - none
   * - setup before the ECO, func, slow
     - -0.713 ns
     - -0.986 ns
     - -0.285 ns
     - at least -0.3 ns (aim)
   * - setup / worst hold after the ECO
     - +0.037 / +0.041 ns
     - +0.061 / +0.032 ns
     - +0.026 / +0.009 ns
     - not negative

The power over the lines stays 2.02 mW above the target; the three
attempts and what limits the figure are in the README and in *Release
notes*. Every other figure that release 1.1 met is met.

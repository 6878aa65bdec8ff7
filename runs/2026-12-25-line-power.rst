Power over the lines and clock gates in the RTL
===============================================

Sign-off measured power over the whole ``workload`` run, 140,876 clk_core
cycles, of which the 18 lines take about 20,000. The rest is the memory load
over the ring at 50 ns and the window fill, with the core idle and its clocks
running. A frame at 90 Hz spends up to 94% of its clk_core cycles in lines
(1,024 lines of up to 1,100 cycles in 1,200,000), so the figure that the
chip's power budget needs is the one over the lines.

Power window
------------

The sign-off configuration now counts activity from the first ``line_start``
of the workload's line sequence to the end of its last output beat. The
testbench prints neither time, so scripts/workload_window.sh runs the same
bench on the RTL with sign-off's plusargs (``+test=workload
+period_ns=9.259``, seed 1, unique X starts) and a bound monitor. Its run
repeats sign-off's figures (1,041 cycles a line, first beat at 21, 140,876
cycles) and reads::

    WINDOW first_line_start_ns 1113881.770
    WINDOW last_beat_end_ns 1296728.730

That is 182,847 ns, or 19,748 cycles. Sign-off's power check on ``c6``'s
final database with that window reads::

    note: activity is counted from 1.11388e+06 to 1.29673e+06 ns of the run's 1.30451e+06
    figures: power_mw=88.268

against 52.271 mW over the whole run (``make power-whole``, the same check
with the window taken out). The same times were read again on the gated RTL
and did not move.

Where the power sits over the lines
-----------------------------------

``make power-by-unit`` on both ``c6`` runs, in mW. The clock tree and gates
are charged to the registers that each cell clocks.

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - lines: register / tree / logic / memory
     - lines: total
     - whole run: total
   * - ``u_filter``
     - 824
     - 5.86 / 1.98 / 10.93 / 0
     - 18.77
     - 7.50
   * - ``u_coefficients``
     - 537
     - 3.81 / 1.26 / 0.16 / 7.15
     - 12.38
     - 3.92
   * - ``u_position``
     - 1,863
     - 5.71 / 2.42 / 1.44 / 0.01
     - 9.58
     - 7.01
   * - ``u_window``
     - 1,328
     - 4.15 / 3.06 / 0.20 / 1.79
     - 9.20
     - 7.11
   * - ``u_fetch`` lanes, three
     - 3,593
     - 9.07 / 6.11 / 3.49 / 0
     - 18.67
     - 15.93
   * - ``u_fetch`` common and queues
     - 1,675
     - 3.99 / 2.56 / 5.62 / 0
     - 12.17
     - 4.70
   * - ``u_writer``, ``u_packer`` and the rest
     - 1,201
     - 3.22 / 2.77 / 1.52 / 0
     - 7.51
     - 6.12
   * - total
     - 11,021
     - 35.80 / 20.17 / 23.35 / 8.95
     - 88.27
     - 52.27

Over the lines, 83.0% of register clock edges leave Q unchanged (97.4% over
the whole run). Read by register group, the idle edges sit mostly in groups
that load on a known event:

- the read data registers at the window and mesh memories (448 flops, 94 to
  99.7% of edges unchanged), which load every cycle although the macro
  changes its output only on a read;
- the fetch lanes' two waiting records (204 flops a lane, 96 to 98%
  unchanged), written once a push, and their four-stage delay line (160
  flops a lane, 83 to 90%), shifted every cycle although a lane advances on
  23% (red, blue) or 47% (green) of the cycles;
- the packer's beat FIFO (164 flops, 97%);
- the lanes' row cache tags (136 flops a lane, 99 to 100%), loaded at issue.

The filter (5.86 mW) and the coefficient memories (7.15 mW of macro power)
are busy: a new subpixel enters nearly every cycle of a line, and their
unchanged edges come from repeated values.

Gated groups
------------

Commit 5cee1ab puts the groups with a known load event behind the clock gate
wrapper, each with ``scan_en`` as its test enable (specification, Clock gates
in the datapath): the read data registers of all nine memories (enable: a
flop of the macro's read enable), the position generator's copy of the mesh
read data, the lanes' waiting records (``push`` and the write index) and
delay line (``advance``, then each stage's valid bit), the packer's FIFO
entries (``complete`` and the write pointer), and the six filter stages (the
previous stage's valid bit). The filter and the coefficient read data are
gated for the cycles between lines, which matter for the whole run.

The first version also gated the write data registers of the mesh and
coefficient memories. Synthesis had merged their common bits into one set of
flops on the shared ring bus, and separate gates split them again (+179
flops), so that part was taken out before the run. The bench, coverage
(100% of lines and branches) and mutants pass on the RTL that was run:
26 of 30 mutants caught, 20 of 20 in control logic, so the mutant score no
longer stands in signoff/pending. No survivor lies in the new logic. Of the
mutants drawn there, a stuck bit of a lane's waiting record is caught by
``phases`` and an inverted ``read_done`` of the horizontal coefficient memory
by ``errors`` (run ``c9``).

Run ``c7``, a clean clone of 5cee1ab with the flow of 499c09a, and run
``a2``, the same with the lanes' row cache tags and read addresses also gated
(1284e90, eight more gates a lane), were built end to end with ``make
signoff``.

Results
-------

Sign-off power over the lines and over the whole run, by unit, in mW:

.. list-table::
   :header-rows: 1

   * - unit
     - lines, ``c6``
     - lines, ``c7``
     - whole run, ``c6``
     - whole run, ``c7``
   * - ``u_filter``
     - 18.77
     - 18.46
     - 7.50
     - 3.02
   * - ``u_coefficients``
     - 12.38
     - 12.44
     - 3.92
     - 3.52
   * - ``u_position``
     - 9.58
     - 8.86
     - 7.01
     - 6.20
   * - ``u_window``
     - 9.20
     - 7.75
     - 7.11
     - 5.12
   * - ``u_fetch`` lanes, three
     - 18.67
     - 15.32
     - 15.93
     - 9.96
   * - ``u_fetch`` common and queues
     - 12.17
     - 11.42
     - 4.70
     - 4.42
   * - ``u_writer``, ``u_packer`` and the rest
     - 7.51
     - 6.70
     - 6.12
     - 4.81
   * - total
     - 88.27
     - 80.93
     - 52.27
     - 37.05

.. list-table::
   :header-rows: 1

   * - figure, lines
     - ``c6``
     - ``c7``
     - ``a2``
   * - registers (mW)
     - 35.80
     - 31.36
     - 29.48
   * - clock network (mW)
     - 20.17
     - 18.39
     - 19.54
   * - combinational (mW)
     - 23.35
     - 22.23
     - 23.37
   * - memories (mW)
     - 8.95
     - 8.95
     - 8.95
   * - total (mW)
     - 88.27
     - 80.93 (-8.3%)
     - 81.34 (-7.8%)
   * - register edges that leave Q unchanged
     - 83.0%
     - 77.4%
     - 75.0%
   * - clock gate cells in the layout
     - 742
     - 760
     - 990
   * - ECO clock delay buffers
     - 0
     - 0
     - 202
   * - whole run, total (mW)
     - 52.27
     - 37.05
     - 36.14

The gates took 4.4 mW from the registers and 1.8 mW from the tree over the
lines. Gating the tags as well took a further 1.9 mW from the registers in
``a2``, but its tree gained 230 gate copies and its ECO 202 clock delay
buffers for the shift skew, so ``a2`` ended 0.4 mW above ``c7``. The filter's
gates cost slightly more tree power over the lines than they save there
(1.98 to 2.05 mW of tree, 5.86 to 5.76 mW of registers), and they take
4.5 mW from it over the whole run.

The target of 10% below ``c6`` over the lines, 79.44 mW, is missed by
1.49 mW in ``c7``, the better of the two attempts. What is left is mostly
data: 22.2 mW of combinational power, 10.7 mW of it in the filter's
multipliers, 9.0 mW of memory reads (the coefficient memories are read for
every subpixel, and a count on the RTL found only 559 of 18,432 vertical and
40 of 18,432 horizontal coefficient reads that repeat the address of the
same color's previous read), and registers whose unchanged edges come from
repeated values. The largest group still clocked on every edge is the window
memories' falling-edge write data (384 flops), which needs a gate on the
inverted clock that the tree script does not build. The whole-run figure,
37.05 mW, meets its target of at most 51.65 mW.

Not done
--------

A third power attempt was not run. Run ``c9``, the gated RTL with weak
fanout buffers sized before routing, read 80.85 mW over the lines and
37.02 mW over the whole run, within 0.1 mW of ``c7``. ``c7``, ``a2`` and
``c9`` also failed two of the project's checks on their own layouts: the
floorplan check's regional density (0.65 at the blue
even memory's pins, 0.78 after growth, limit 0.65; ``a2`` 0.70) and the
clock report's slew limit (five pins of one ``buf_2`` net at 0.152 ns, slow
corner; ``a2`` read 23 pins up to 0.254 ns and a clk_core skew of
0.634 ns). The fixes tried for both in run ``c10`` were taken back after its global
route did not converge (record *Weak fanout buffers sized before routing, run
ft*, and the release notes). Sign-off itself passed every check on ``c7``
except the record, which still held ``c6``'s figures.

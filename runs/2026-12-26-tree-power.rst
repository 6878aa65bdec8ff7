Clock-tree sizing for power over the lines, trials t3 and run c13
=================================================================

Release 1.2 aims at 10% below run ``c6`` over the workload's lines, at most
79.44 mW. Two RTL attempts missed it: the datapath clock gates (``c7``,
80.93 mW; with the weak fanout sizing, ``c9``, 80.85 mW) and the same gates
with the lane tags and read addresses gated too (``a2``, 81.34 mW). This
record is the third attempt, in the clock tree.

Cause
-----

Over the lines the clock network's cells (buffers, gates and inverters) take 18.39 mW of ``c7``'s 80.93 mW
(record *Power over the lines and clock gates in the RTL*), 7.08 mW of it in
1,726 ``buf_4``. Of these, 546 drive a single pin (2.05 mW). The local tree
gives every stage the smallest buffer within 15 ps of the delay closest to
one stage (0.18 ns at slow), and the kit's ``buf_4`` is a slow cell for its
drive, so it is taken on delay alone. From the slow and typical Liberty at
0.1 ns of input slew and 4 fF of load:

.. list-table::
   :header-rows: 1

   * - cell
     - delay, slow
     - delay, typical
     - internal energy a cycle, typical
     - input capacitance, typical
   * - ``buf_1``
     - 0.130 ns
     - 0.093 ns
     - 0.0109
     - 2.3 fF
   * - ``buf_2``
     - 0.137 ns
     - 0.099 ns
     - 0.0188
     - 2.6 fF
   * - ``buf_4``
     - 0.160 ns
     - 0.116 ns
     - 0.0355
     - 3.7 fF
   * - ``buf_8``
     - 0.131 ns
     - 0.096 ns
     - 0.0713
     - 8.6 fF

(internal energy in the Liberty's units, rise and fall added.)

Trials on c9's placement
------------------------

Each trial built the tree stage alone (4_1_cts) on ``c9``'s placement with
one setting changed. Two figures were read on the result with estimated
wires: the clock report's clk_core skew and latest insertion in func at the
slow corner, and, as a measure of the tree's power only, OpenSTA's power of
the tree buffers and clock gates at typical with every tree net at the clock
rate. That measure counts gated branches as always clocked, so it is larger
than the tree's share of sign-off's figure (33.1 mW against about 18).

.. list-table::
   :header-rows: 1

   * - setting
     - tree cells, full clock rate
     - clk_core skew
     - latest
     - ``buf_1`` / ``buf_2`` / ``buf_4`` / ``buf_8`` / ``buf_16``
   * - as ``c9`` (stage 0.18 ns, tolerance 0.015 ns)
     - 33.12 mW
     - 0.566 ns
     - 2.271 ns
     - 373 / 989 / 1,726 / 640 / 35
   * - stage 0.15 ns
     - 45.41 mW
     - 0.564 ns
     - 2.195 ns
     - 747 / 278 / 0 / 2,364 / 374
   * - stage 0.16 ns
     - 42.54 mW
     - 0.534 ns
     - 2.213 ns
     - 335 / 666 / 494 / 2,036 / 232
   * - stage 0.20 ns (0.22 gave the same tree)
     - 31.63 mW
     - 0.574 ns
     - 2.305 ns
     - 362 / 998 / 2,067 / 301 / 35
   * - tolerance 0.022 ns
     - 32.23 mW
     - 0.571 ns
     - 2.274 ns
     - 370 / 1,078 / 1,804 / 476 / 35
   * - tolerance 0.026 ns
     - 30.72 mW
     - 0.596 ns
     - 2.313 ns
     - 675 / 1,254 / 1,390 / 409 / 35
   * - tolerance 0.030 ns
     - 30.29 mW
     - 0.594 ns
     - 2.302 ns
     - 932 / 1,000 / 1,430 / 366 / 35
   * - stage 0.20 ns, tolerance 0.030 ns
     - 29.99 mW
     - 0.595 ns
     - 2.304 ns
     - 932 / 1,001 / 1,499 / 296 / 35
   * - top-down sizing that aims each stage at the error left above it,
       tolerance 0.030 ns
     - 33.67 mW
     - 0.613 ns
     - 2.259 ns
     - 799 / 1,014 / 904 / 995 / 51

A faster stage takes ``buf_8`` for loaded nets and costs more. A slower one,
or the top-down aim, moves the ``buf_4`` elsewhere. Only the wider tolerance
replaced ``buf_4`` with smaller cells, at about 30 ps more estimated skew; the
top-down aim also put 32 tree pins over 150 ps. The tolerance of 0.03 ns
went to a whole run.

Run c13
-------

Run ``c13`` is a clean clone of c4c277b (branch ``power-tree``: the flow of
39c762b with a tolerance of 0.03 ns), built with ``make signoff``. Its
placement equals ``c12``'s. Sign-off's figures against ``c9``'s, which the
tolerance alone separates from it up to the two fixes of the same run
(record *Regional density and clock-tree slew, runs t1, t2 and c12*):

.. list-table::
   :header-rows: 1

   * - figure
     - ``c9``
     - ``c13``
   * - power over the lines, typical (sign-off ``power_mw``)
     - 80.85 mW
     - 79.61 mW
   * - of it, clock network
     - 18.37 mW
     - 16.80 mW
   * - power over the whole workload (``make power-whole``)
     - 37.02 mW
     - 35.64 mW
   * - of it, registers / logic / memories
     - 31.32 / 22.21 / 8.95 mW
     - 31.34 / 22.52 / 8.95 mW
   * - standard cells in the layout
     - 67,275
     - 67,668
   * - cell area
     - 1,379,290 um2
     - 1,376,880 um2
   * - setup before the ECO, func, slow
     - -0.536 ns
     - -0.648 ns
   * - ECO rounds with repairs
     - 1
     - 3, and its fourth measurement still read 3 clock pins over 150 ps
   * - setup / hold after the ECO
     - +0.154 / +0.015 ns
     - +0.095 / +0.027 ns
   * - clk_core skew / latest insertion, func, slow (clock report)
     - 0.530 / 2.246 ns
     - 0.584 / 2.308 ns
   * - wire length
     - 8,610,910 um
     - 8,795,750 um

Sign-off passed every check but the record (wire length 2.1% over ``c9``'s
and 1,756 excepted endpoints against 1,758). Over the lines the tree gave
1.57 mW, 1.24 mW net, and the figure ends 9.8% below ``c6``'s 88.27 mW,
0.17 mW above the aim of 79.44 mW. The clock report failed on the same three
pins as ``c12`` (a gate output at 0.223 ns and the ring mux's shift input at
0.158 ns), which the ECO of e5fb832 mends. The tolerance costs about 40 ps
of clk_core skew, which leaves 16 ps to the 0.6 ns limit, and three ECO
rounds against one.

The aim over the lines is therefore missed by three attempts: the datapath
clock gates (``c9``, 80.85 mW), the same with the lane tags and read
addresses gated (``a2``, 81.34 mW), and the smaller tree buffers (``c13``,
79.61 mW). What is left over the lines is mostly data: the registers' own
clock pins (31.3 mW; in ``c7`` 62 to 91% of each unit's register edges changed
no Q),
the filter's multipliers and the coefficient memory reads. The tolerance is
not on the main branch, because its skew margin is thin and it did not reach
the aim; the trials above suggest a stage of 0.20 ns with it would take about
0.3 mW more from the estimate, which was not run.
